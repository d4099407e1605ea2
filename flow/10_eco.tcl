# Timing and limit ECO on the routed design

source flow/setup.tcl
source flow/corners.tcl
read_stage_corners 9_detail_route 1
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# Extract both corners as sign-off does
extract_corners
puts "before the ECO"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout

# Repair the last misses on extracted wires
# Nets that the repair changes are estimated until the next extraction, so
# the margins stay small, and registers keep their place by the tree.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -skip_cell_moves
repair_timing -hold -hold_margin 0.02
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "the ECO added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Route the changed nets
detailed_route -output_drc $flow_dir/10_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options

# Mend antennas that the new wires left
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $flow_dir/10_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options
    check_antennas
}

# Report on the new extraction
extract_corners
puts "after the ECO"
report_corners
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_stage 10_eco
