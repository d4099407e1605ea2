# cma_top_fast functional mode: the 160 MHz speed grade (release 3.0)

# Clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Reset wire bound, within one core period: 6.25 ns less the 0.25 ns that
# the 137.5 MHz grade also keeps below its period (7.0 ns of 7.272)
set reset_bound 6.0

# Crossing bound of the configuration and status words, within one core
# period for the same reason (constraints/cma_top_fast.ports.sdc)
set crossing_bound 6.0

# Test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/cma_top_fast.ports.sdc
