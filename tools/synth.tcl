# Synthesis of cma_top

set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries at the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Layout views, so that wires come from the process and not a wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# Cells kept out of synthesis
# Scan flip-flops: the flow swaps every flip-flop for its scan twin after the
# floorplan, so synthesis must not use their scan input as a data mux.
# Delay cells: kept for hold repair in layout.
# Clock gates: only those that the RTL places in clock_gate are wanted.
# Set-and-reset flip-flop: its scan twin is barred in layout for pin access.
# Three-state drivers, bus keeper and antenna diode: no logic function here.
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
    sg13g2_dlygate4sd*
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Registers keep their names and stored polarity, and constant or equal ones
# stay, so that the netlist pairs with the RTL register by register. The
# outline is derived from this netlist, so the policy must not change after
# the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module apart for the area of each unit; such a netlist is
# only reported, never laid out
if {$env(SYNTH_UNITS)} {
    set_keep_hierarchy -all
}

set_thread_count $env(SYNTH_THREADS)

# Sources and constraints
read_rtl -top $top {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat $out/$top.synth.v
write_reference -findings $out/$top.ref.findings $out/$top.ref.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/units.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_check_types > $out/design_rules.rpt
report_self_check > $out/self_check.rpt
