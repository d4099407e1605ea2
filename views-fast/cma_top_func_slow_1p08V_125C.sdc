# cma_top constraints, func mode, slow_1p08V_125C
# Written by flow/13_views.tcl (make views) from constraints/cma_top_fast.func.sdc; do not edit.
# The block's port budgets count from the clock arrival at a reference
# register near the mean. Here that arrival at slow_1p08V_125C is added to each
# input delay and taken from each output delay, so the budgets count from
# the clock port.

# cma_top_fast functional mode: the 160 MHz speed grade (release 3.0)

# Clocks
create_clock -name clk -period 6.25 [get_ports {clk}]
create_clock -name ring_clk -period 50.0 [get_ports {ring_clk}]

# Reset wire bound, within one core period: 6.25 ns less the 0.25 ns that
# the 137.5 MHz grade also keeps below its period (7.0 ns of 7.272)

# Crossing bound of the configuration and status words, within one core
# period for the same reason (constraints/cma_top_fast.ports.sdc)

# Test controls held off
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]

# cma_top_fast ports and crossings: the 160 MHz speed grade (release 3.0)
# The port budgets are the neighbours' own delays in nanoseconds and stay
# those of release 2.0: 3.3 ns in and 3.6 ns out leave the block 2.95 and
# 2.65 ns of the 6.25 ns period. The crossing bound is set by the mode
# ($crossing_bound), since it follows the core period.

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [get_ports {ring_out scan_out[*]}]
set_load 0.025 [get_ports {cap* res_*}]

# Budgets count from the mean clock arrival at the registers
# clk reaches its registers 1.6516 ns (early) to 1.8255 ns (late) after its port, on average
# ring_clk reaches its registers 1.2395 ns (early) to 1.3700 ns (late) after its port, on average

# Sample input from the down-converter
set_input_delay -clock clk -max 5.1255 [get_ports {in_strobe in_sample[*]}]
set_input_delay -clock clk -min 1.6516 [get_ports {in_strobe in_sample[*]}]

# Captured signals and residual to the capture block
set_output_delay -clock clk -max 1.9484 [get_ports {cap1_* cap2_* cap3_* res_*}]
set_output_delay -clock clk -min -1.8255 [get_ports {cap1_* cap2_* cap3_* res_*}]

# Register ring
set_input_delay -clock ring_clk -max 21.3700 [get_ports {ring_in ring_shift ring_load}]
set_input_delay -clock ring_clk -min 1.2395 [get_ports {ring_in ring_shift ring_load}]
set_output_delay -clock ring_clk -max 18.7605 [get_ports {ring_out}]
set_output_delay -clock ring_clk -min -1.3700 [get_ports {ring_out}]

# Scan chains, eight on clk and one on ring_clk
# The scan data pins keep their setup check in functional mode too, so the
# tester's budget is given within the core period.
set_input_delay -clock clk -max 3.8255 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -min 1.6516 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk -max 0.3484 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -min -1.8255 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock ring_clk -max 3.3700 [get_ports {scan_in[8]}]
set_input_delay -clock ring_clk -min 1.2395 [get_ports {scan_in[8]}]
set_output_delay -clock ring_clk -max 0.7605 [get_ports {scan_out[8]}]
set_output_delay -clock ring_clk -min -1.3700 [get_ports {scan_out[8]}]

# Resets, timed by the bound below
set_input_delay -clock clk -max 1.8255 [get_ports {rst_n}]
set_input_delay -clock clk -min 1.6516 [get_ports {rst_n}]
set_input_delay -clock ring_clk -max 1.3700 [get_ports {ring_rst_n}]
set_input_delay -clock ring_clk -min 1.2395 [get_ports {ring_rst_n}]

# The resets assert asynchronously and only their wire to the clear pins is
# bounded, to one period of the core clock of the mode ($reset_bound, set with
# the clocks). In functional mode they are released through reset_sync, so
# removal is covered by the synchronizer and not timed. In shift mode
# test_mode hands them to the tester past the synchronizers, and the tester
# releases them on its own shift clock, so the bound is that clock's period.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Configuration words cross from ring_clk as held words under a four-phase
# handshake, and request, acknowledge and status bits cross through sync_2ff.
# Each crossing is bounded to one core period so that a held word has settled
# before its synchronized request is seen; hold does not apply between the
# asynchronous clocks. At 6.25 ns the bound is 6.0 ns ($crossing_bound).
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks {ring_clk}] -to [get_clocks {clk}]
set_false_path -hold -from [get_clocks {ring_clk}] -to [get_clocks {clk}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks {clk}] -to [get_clocks {ring_clk}]
set_false_path -hold -from [get_clocks {clk}] -to [get_clocks {ring_clk}]


