# cma_top timing with the kit's current cell libraries
# signoff run signoff/cma_top.kit_libraries.toml --only timing
include = ["signoff/cma_top.toml", "signoff/kit_libraries.toml"]
name = "cma_top"
