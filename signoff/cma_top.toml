# cma_top sign-off configuration
include = ["signoff/cma_top.limits.toml", "signoff/cma_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/syn/cma_top.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Committed hand-off views, equal to those that make views writes
[[rebuilt]]
committed = "views/cma_top.lef"
built = "build/views/cma_top.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views/*.txt"

[[rebuilt]]
committed = "views/SHA256SUMS"
built = "build/views/SHA256SUMS"
