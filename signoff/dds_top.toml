include = "signoff/dds_top.limits.toml"
design = "design.json"

[files]
synth = "build/dds_top/synth/dds_top.v"
def = "build/dds_top/final/dds_top.def"
gds = "build/dds_top/final/dds_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dds_top.func.sdc"]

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
lef = "build/dds_tile/views/dds_tile.lef"
gds = "build/dds_tile/final/dds_tile.gds"
lib = { slow = "build/dds_tile/views/dds_tile_ss.lib", typical = "build/dds_tile/views/dds_tile_tt.lib", fast = "build/dds_tile/views/dds_tile_ff.lib" }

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
