# cma_top scan shift mode

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Reset wire bound, one shift period, since the tester releases the resets
set reset_bound 50.0

# Test controls held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/cma_top.ports.sdc
