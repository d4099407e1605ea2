# Router settings of release 2.0 beyond OpenROAD's commands

source tools/layout_hooks.tcl

# Aim the small-buffer clock trees at 0.22 ns of slew at the slow corner, and
# build them from buffers alone
set lp_clock_tree_options {-max_slew 0.22 -no_inverters}

# Count the router's violations on the routed design without routing
# anything, and list them in a report; a missing report stops the stage
proc route_violations {report} {
    file delete $report
    detailed_route -check_only -output_drc $report -bottom_routing_layer $::min_signal_layer \
        -top_routing_layer $::max_signal_layer -verbose 1
    if {![file exists $report]} { error "the router wrote no violation report" }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Count the opens, dead ends and rings of wire, by metal alone
proc wiring_faults {} {
    check_wiring
}
