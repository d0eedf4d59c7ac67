kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# OUTLINE

# The die at 62% utilization of the core by the routed cells and taps
# (1,938.5 um2 at the RTL freeze), with a 1:2 core and a ring of two rows
# and eight sites.
[[goal]]
figure = "die_area_um2"
max = 3240
