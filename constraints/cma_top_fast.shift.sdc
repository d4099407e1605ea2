# cma_top_fast scan shift mode: the 160 MHz speed grade (release 3.0)
# Scan shift runs at 20 MHz in both domains, as in every release.

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Reset wire bound, one shift period, since the tester releases the resets
set reset_bound 50.0

# Crossing bound of the configuration and status words: one period of the
# functional core clock, which the handshake runs on once shift ends, as in
# functional mode
set crossing_bound 6.0

# Test controls held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/cma_top_fast.ports.sdc
