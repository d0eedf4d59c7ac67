include = "signoff/dds_tile.limits.toml"
design = "designs/dds_tile.json"

[files]
synth = "build/dds_tile/synth/dds_tile.v"
def = "build/dds_tile/final/dds_tile.def"
gds = "build/dds_tile/final/dds_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dds_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dds_tile.shift.sdc"]

# EXTRA BENCH

# Each bit of rate, amplitude and tile index changed alone, set and cleared,
# in words whose samples a stale register would change.
[[extra_bench]]
top = "dds_tile_bits_tb"
files = ["tb/dds_tile_bits_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bits +seed=1", "+test=bits +seed=2"]

# PORT BUDGETS

# Shares of the broadcast and sample paths of the top, derived in the
# tile's functional constraints.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS

[[timing.port]]
name = ["sample*"]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN

# Flops become scan flops at the floorplan and the four chains are stitched
# after the first placement, so the layout is compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL reads no scan_in and ties scan_out low"
