# Scan chain stitch by location

source flow/setup.tcl
source flow/scan_trace.tcl
read_stage 4_global_place
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Chains per clock domain, from the scan_in bit of each chain
set core_chains {0 1 2 3 4 5 6 7}
set ring_chains {8}

# Sort the scan flip-flops into their domains
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} { error "[$inst getName] is clocked from '$root', no scan domain" }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst [microns $x] [microns $y]]
}
puts "scan flip-flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains ring_clk]] on ring_clk"

# Order flip-flops as a snake through 20 um columns, east or west
proc snake {flops direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int($x / 20.0)}]
        if {$direction eq "west"} { set column [expr {-$column}] }
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Split a domain into strips of equal count from south to north; each chain
# runs east through the lower half of its strip and back west through the
# upper half, so it starts and ends near the west edge.
proc order_chains {flops count} {
    set flops [lsort -real -index 2 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set order [concat [snake [lrange $strip 0 $middle-1] east] [snake [lrange $strip $middle end] west]]
        lappend chains [lmap flop $order { lindex $flop 0 }]
    }
    return $chains
}

# Move a flip-flop that is safe to end on to the tail of the chain
proc settle_tail {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![feeds_one_flop $inst]} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    error "no flip-flop of the chain may end it"
}

# Wire one chain from its scan_in port to its scan_out port
# The last Q reaches scan_out through an AND with scan_en, so the output
# stays low in functional mode as the RTL ties it.
proc stitch {block chain bit} {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$q getNet]
    }

    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$bit"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$bit"]
    [$gate findITerm X] connect $gated

    # Take the port's driver off its tie cell
    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $gated
        set anchor [$driver getInst]
    } elseif {[string match sg13g2_tie* $master]} {
        $driver disconnect
        [$gate findITerm X] disconnect
        odb::dbNet_destroy $gated
        [$gate findITerm X] connect $port_net
        set anchor $gate
    } else {
        error "scan_out\[$bit\] is driven by $master, not by a tie"
    }
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return [llength $chain]
}

# Stitch the chains
set lengths {}
foreach {domain bits} [list clk $core_chains ring_clk $ring_chains] {
    set chains [order_chains [dict get $domains $domain] [llength $bits]]
    foreach chain $chains bit $bits {
        set chain [settle_tail $chain]
        lappend lengths "scan_in\[$bit\] $domain [stitch $block $chain $bit]"
    }
}
puts "chains: [join $lengths {; }]"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        puts "removed unloaded [$inst getName]"
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
    }
}
connect_supplies

# Record the chains for the scan checks
set record [open $flow_dir/scan_chains.txt w]
puts $record "# chain domain length, written by flow/5_scan_stitch.tcl"
puts $record [join $lengths \n]
close $record

write_stage 5_scan_stitch
