# cma_top_fast timing with the kit's current cell libraries
# signoff run signoff/cma_top_fast.kit_libraries.toml --only timing,goals
# The recovery stage keeps +0.10 ns of setup with these libraries, so that
# the block meets timing on either revision. The locked limits of the level
# hold goals that only the bench and placement checks measure, so their
# clocks and port budgets are restated here instead of included, and
# make check-kit-timing proves them equal to the locked ones.
include = ["signoff/cma_top.shared.toml", "signoff/kit_libraries.toml"]
name = "cma_top_fast"
kind = "block"
kit = "ihp-sg13g2"
design = "designs/cma_top_fast.json"
patience = 3

[files]
synth = "build/fast/syn/cma_top.synth.v"
def = "build/fast/final/final.def"
gds = "build/fast/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cma_top_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cma_top_fast.shift.sdc"]

[power]
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.186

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

# Setup margin for the library revision, and hold
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.0
