# Detailed route

source flow/setup.tcl
source flow/corners.tcl
read_stage_corners 8_global_route 1
source $::env(LAYOUT_HOOKS)

# Route on the global router's guides
detailed_route -output_drc $flow_dir/9_detail_route.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options

# Mend antennas that the detailed wires left, and route the diodes
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $flow_dir/9_detail_route.drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options
    check_antennas
}

write_stage 9_detail_route
