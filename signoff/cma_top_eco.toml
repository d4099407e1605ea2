# cma_top_eco sign-off configuration
# Release 1.1: the symmetric output range, inserted as an ECO into the routed
# database of release 1.0
include = ["signoff/cma_top_eco.limits.toml", "signoff/cma_top.common.toml"]
design = "designs/cma_top_eco.json"
patience = 3

[files]
synth = "build/eco/syn/cma_top.synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Release 1.0 as routed and filled
# The ECO removes the fill cells under each new cell and fills what is left of
# their gaps again with new fill cells (ECO_FILLER_*). The frozen check leaves
# fill cells out of its figures: on the ECO that took out 88 fill cells and
# placed 73 it counted 70 cells added and none removed or moved, so the fill
# cells need no exception.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Committed hand-off views of release 1.1, equal to those that make eco-views
# writes
[[rebuilt]]
committed = "views-eco/cma_top.lef"
built = "build/eco/views/cma_top.lef"

[[rebuilt]]
committed = "views-eco/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views-eco/*.sdc"
built = "build/eco/views/*.sdc"

[[rebuilt]]
committed = "views-eco/*.txt"
built = "build/eco/views/*.txt"

[[rebuilt]]
committed = "views-eco/SHA256SUMS"
built = "build/eco/views/SHA256SUMS"
