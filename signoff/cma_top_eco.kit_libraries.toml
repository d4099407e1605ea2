# cma_top_eco timing with the kit's current cell libraries
# signoff run signoff/cma_top_eco.kit_libraries.toml --only timing
include = ["signoff/cma_top_eco.toml", "signoff/kit_libraries.toml"]
name = "cma_top_eco"
