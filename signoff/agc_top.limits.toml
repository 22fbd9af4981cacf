# Didcot-AGC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks by mode
[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["sample_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface
[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rpt*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["chz*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_path_excess_cycles"
max = 10

[[goal]]
figure = "bench_max_step_latency_cycles"
max = 10

# Outline at RTL freeze: partitions at 52% utilization, 5:1 die
[[goal]]
figure = "die_area_um2"
max = 8114000
