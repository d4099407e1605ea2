# Fill, final database and netlist

source flow/setup.tcl
source flow/corners.tcl
read_stage_corners 10_eco 1
source $::env(LAYOUT_HOOKS)

# Fill the rows with plain fill cells
# Decap cells break rule M1.b beside the routed Metal1, so only fill cells go in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final.pg.v
puts "wrote $flow_dir/final.odb, final.def and final.v"

# Report routing and timing on extracted wires
report_wire_length -summary
report_design_area
extract_corners
report_corners
report_clock_skew
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout input_pins} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
