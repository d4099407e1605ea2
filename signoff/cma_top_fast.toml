# cma_top_fast sign-off configuration
# Release 3.0: the release 2.0 function at the 160 MHz core clock, laid out
# anew in the footprint of release 2.0
include = ["signoff/cma_top_fast.limits.toml", "signoff/cma_top.shared.toml"]
design = "designs/cma_top_fast.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/cma_top_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cma_top_fast.shift.sdc"]

# SRAM access power at 160 MHz
# The data sheet of RM_IHPSG13_1P_256x48_c2_bm_bist (Power Characteristics)
# gives 55.14 pJ for an access at the typical corner. At the worst macro's
# rate in the workload, 2.223% of the cycles, and 160 MHz that is 0.196 mW,
# less the 0.010 mW that the analysis already gives it (make fast-sram-power).
[power]
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.186

[files]
synth = "build/fast/syn/cma_top.synth.v"
def = "build/fast/final/final.def"
gds = "build/fast/final/final.gds"

# Footprint of release 2.0 as routed
# The chip's slot keeps the ports, pins, pin order, outline and the TopMetal1
# straps where its supply taps land. Every other layer is new.
[frozen]
start = "build/lp/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# Peak power of the workload at 160 MHz, typical corner, SRAM access included
[[goal]]
figure = "power_mw"
max = 61.0

# Committed hand-off views of release 3.0, equal to those that make
# fast-views writes
[[rebuilt]]
committed = "views-fast/cma_top.lef"
built = "build/fast/views/cma_top.lef"

[[rebuilt]]
committed = "views-fast/*.lib"
built = "build/fast/views/*.lib"

[[rebuilt]]
committed = "views-fast/*.sdc"
built = "build/fast/views/*.sdc"

[[rebuilt]]
committed = "views-fast/*.txt"
built = "build/fast/views/*.txt"

[[rebuilt]]
committed = "views-fast/SHA256SUMS"
built = "build/fast/views/SHA256SUMS"
