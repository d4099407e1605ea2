# Clock gate input without the trunk rule, from a routed database

read_db $::env(TRUNK_SOURCE_DB)
set block [ord::get_db_block]

# Count the buffer and inverter loads of a net
proc tree_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { incr loads }
    }
    return $loads
}

# Find the clock gates whose output drives a buffered subtree and whose input has a rule
# A net into such a gate that drives no buffer itself is taken first, since
# only the gate makes it a trunk net.
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNonDefaultRule] eq "NULL"} continue
    if {![tree_loads $output]} continue
    lappend candidates [list [expr {[tree_loads $input] > 0}] [$inst getName] $input]
}
puts "branching clock gates with a ruled input: [llength $candidates]"
if {![llength $candidates]} {
    puts "no clock gate input carries a rule to take off"
    exit 1
}

# Take the rule off the first one
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0] - gate input
$input setNonDefaultRule NULL
puts "took the trunk rule off [$input getName] into $gate"

write_db $::env(TRUNK_BAD_DB)
puts "wrote $::env(TRUNK_BAD_DB)"
