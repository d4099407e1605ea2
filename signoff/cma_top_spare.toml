# cma_top_spare sign-off configuration
# Release 1.2: spare cell groups, placed and tied as an ECO in the routed
# database of release 1.1, whose function and design description it keeps
include = ["signoff/cma_top_spare.limits.toml", "signoff/cma_top.common.toml"]
design = "designs/cma_top_eco.json"
patience = 3

[files]
synth = "build/eco/syn/cma_top.synth.v"
def = "build/spare/flow/final.def"
gds = "build/spare/flow/final.gds"

# Release 1.1 as routed and filled
# The spare flip-flops count as added sinks of the clock tree, although
# their clock pins are tied low and take no clock from either tree, so the
# spares are left out of the comparison. The tree's own cells and every cell
# of release 1.1 stay checked.
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "spare cells, whose inputs (the flip-flops' clock pins included) are tied low and whose outputs are open"

# Targets of the spare ECO
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Committed hand-off views of release 1.2, equal to those that make
# spare-views writes
[[rebuilt]]
committed = "views-spare/cma_top.lef"
built = "build/spare/views/cma_top.lef"

[[rebuilt]]
committed = "views-spare/*.lib"
built = "build/spare/views/*.lib"

[[rebuilt]]
committed = "views-spare/*.sdc"
built = "build/spare/views/*.sdc"

[[rebuilt]]
committed = "views-spare/*.txt"
built = "build/spare/views/*.txt"

[[rebuilt]]
committed = "views-spare/SHA256SUMS"
built = "build/spare/views/SHA256SUMS"
