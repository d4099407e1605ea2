# cma_top_fast ports and crossings: the 160 MHz speed grade (release 3.0)
# The port budgets are the neighbours' own delays in nanoseconds and stay
# those of release 2.0: 3.3 ns in and 3.6 ns out leave the block 2.95 and
# 2.65 ns of the 6.25 ns period. The crossing bound is set by the mode
# ($crossing_bound), since it follows the core period.

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Sample input from the down-converter
set sample_inputs [get_ports {in_strobe in_sample[*]}]
set_input_delay {*}$core_edge -max 3.3 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

# Captured signals and residual to the capture block
set result_outputs [get_ports {cap1_* cap2_* cap3_* res_*}]
set_output_delay {*}$core_edge -max 3.6 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# Register ring
set_input_delay {*}$ring_edge -max 20.0 [get_ports {ring_in ring_shift ring_load}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in ring_shift ring_load}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# Scan chains, eight on clk and one on ring_clk
# The scan data pins keep their setup check in functional mode too, so the
# tester's budget is given within the core period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 2.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 2.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$ring_edge -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# Resets, timed by the bound below
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]

# The resets assert asynchronously and only their wire to the clear pins is
# bounded, to one period of the core clock of the mode ($reset_bound, set with
# the clocks). In functional mode they are released through reset_sync, so
# removal is covered by the synchronizer and not timed. In shift mode
# test_mode hands them to the tester past the synchronizers, and the tester
# releases them on its own shift clock, so the bound is that clock's period.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Configuration words cross from ring_clk as held words under a four-phase
# handshake, and request, acknowledge and status bits cross through sync_2ff.
# Each crossing is bounded to one core period so that a held word has settled
# before its synchronized request is seen; hold does not apply between the
# asynchronous clocks. At 6.25 ns the bound is 6.0 ns ($crossing_bound).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
