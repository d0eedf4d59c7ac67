# Speed grade of 1,250 MHz: the core clock at 0.8 ns with 3% setup
# uncertainty. The register clock, scan shift, the port budgets (set by
# the neighbouring blocks, not by the period) and the goals are those of
# the 1,000 MHz grade.

kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS

[[timing.port]]
name = ["sample*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["trig_in", "sync_in"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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

# THROUGHPUT AND TRIGGER LATENCY

[[goal]]
figure = "bench_samples_per_cycle"
min = 64

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 20

# OUTLINE

# The outline of the 1,000 MHz grade, so that either grade takes the same
# place in the chip's floorplan.
[[goal]]
figure = "die_area_um2"
max = 80400
