# Functional constraints with ring_clk on no port

# Leaves the ring registers without a clock, so the clock figures must fail
create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name ring_clk -period 50.0

set reset_bound 7.0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/cma_top.ports.sdc
