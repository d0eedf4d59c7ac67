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
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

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

# Sixteen tiles at their 62% outline in one row with 4.32 um channels, the
# control strip above them and the port-buffer strip below, with 0.5% for
# the strip.
[[goal]]
figure = "die_area_um2"
max = 80400
