# Timing corners of the stages after placement

set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]

# Read a stage with its slow and fast libraries
# The clocks are propagated from the clock tree stage on, and the port budgets
# then count from the mean arrival of the tree that the stage holds.
proc read_stage_corners {name built} {
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_db $::flow_dir/$name.odb
    set ::clock_tree_built $built
    read_sdc $::sdc_file
    set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_trunk_layer-$::max_signal_layer
}

# Clock nets that reach no register or macro run on Metal3 and above
set min_clock_trunk_layer Metal3
