# Clock trunk with two faults, from the final database

read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]

# Take the rule off the net from the root buffer
set trunk [$block findNet clk_trunk]
$trunk setNonDefaultRule NULL
puts "took the trunk rule off [$trunk getName]"

# Take the rule off the first band net
set band [$block findNet clk_band_stage1]
$band setNonDefaultRule NULL
puts "took the trunk rule off [$band getName]"

write_db $::env(FLOW_DIR)/clock_trunk_bad.odb
puts "wrote $::env(FLOW_DIR)/clock_trunk_bad.odb"
