# ECO 1 (release 1.2.1): MUTE_ON_ERROR made in metal alone on the routed
# top of release 1.2. Its RTL, model and bench are those of release 1.2 with
# the patches of eco/eco1 applied, and synthesis of the patched RTL gives the
# reference netlist. The tile is release 1.2's.
include = ["signoff/dds_top_1250.limits.toml", "signoff/dds_top.power.toml"]
design = "designs/dds_top_1250_eco1.json"

[files]
synth = "build/dds_top_1250_eco1/synth/dds_top.v"
def = "build/dds_top_1250_eco1/final/dds_top.def"
gds = "build/dds_top_1250_eco1/final/dds_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dds_top_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dds_top.shift.sdc"]

# Test ports in the functional mode carry no data. They get the command
# stream's budget.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[macro]]
name = "dds_tile"
lef = "build/dds_tile_1250/views/dds_tile.lef"
gds = "build/dds_tile_1250/final/dds_tile.gds"
lib = { slow = "build/dds_tile_1250/views/dds_tile_ss.lib", typical = "build/dds_tile_1250/views/dds_tile_tt.lib", fast = "build/dds_tile_1250/views/dds_tile_ff.lib" }
report = "build/dds_tile_1250/signoff/report.json"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer in rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_level*", "u_reg_if.acknowledge_level*"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_*", "u_reg_if.stage_word*", "u_reg_if.stage_mode*", "u_reg_if.core_rdata*"]
reason = "request fields, register staging profile and core read data, held while the synchronized request or acknowledge that takes them is in flight"

# SCAN AND UNUSED INPUTS

# The top's own chains are stitched in the layout after the first placement.
# The RTL leaves their inputs unread and ties their outputs to 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]", "scan_in[68]", "scan_in[69]", "scan_in[70]",
  "scan_in[71]", "scan_in[72]", "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]", "scan_out[68]",
  "scan_out[69]", "scan_out[70]", "scan_out[71]", "scan_out[72]"]
stage = "layout"
reason = "the top's nine chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, and the interface ignores their two low bits"

# SUPPLY BUMPS

# The drop is analysed with the top fed at the supply bumps of the
# specification, which signoff/dds_top.power.toml lists from the floorplan.
# Each tile draws the power of its own sign-off run, which its [[macro]]
# report names.

# FROZEN BASE LAYERS

# Only metal may change: every cell stays where release 1.2 placed it, with
# the same pins, outline and clock tree.
[frozen]
start = "build/dds_top_1250/final/dds_top.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "ECO 1 is a metal-only change on the base layers of release 1.2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
