# Timing of a placed stage at the slow corner

source flow/setup.tcl
set stage $::env(FLOW_STAGE)
read_stage $stage
estimate_parasitics -placement

# Constraints as read
check_setup -verbose

# Setup at the slow corner, clocks ideal before the tree
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
