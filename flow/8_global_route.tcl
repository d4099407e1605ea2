# Global route, repair on routed wires and antenna repair

source flow/setup.tcl
source flow/corners.tcl
read_stage_corners 7_clock_tree 1
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# Route the clock trunk ahead of the signals
# Each trunk net may run half again its bounding box, plus 50 um for the
# jogs to its pins.
set trunk_lengths {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set half_perimeter [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    dict set trunk_lengths [$net getName] [expr {round(1.5 * $half_perimeter + 50.0)}]
}
puts "routing [dict size $trunk_lengths] trunk nets ahead of the signals"
route_ahead $min_clock_trunk_layer-$max_signal_layer $trunk_lengths

# Route on the cells' tracks with a tenth of each layer held back
# The stage logic on both sides of the back-to-back macro rows sends its
# nets round the rows' west ends, and with 0.3 held back the route there
# ended with 4,900 tracks of overflow; 0.1 leaves no gcell edge over capacity.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.1
global_route -congestion_report_file $flow_dir/8_global_route.congestion.rpt -verbose

# Time the routed wires
estimate_corner slow global_routing
report_tns
report_wns
report_worst_slack -max

# Repair on the routed wires and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03 -skip_cell_moves
repair_design
estimate_corner fast global_routing
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas

# Report setup on the slow corner's routes and hold on the fast corner's
report_estimated global_routing

write_stage 8_global_route
