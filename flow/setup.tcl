# Flow setup for every stage

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

# Stage files and constraints
set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(FLOW_SDC)

# Routing layers, signals and clocks alike
set min_signal_layer Metal1
set max_signal_layer Metal5

# Scan twins of the flip-flops that synthesis may use
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Supply pins of cells and macros, the macros' array supply on VDD
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

proc read_stage {name} {
    foreach lib $::slow_libs { read_liberty $lib }
    read_db $::flow_dir/$name.odb
    read_sdc $::sdc_file
    set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_signal_layer-$::max_signal_layer
}

proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "wrote $::flow_dir/$name.odb"
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }
