# Supply network as the IR solver builds it

# Read the routed layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(NETWORK_DEF)
puts "read $::env(NETWORK_DEF)"

# Hold both nets at their supply so the solver accepts them
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0

# Write the resistor list
# write_pg_spice stops with "map::at" after the resistors, before the current
# sinks, so the caller checks that the sink header follows the last resistor.
set net $::env(NETWORK_NET)
catch {write_pg_spice -net $net $::env(NETWORK_SPICE)} message
puts "write_pg_spice: $message"
