# Parasitics of the hand-off views

# Extract as the sign-off does
# The views are to reproduce the sign-off's port timing, so the routed DEF is
# extracted once with the kit's nominal rules and its cut resistances, and
# each corner scales its capacitance.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view_dir $::env(VIEW_DIR)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(FLOW_DIR)/final.def
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $view_dir/cma_top_nominal.spef

# Fix the date line, so that the same DEF always gives the same file
set file [open $view_dir/cma_top_nominal.spef]
set text [read $file]
close $file
if {![regsub -line {^\*DATE ".*"$} $text {*DATE "not recorded"} text]} { error "the extraction has no date line" }

# Scale the capacitance unit for each corner
# The slow corner takes 1.12 times the nominal capacitance and the fast one
# 0.88 times, as in the flow's corners and the sign-off.
foreach {corner_name factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} { error "the extraction has no capacitance unit of 1 PF" }
    set file [open $view_dir/cma_top_$corner_name.spef w]
    puts -nonewline $file $scaled
    close $file
    puts "wrote $view_dir/cma_top_$corner_name.spef"
}
file delete $view_dir/cma_top_nominal.spef
