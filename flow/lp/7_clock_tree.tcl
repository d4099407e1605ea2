# Clock trees of release 2.0

source flow/setup.tcl
source flow/corners.tcl
read_stage_corners 6_spare_cells 0
source $::env(LAYOUT_HOOKS)
source $flow_dir/regions.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc output_of {inst} { lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0 }
proc is_clock_cell {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc is_clock_gate {inst} { string match sg13g2_slgcp_* [[$inst getMaster] getName] }

# Move each clock gate to the centre of its registers
# Placement spreads a gate's registers by the logic that they feed, and 13
# gates keep them more than 200 um from their centroid on average (up to
# 747 um, as the log below reports). The gate still goes to the centroid,
# which is as short as one gate's subtree can be.
set gates [lmap inst [$block getInsts] { expr {[is_clock_gate $inst] ? $inst : [continue]} }]
foreach gate $gates {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $xs]
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double($count))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
    set spread 0.0
    foreach x $xs y $ys { set spread [expr {$spread + abs($x - $centre_x) + abs($y - $centre_y)}] }
    $gate setLocation $centre_x $centre_y
    puts [format "gate %s: %d registers, mean distance %.0f um from their centroid" [$gate getName] $count [microns [expr {$spread / $count}]]]
}
detailed_placement

# Take the SRAM clock pins off clk
# The tree builder balances macros with the registers, so each macro is
# hung on an earlier level once the trees stand.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

# Place the root beside the clk pin and a tap for each band
# The root and taps drive the double-width trunk across the west channel.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_root]
$root setLocation [dbu [expr {[lindex $channel 0] + 2.0}]] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
[$root findITerm X] connect $trunk_net
set tap_x [dbu [expr {[lindex $channel 2] - 12.0}]]
set bands [list io $io_band stage1 $stage1 stage2 $stage2 stage3 $stage3]
set band_nets {}
foreach {band box} $bands {
    set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_tap_$band]
    $tap setLocation $tap_x [dbu [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $trunk_net
    set net [odb::dbNet_create $block clk_band_$band]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    dict set band_nets $band $net
}

# Hang every clk sink on the tap of the band that holds it
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root} continue
    set y [microns [lindex [$inst getLocation] 1]]
    set target stage3
    foreach {band box} $bands {
        if {$y < [lindex $box 3]} { set target $band; break }
    }
    $iterm disconnect
    $iterm connect [dict get $band_nets $target]
}
connect_supplies
detailed_placement

# Build the trees from small buffers
# Left to itself, the tree builder drives most leaves with the largest buffer,
# and the clock buffers drew a fifth of the block's power in release 1.3. At
# a slew aim of 0.22 ns at the slow corner the leaves stay under 150 ps at the
# typical one. A span limit on the clusters made the tree larger, not smaller.
set_dont_use sg13g2_buf_16
set tree_options [list -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -apply_ndr none \
    {*}$clock_tree_options {*}$lp_clock_tree_options]
set gated_nets [lmap gate $gates { [[$gate findITerm GCLK] getNet] getName }]
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size 8 {*}$tree_options
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [list [$ring_net getName]] -sink_clustering_size 8 {*}$tree_options

# Leave a load to spare on every free-running leaf
# A later metal-only change clocks a spare flip-flop from the nearest
# free-running leaf with fewer than 8 loads. Full leaves of 8 left release
# 1.2 with such a leaf up to 486 um from a group, so the band leaves hold 7.
clock_tree_synthesis -clk_nets [lmap net [dict values $band_nets] { $net getName }] -sink_clustering_size 7 {*}$tree_options
unset_dont_use sg13g2_buf_16

# Split every clock net over the fanout limit
# The tree builder can leave one more load than the limit of 8 on a tap it
# did not place. Both halves of such a net, west and east, go behind a buffer
# of their own, so that its loads stay level with each other.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} continue
    set loads [lsort -command {apply {{a b} { expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
    set half [expr {[llength $loads] / 2}]
    foreach part {west east} group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -buffer_name [$net getName]_split_$part -net_name [$net getName]_split_$part
    }
    puts "split [$net getName], [llength $loads] loads, behind two buffers"
}
detailed_placement

# Latency of a rising clk edge at a pin, late at the slow corner
proc latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk \^\) r \S+:(\S+)} $text -> late]} { return "" }
    return $late
}

# Register clock pins below a clock net
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_cell $inst] || [is_clock_gate $inst]} {
            lappend sinks {*}[clock_sinks [[output_of $inst] getNet]]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Mean latency and depth of a band over every eighth register
proc band_latency {net} {
    set sinks [lsort [clock_sinks $net]]
    set sample [lmap {sink skip1 skip2 skip3 skip4 skip5 skip6 skip7} $sinks { set sink }]
    set total 0.0
    foreach sink $sample { set total [expr {$total + [latency [get_pins $sink]]}] }
    expr {$total / [llength $sample]}
}

set ::clock_tree_built 1
estimate_corner slow placement
set band_means {}
dict for {band net} $band_nets { dict set band_means $band [band_latency $net] }
puts "band latencies: $band_means"

# Delay the early bands by whole levels
# A band whose tree is more than one level shorter than the latest gets a
# buffer ahead of its tap for each level it lacks, sized like the tree's own
# cells, and the rest of the difference is left to the skew bound.
set latest [tcl::mathfunc::max {*}[dict values $band_means]]
set level_delay 0.25
dict for {band net} $band_nets {
    set missing [expr {int(($latest - [dict get $band_means $band]) / $level_delay)}]
    set tap [$block findInst clk_tap_$band]
    for {set level 1} {$level <= $missing} {incr level} {
        lassign [$tap getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins clk_tap_$band/A] \
            -location [list [microns $x] [microns [expr {$y - [dbu 4.0]}]]] \
            -buffer_name clk_level_${band}_$level -net_name clk_level_${band}_$level
    }
    if {$missing > 0} {
        estimate_parasitics -placement
        dict set band_means $band [band_latency $net]
    }
}
puts "band latencies after levelling: $band_means"

# Trunk nets below a clock net
# A net is a trunk net when one of its loads branches: a buffer, or a clock
# gate whose own output drives a buffered subtree. Without gates the walk
# stays on the free-running tree.
proc trunk_nets {net {through_gates 1}} {
    set nets {}
    set branching 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_cell $inst]} {
            set branching 1
            lappend nets {*}[trunk_nets [[output_of $inst] getNet] $through_gates]
        } elseif {$through_gates && [is_clock_gate $inst] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            set below [trunk_nets [[$inst findITerm GCLK] getNet]]
            if {[llength $below]} {
                set branching 1
                lappend nets {*}$below
            }
        }
    }
    if {$branching} { lappend nets $net }
    return $nets
}

# Hang each SRAM on an earlier level of its band
# The SRAM clock runs about 0.9 ns ahead of the registers round it, which
# covers the 1.08 to 1.25 ns of hold on A_DIN and A_ADDR and widens the read
# window by as much. A free-running level with a load to spare is taken whose
# arrival lies 0.3 to 0.75 ns before that aim, nearest the macro pin first,
# and else the level nearest in time.
estimate_parasitics -placement
foreach iterm $macro_clocks {
    set macro [$iterm getInst]
    regexp {u_stage(\d)} [$macro getName] -> stage
    set aim [expr {[dict get $band_means stage$stage] - 0.9}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_rank 1e12
    foreach net [trunk_nets [dict get $band_nets stage$stage] 0] {
        if {[llength [$net getITerms]] > 8} continue
        set driver [lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        set arrival [latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$arrival eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set early [expr {$aim - $arrival}]
        set rank [expr {$early >= 0.3 && $early <= 0.75 ? $distance : 1e9 + abs($early - 0.5) * 1e6}]
        if {$rank < $best_rank} { set best $net; set best_rank $rank; set best_arrival $arrival; set best_distance $distance }
    }
    if {$best eq ""} { error "no level of the stage $stage tree suits [$macro getName]" }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] clk_macro_buffer_[$macro getId]]
    set offset [expr {[$macro getOrient] eq "R0" ? -[dbu 8.0] : [dbu 8.0]}]
    $buffer setLocation $pin_x [expr {$pin_y + $offset}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block clk_macro_[$macro getId]]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "hung %s on %s at %.3f ns, %.0f um away" [$macro getName] [$best getName] $best_arrival [microns $best_distance]]
}
connect_supplies
detailed_placement
estimate_parasitics -placement
foreach iterm $macro_clocks {
    set macro [[$iterm getInst] getName]
    regexp {u_stage(\d)} $macro -> stage
    puts [format "%s clock %.3f ns, %.3f ns ahead of its band" $macro [latency [get_pins $macro/A_CLK]] \
        [expr {[dict get $band_means stage$stage] - [latency [get_pins $macro/A_CLK]]}]]
}

# Size the leaf nearest each spare group for one more sink
# A later metal-only change can clock a spare flip-flop from the nearest
# free-running leaf with a load to spare, but cannot resize its buffer. The
# leaf must then still meet 150 ps at the typical corner, which 0.2 ns at the
# slow corner covers. A register at the group's centre is hung on the leaf
# while its buffer is sized, and removed again.
set spare_groups {}
foreach property [odb::dbProperty_getProperties $block] {
    if {![regexp {^spare_group:(.+)$} [$property getName] -> group]} continue
    lassign [$property getValue] index x y
    dict set spare_groups $group [list [dbu $x] [dbu $y]]
}
if {![dict size $spare_groups]} { error "the database records no spare groups" }
set leaves {}
foreach net [trunk_nets $clock_net 0] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_clock_cell [$iterm getInst]]} continue
        set leaf [[output_of [$iterm getInst]] getNet]
        set registers_only 1
        foreach load [$leaf getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || [is_clock_gate [$load getInst]] || ![$master isSequential]
                || [[$load getMTerm] getSigType] ne "CLOCK"} { set registers_only 0 }
        }
        if {$registers_only} { lappend leaves $leaf }
    }
}
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set worst_distance 0.0
dict for {group centre} $spare_groups {
    lassign $centre centre_x centre_y
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves {
        if {[llength [$leaf getITerms]] > 8} continue
        set driver [lindex [lmap pin [$leaf getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance; set buffer [$driver getInst] }
    }
    set distance [microns $nearest_distance]
    set worst_distance [expr {max($worst_distance, $distance)}]
    set probe [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] spare_leaf_probe]
    $probe setLocation $centre_x $centre_y
    $probe setPlacementStatus PLACED
    [$probe findITerm CLK] connect $nearest
    while 1 {
        estimate_parasitics -placement
        set slew [get_property [get_pins spare_leaf_probe/CLK] slew_max]
        set size [lsearch $sizes [[$buffer getMaster] getName]]
        if {$slew <= 0.2 || $size == [llength $sizes] - 1} break
        replace_cell [$buffer getName] [lindex $sizes [incr size]]
    }
    odb::dbInst_destroy $probe
    puts [format "spare group %s: leaf %s, %.0f um, %s, slew with a spare %.3f ns" $group [$nearest getName] $distance \
        [[$buffer getMaster] getName] $slew]
}
puts [format "farthest leaf with a load to spare from a spare group: %.0f um" $worst_distance]
detailed_placement

# Give every trunk net the double-width rule
# Nets from the root to the last branching level carry double width and
# spacing on Metal3 to Metal5. A clock gate that drives a buffered subtree
# branches too, so the net into its clock pin is a trunk net.
create_ndr -name clock_trunk -width {Metal3:Metal5 *2} -spacing {Metal3:Metal5 *2}
set trunk [lsort -unique [concat [list $clock_net $ring_net] [trunk_nets $clock_net] [trunk_nets $ring_net]]]
set gate_inputs 0
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} { incr gate_inputs; break }
    }
}
puts "trunk rule on [llength $trunk] clock nets, $gate_inputs of them into clock gates"
keep_to_layers $min_clock_trunk_layer-$max_signal_layer [lmap net $trunk { $net getName }]

# Report the trees
report_clock_skew
foreach {band net} $band_nets { puts [format "band %s latency %.3f ns" $band [band_latency $net]] }

# Repair slew, load and setup on the slow corner's wires
# Registers stay where the tree reaches them.
estimate_corner slow placement
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 0.05 -skip_cell_moves
set cells_setup [llength [$block getInsts]]

# Repair hold on the fast corner's wires
estimate_corner fast placement
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set cells_hold [llength [$block getInsts]]
puts "repair added [expr {$cells_setup - $cells_before}] cells for slew and setup, [expr {$cells_hold - $cells_setup}] for hold"

# Legalize and report
detailed_placement
check_placement -verbose
report_estimated placement -clock_skew

write_stage 7_clock_tree
