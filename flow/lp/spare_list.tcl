# Spare list of release 2.0

source flow/setup.tcl
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$flow_dir/final.odb"}]
set list_path [expr {[info exists ::env(SPARE_LIST_FILE)] ? $::env(SPARE_LIST_FILE) : "$flow_dir/spares.txt"}]
read_db $database
set block [ord::get_db_block]

# Read the groups that the spare stage recorded in the database
set groups {}
foreach property [odb::dbProperty_getProperties $block] {
    if {[regexp {^spare_group:(.+)$} [$property getName] -> name]} {
        lappend groups [list $name {*}[$property getValue]]
    }
}
if {![llength $groups]} { error "$database records no spare groups, so it was not made from the spare stage of release 2.0" }
set groups [lsort -integer -index 1 $groups]
puts "read [llength $groups] spare groups from $database"

# Find the recorded cells, and no other spare
set recorded [dict create]
foreach group $groups {
    foreach name [lrange $group 5 end] {
        if {[$block findInst $name] eq "NULL"} { error "spare $name of group [lindex $group 0] is not in $database" }
        dict set recorded $name 1
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $recorded [$inst getName]]} {
        error "[$inst getName] is named as a spare but belongs to no recorded group"
    }
}

# Stop on a database without a clock tree
# Before the tree is built, the clk port drives its free-running registers
# and the clock gates directly, thousands of pins in all.
set max_fanout 8
set clock_net [[$block findBTerm clk] getNet]
set root_loads [llength [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
if {$root_loads > $max_fanout} {
    error "clk drives $root_loads pins directly, so $database has no clock tree to take leaves from"
}

# Output pin of a clock cell
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walk the clk tree from its port
# Buffers and inverters pass the clock on, and below a clock gate every net
# is gated. A leaf drives register clock pins alone, not through an odd
# number of inverters, with fewer than 8 loads, because the fanout limit of 8
# makes a leaf with 8 loads full. The SRAMs count as sequential cells, so a
# net to an SRAM clock pin, which runs about 0.9 ns early, is no leaf. The
# reserved leaves of release 3.0 (clk_spare_leaf_*) have no load yet.
set leaves {}
set queue [list [list $clock_net 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gated inverted
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [output_of $inst]
        set next [expr {$output eq "" ? "NULL" : [$output getNet]}]
        switch -glob [$master getName] {
            sg13g2_*lgcp* { set next_item [list $next 1 $inverted] }
            sg13g2_buf_* - sg13g2_dlygate* { set next_item [list $next $gated $inverted] }
            sg13g2_inv_* { set next_item [list $next $gated [expr {!$inverted}]] }
            default {
                if {![$master isBlock] && [$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    incr registers
                } else {
                    incr others
                }
                continue
            }
        }
        incr others
        if {$next ne "NULL"} { lappend queue $next_item }
    }
    set reserved [expr {!$registers && !$others && [string match clk_spare_leaf_* [[[$net getFirstOutput] getInst] getName]]}]
    if {($registers || $reserved) && !$others && !$inverted && $registers < $max_fanout} {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        lappend leaves [list $gated [$net getName] $registers [microns $x] [microns $y]]
    }
}
set free_count [llength [lsearch -all -index 0 $leaves 0]]
set gated_count [llength [lsearch -all -index 0 $leaves 1]]
puts "leaf nets of clk with a load to spare: $free_count free-running, $gated_count gated"
if {!$free_count || !$gated_count} { error "the clk tree of $database has no free-running or no gated leaf with a load to spare" }

# Nearest leaf of a kind to a point: net, loads and distance to its driver
proc nearest_leaf {x y gated} {
    set best ""
    foreach leaf [lsearch -all -inline -index 0 $::leaves $gated] {
        lassign $leaf kind net loads leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $net $loads $distance] }
    }
    return $best
}

# Write the list
set file [open $list_path w]
set release [expr {[info exists ::env(SPARE_RELEASE)] ? $::env(SPARE_RELEASE) : "2.0"}]
puts $file "# Spare cell groups of cma_top release $release, written by flow/lp/spare_list.tcl"
puts $file "# group <name> <centre x um> <centre y um> <region> <cells> <free-running leaf net of clk> <its loads> <distance um> <gated leaf net> <its loads> <distance um>"
puts $file "# cell <group> <instance> <master> <centre x um> <centre y um>"
set worst {0.0 ""}
set far 0
set worst_gated {0.0 ""}
set cell_count 0
foreach group $groups {
    set cells [lassign $group name index x y region]
    set free [nearest_leaf $x $y 0]
    set gated [nearest_leaf $x $y 1]
    puts $file [format "group %s %.2f %.2f %s %d %s %d %.1f %s %d %.1f" $name $x $y $region [llength $cells] {*}$free {*}$gated]
    if {[lindex $free 2] > [lindex $worst 0]} { set worst [list [lindex $free 2] $name] }
    if {[lindex $gated 2] > [lindex $worst_gated 0]} { set worst_gated [list [lindex $gated 2] $name] }
    if {[lindex $free 2] > 200.0} { incr far }
    foreach cell $cells {
        set inst [$block findInst $cell]
        set box [$inst getBBox]
        puts $file [format "cell %s %s %s %.2f %.2f" $name $cell [[$inst getMaster] getName] \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr cell_count
    }
}
close $file
puts "wrote $list_path: [llength $groups] groups, $cell_count cells"
puts [format "farthest free-running leaf with a load to spare: %.1f um from group %s" {*}$worst]
puts "groups farther than 200 um from such a leaf: $far"
puts [format "farthest gated leaf with a load to spare: %.1f um from group %s" {*}$worst_gated]
