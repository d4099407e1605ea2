# Spare flip-flop taken off its tie

source flow/scan_trace.tcl
read_db $::env(SPARE_FLOW_DIR)/final.odb
set block [ord::get_db_block]
set bad_dir $::env(SPARE_BAD_DIR)
file mkdir $bad_dir

# Whether a tie cell drives a net
proc tie_driven {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { return 1 }
    }
    return 0
}

# Pick the first spare flip-flop on a tie
set spare ""
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {![regexp {^spare_.*_sdfrbp\d+$} $name]} continue
    set inst [$block findInst $name]
    if {[tie_driven [[$inst findITerm CLK] getNet]]} { set spare $inst; break }
}
if {$spare eq ""} { error "no spare flip-flop with a tied clock in $::env(SPARE_FLOW_DIR)/final.odb" }
set clock_pin [$spare findITerm CLK]
set tie_net [$clock_pin getNet]
lassign [$clock_pin getAvgXY] found spare_x spare_y

# Find the nearest leaf of the clk tree
# A leaf is the clock net of a working scan flip-flop, traced back to the
# clk port so that a ring_clk leaf is never taken.
set leaves {}
foreach inst [$block getInsts] {
    if {$inst eq $spare || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [tie_driven $net]} continue
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend leaves [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $net]
}
set leaf ""
foreach entry [lsort -integer -index 0 $leaves] {
    lassign $entry distance net
    if {[clock_root [lindex [$net getITerms] 0]] eq "clk"} { set leaf $net; break }
}
if {$leaf eq ""} { error "no leaf net of the clk tree found" }
set leaf_um [expr {double($distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

# Write the copy with a real clock
$clock_pin disconnect
$clock_pin connect $leaf
puts "moved [$spare getName]/CLK from [$tie_net getName] to [$leaf getName], a clk leaf [format %.1f $leaf_um] um away"
write_db $bad_dir/flop_clocked.odb
write_def $bad_dir/flop_clocked.def
puts "wrote $bad_dir/flop_clocked.odb and .def"

# Write the copy with an open clock pin
$clock_pin disconnect
puts "left [$spare getName]/CLK unconnected"
write_db $bad_dir/flop_unclocked.odb
write_def $bad_dir/flop_unclocked.def
puts "wrote $bad_dir/flop_unclocked.odb and .def"
