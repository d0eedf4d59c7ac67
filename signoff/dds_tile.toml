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
