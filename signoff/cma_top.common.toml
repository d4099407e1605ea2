# Sign-off settings shared by releases 1.0 to 2.0, at the 137.5 MHz core clock
# The modes' constraints and the SRAM access estimate follow the core clock;
# the rest is shared with the 160 MHz grade (signoff/cma_top.shared.toml).
include = ["signoff/cma_top.shared.toml"]

[[mode]]
name = "func"
sdc = ["constraints/cma_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cma_top.shift.sdc"]

# SRAM access power at the 137.5 MHz core clock
[power]
# SRAM access power, an estimate from the macro's data sheet
# The power analysis weights the SRAM model's access energy by independent
# enable probabilities and finds about 4 uW of it for each macro. The data
# sheet of RM_IHPSG13_1P_256x48_c2_bm_bist (Power Characteristics) gives
# 55.14 pJ for an access at the typical corner. At the worst macro's rate in
# the workload, 2.223% of the cycles, that is 0.169 mW, less the 0.010 mW that
# the analysis already gives it (make sram-power).
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.159
