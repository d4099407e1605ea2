# cma_top timing with the kit's current cell libraries
# The main configuration times the cells with the sign-off's own copy of the
# kit's libraries, an older revision. The flow closes timing on the kit's
# current revision, and this configuration times the routed block with it:
# signoff run signoff/cma_top.kit_libraries.toml --only timing
include = "signoff/cma_top.toml"
name = "cma_top"

[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
