# Netlist of a placed stage

source flow/setup.tcl
set stage $::env(FLOW_STAGE)
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/$stage.odb
write_verilog $flow_dir/$stage.v
puts "wrote $flow_dir/$stage.v"
