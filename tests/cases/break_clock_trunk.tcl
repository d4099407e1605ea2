# Clock trunk with two faults, from a routed database

read_db $::env(TRUNK_SOURCE_DB)
set block [ord::get_db_block]

# Take the rule off the net from the root buffer
set trunk [$block findNet clk_trunk]
$trunk setNonDefaultRule NULL
puts "took the trunk rule off [$trunk getName]"

# Take the rule off the first band net
set band [$block findNet clk_band_stage1]
$band setNonDefaultRule NULL
puts "took the trunk rule off [$band getName]"

write_db $::env(TRUNK_BAD_DB)
puts "wrote $::env(TRUNK_BAD_DB)"
