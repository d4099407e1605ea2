# cma_top_metal sign-off configuration
# Release 1.3: the drop count and revision field, made in the metal and via
# layers of the routed and filled release 1.2 from its spare cells and ties
include = ["signoff/cma_top_metal.limits.toml", "signoff/cma_top.common.toml"]
design = "designs/cma_top_metal.json"
patience = 3

[files]
synth = "build/metal/syn/cma_top.synth.v"
def = "build/metal/flow/final.def"
gds = "build/metal/flow/final.gds"

# Release 1.2 as routed and filled
# Every cell, fill and ties included, stays where it is, and the supply
# straps on TopMetal1 and their vias stay as they are.
[frozen]
start = "build/spare/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

# Targets of the metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Committed hand-off views of release 1.3, equal to those that make
# metal-views writes
[[rebuilt]]
committed = "views-metal/cma_top.lef"
built = "build/metal/views/cma_top.lef"

[[rebuilt]]
committed = "views-metal/*.lib"
built = "build/metal/views/*.lib"

[[rebuilt]]
committed = "views-metal/*.sdc"
built = "build/metal/views/*.sdc"

[[rebuilt]]
committed = "views-metal/*.txt"
built = "build/metal/views/*.txt"

[[rebuilt]]
committed = "views-metal/SHA256SUMS"
built = "build/metal/views/SHA256SUMS"
