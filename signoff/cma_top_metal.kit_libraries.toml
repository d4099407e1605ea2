# cma_top_metal timing with the kit's current cell libraries
# signoff run signoff/cma_top_metal.kit_libraries.toml --only timing
include = ["signoff/cma_top_metal.toml", "signoff/kit_libraries.toml"]
name = "cma_top_metal"
