# cma_top functional mode

# Clocks
create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Reset wire bound, within one core period
set reset_bound 7.0

# Test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/cma_top.ports.sdc
