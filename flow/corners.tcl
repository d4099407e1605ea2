# Timing corners of the stages after placement

set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]

# Clock nets that reach no register or macro run on Metal3 and above
set min_clock_trunk_layer Metal3

# Extraction rules of each corner
# The kit's rules are nominal. Sign-off times the slow corner with 1.12 times
# their capacitance and the fast corner with 0.88 times, and keeps their
# resistance, so the flow writes scaled copies under its build folder and
# estimates and extracts each corner with its own copy.
set nominal_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}

proc write_corner_rules {corner factor} {
    set target $::flow_dir/rules_$corner.rules
    set source [open $::nominal_rules]
    set output [open $target.new w]
    set table ""
    while {[gets $source line] >= 0} {
        regexp {^Metal \d+ (\S+)} $line -> table
        if {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling fringe rest
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $rest]
        }
        puts $output $line
    }
    close $source
    close $output
    file rename -force $target.new $target
    return $target
}

set corner_rules {}
dict for {corner factor} $corner_capacitance {
    dict set corner_rules $corner [write_corner_rules $corner $factor]
}

# Hold margin of the repairs on estimated wires
# With each corner's own capacitance the estimates no longer read hold at the
# input registers 0.25 ns better than extraction, and the routed stage's
# repair on extracted wires takes the rest, so 0.05 ns is kept where 0.2 cost
# 4,707 buffers.
set hold_margin 0.05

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
    set_extraction_rules_file [dict get $::corner_rules slow]
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_trunk_layer-$::max_signal_layer
}

# Estimate wires with the rules of one corner
# Estimates take one set of rules for every corner. Setup and slew repair
# run on the slow corner's, hold repair on the fast corner's, which reads hold
# at the slow corner a little pessimistically. The constraints are read
# again after each estimate, since the port budgets take their reference
# register by the latencies of the wires at hand.
proc estimate_corner {corner source} {
    set_extraction_rules_file [dict get $::corner_rules $corner]
    estimate_parasitics -$source
    read_sdc $::sdc_file
}

# Extract routed wires, each corner with its own rules
proc extract_corners {} {
    dict for {corner rules} $::corner_rules {
        extract_parasitics -ext_model_file $rules
        write_spef $::flow_dir/parasitics_$corner.spef
        read_spef -corner $corner $::flow_dir/parasitics_$corner.spef
    }
    read_sdc $::sdc_file
}

# Setup, slew and load on the slow corner's estimate and hold on the fast
# corner's, with the worst paths and the area; -clock_skew adds the skew
proc report_estimated {source args} {
    estimate_corner slow $source
    report_tns
    report_wns
    report_worst_slack -max
    if {"-clock_skew" in $args} { report_clock_skew }
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
    estimate_corner fast $source
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
    report_design_area
}

# Timing summary at both corners
proc report_corners {} {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    foreach corner {slow fast} {
        puts [format "worst slack %s setup %.3f hold %.3f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
