# cma_top_lp sign-off configuration
# Release 2.0: the function of release 1.3 with its enable registers behind
# clock gates, laid out anew for lower power in the footprint of release 1.3
include = ["signoff/cma_top_lp.limits.toml", "signoff/cma_top.common.toml"]
design = "designs/cma_top_lp.json"
patience = 3

[files]
synth = "build/lp/syn/cma_top.synth.v"
def = "build/lp/final/final.def"
gds = "build/lp/final/final.gds"

# Footprint of release 1.3 as routed
# The chip's slot keeps the ports, pins, pin order, outline and the TopMetal1
# straps where its supply taps land. Every other layer is new.
[frozen]
start = "build/metal/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# Peak power of the workload at the typical corner, SRAM access included
[[goal]]
figure = "power_mw"
max = 61.0

# Committed hand-off views of release 2.0, equal to those that make
# lp-views writes
[[rebuilt]]
committed = "views-lp/cma_top.lef"
built = "build/lp/views/cma_top.lef"

[[rebuilt]]
committed = "views-lp/*.lib"
built = "build/lp/views/*.lib"

[[rebuilt]]
committed = "views-lp/*.sdc"
built = "build/lp/views/*.sdc"

[[rebuilt]]
committed = "views-lp/*.txt"
built = "build/lp/views/*.txt"

[[rebuilt]]
committed = "views-lp/SHA256SUMS"
built = "build/lp/views/SHA256SUMS"
