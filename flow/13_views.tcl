# Hand-off views of one corner

source flow/setup.tcl
source flow/corners.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_name [dict get $corner_names $corner]

# Read the routed block with this corner alone
# A session with both corners loaded would give the fast view the slow
# clock-to-output and hide hold misses at the top.
foreach lib [set ::${corner}_libs] { read_liberty $lib }
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $flow_dir/parasitics_$corner.spef

# Write the timing model
write_timing_model -library_name cma_top_$corner_name $view_dir/cma_top_$corner_name.lib
puts "wrote $view_dir/cma_top_$corner_name.lib"

# Write the abstract and the netlist once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/cma_top.lef
    write_verilog $view_dir/cma_top.v
    puts "wrote $view_dir/cma_top.lef and $view_dir/cma_top.v"
}
