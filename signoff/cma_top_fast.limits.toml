# cma_top_fast: limits from the specification for the 160 MHz speed grade,
# the same as cma_top's with the core clock at 6.250 ns
kind = "block"
kit = "ihp-sg13g2"
# Size ceiling, set at twice the specification's planned size of 45,968
# cells after synthesis at two processing elements per stage; it is a
# ceiling and not the plan, and the size check allows 1.5 times it
cells = 92000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the workload's peak power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock of the 160 MHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# Ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Scan shift at 20 MHz in both domains
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Sample input from the abutting down-converter
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# Captured signals and residual, across the channel to the capture block
[[timing.port]]
name = "cap*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 25

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 25

# Register ring
[[timing.port]]
name = ["ring_in", "ring_shift", "ring_load", "ring_out"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Sustained throughput of the workload run, cycles per four-branch sample,
# with two processing elements per stage
[[goal]]
figure = "bench_cycles_per_sample"
max = 72

# Last residual sample within three block periods plus 64 cycles
[[goal]]
figure = "bench_latency_margin_cycles"
min = 0

# Outline at the 52% starting utilization of the RTL freeze:
# 2,195.52 x 1,568.70 um, 1.4:1, long side south
[[goal]]
figure = "die_area_um2"
max = 3444200
