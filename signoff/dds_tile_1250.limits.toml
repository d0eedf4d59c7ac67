# Speed grade of 1,250 MHz: the core clock at 0.8 ns with 3% setup
# uncertainty; everything else as the 1,000 MHz grade.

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
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# OUTLINE

# The outline of the 1,000 MHz grade, so that either grade takes the same
# place in the chip's floorplan.
[[goal]]
figure = "die_area_um2"
max = 3240
