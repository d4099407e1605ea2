# Hold ECO of release 3.0 on the routed design

source flow/setup.tcl
source flow/corners.tcl

# Read the routed start with both corners
# The start lies in the supply-via stage's folder, so the flow folder points
# there while the stage is read, and back here for everything written.
set start $::env(HOLD_START)
set flow_dir [file dirname $start]
read_stage_corners [file rootname [file tail $start]] 1
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

extract_corners
puts "before the hold ECO"
report_corners

# Pad hold to 0.10 ns on extracted wires
# On the scan links between the stage bands this extraction reads the fast
# corner's hold up to 53 ps kinder than the sign-off's with the kit's current
# libraries, because it gives the later band's clock less latency (+0.060
# against +0.007 ns after a margin of 0.06), so these ends keep 0.10 ns here
# where the ECO stage kept 0.02.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin 0.10 {*}$hold_repair_options
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "the hold ECO added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Route the changed nets
detailed_route -output_drc $flow_dir/hold_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options

# Mend antennas that the new wires left
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $flow_dir/hold_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options
    check_antennas
}
puts "router violations after the hold ECO: [route_violations $flow_dir/hold_eco.check.rpt]"

# Report on the new extraction
extract_corners
puts "after the hold ECO"
report_corners
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3

write_stage 10_eco
