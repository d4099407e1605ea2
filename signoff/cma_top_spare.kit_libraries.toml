# cma_top_spare timing with the kit's current cell libraries
# signoff run signoff/cma_top_spare.kit_libraries.toml --only timing
include = ["signoff/cma_top_spare.toml", "signoff/kit_libraries.toml"]
name = "cma_top_spare"
