# Clock trees of release 3.0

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

# Split a gate's registers into groups within reach of their centre
# The groups grow from the registers farthest from those already taken, and
# settle by nearest centre, one more group each round until every register
# lies within reach of its own group's centre. Distances are Manhattan.
proc centre_of {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc register_groups {points reach} {
    set centres [list [centre_of $points]]
    while 1 {
        for {set round 0} {$round < 20} {incr round} {
            set members [lrepeat [llength $centres] {}]
            foreach point $points {
                set best 0
                set best_distance 1e18
                for {set k 0} {$k < [llength $centres]} {incr k} {
                    set d [distance $point [lindex $centres $k]]
                    if {$d < $best_distance} { set best $k; set best_distance $d }
                }
                lset members $best [concat [lindex $members $best] [list $point]]
            }
            set members [lsearch -all -inline -not -exact $members {}]
            set moved [lmap group $members { centre_of $group }]
            if {$moved eq $centres} break
            set centres $moved
        }
        set farthest ""
        set farthest_distance 0
        foreach group $members centre $centres {
            foreach point $group {
                set d [distance $point $centre]
                if {$d > $farthest_distance} { set farthest $point; set farthest_distance $d }
            }
        }
        if {$farthest_distance <= $reach} { return [list $centres $members] }
        lappend centres [lrange $farthest 0 1]
    }
}

# Clone each clock gate whose registers lie apart
# Placement spreads a gate's registers by the logic that they feed, up to
# 747 um from their centre in release 2.0. Each group of registers within
# 180 um of its centre gets its own copy of the gate there, which shares the
# gate's clock, enable and scan enable, so scan_en still holds every copy
# open in shift mode. The aim leaves 20 um of the 200 um bound to the moves of
# legalization and repair.
set gate_reach [dbu 180.0]
set gates [lmap inst [$block getInsts] { expr {[is_clock_gate $inst] ? $inst : [continue]} }]
set copies {}
foreach gate $gates {
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    if {![llength $points]} { error "clock gate [$gate getName] drives no register" }
    lassign [register_groups $points $gate_reach] centres members
    set count 0
    foreach centre $centres group $members {
        if {$count == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$count]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gate getName]_copy${count}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
        lappend copies $copy
        set farthest [tcl::mathfunc::max {*}[lmap point $group { distance $point $centre }]]
        puts [format "gate %s: %d registers, farthest %.0f um from the copy" [$copy getName] [llength $group] [microns $farthest]]
        incr count
    }
    if {$count > 1} { puts "cloned [$gate getName] into $count copies" }
}
puts "[llength $gates] clock gates, [llength $copies] copies"
set gates $copies
connect_supplies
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

# Register clock pins below a clock net, through gates or not
proc register_pins {net through_gates} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_cell $inst] || ($through_gates && [is_clock_gate $inst])} {
            lappend pins {*}[register_pins [[output_of $inst] getNet] $through_gates]
        } elseif {![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# Mean clk latency over at most 16 pins, evenly spaced
# Pins on ring_clk have no clk latency, and a set of them none at all.
proc mean_latency {pins} {
    set pins [lsort $pins]
    set every [expr {max(1, [llength $pins] / 16)}]
    set total 0.0
    set count 0
    for {set k 0} {$k < [llength $pins]} {incr k $every} {
        set arrival [latency [get_pins [lindex $pins $k]]]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : ""}
}

# Band of a placed cell
proc band_of {inst} {
    set y [microns [lindex [$inst getLocation] 1]]
    foreach {band box} $::bands {
        if {$y < [lindex $box 3]} { return $band }
    }
    return stage3
}

set ::clock_tree_built 1
estimate_corner slow placement

# Delay each gated branch to the free-running registers of its band
# The tree builder balances a gate's subtree on its own and counts the gate
# as one sink of the band, so in release 2.0 gated registers took the clock
# 0.2 to 0.3 ns ahead of the free-running ones. The paths from the pipeline's
# control registers into the accumulators and weights paid for that in full.
# Each gate copy whose registers run early gets a chain of small buffers ahead
# of its clock pin, one for every 0.1 ns that they lack, and a second pass
# adds what the first one's estimate left.
set free_means {}
dict for {band net} $band_nets { dict set free_means $band [mean_latency [register_pins $net 0]] }
puts "free-running latencies: $free_means"
set delay_step 0.1
set delay_buffers 0
foreach pass {1 2} {
    foreach gate $gates {
        set gated [mean_latency [register_pins [[$gate findITerm GCLK] getNet] 1]]
        if {$gated eq ""} continue
        set lack [expr {[dict get $free_means [band_of $gate]] - $gated}]
        set count [expr {int($lack / $delay_step + 0.5)}]
        lassign [$gate getLocation] x y
        for {set k 1} {$k <= $count} {incr k} {
            set name clk_delay_[$gate getId]_${pass}_$k
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [microns $x] [microns [expr {$y + [dbu 4.0]}]]] -buffer_name $name -net_name $name
            incr delay_buffers
        }
    }
    estimate_parasitics -placement
}
set early 0
foreach gate $gates {
    set gated [mean_latency [register_pins [[$gate findITerm GCLK] getNet] 1]]
    if {$gated ne "" && [dict get $free_means [band_of $gate]] - $gated > $delay_step} { incr early }
}
puts "delayed the gated branches by $delay_buffers buffers, $early copies still more than $delay_step ns early"
connect_supplies
detailed_placement
estimate_parasitics -placement

set band_means {}
dict for {band net} $band_nets { dict set band_means $band [band_latency $net] }
puts "band latencies: $band_means"

# Delay the early bands to the latest
# Each band gets a buffer ahead of its tap for every 0.2 ns that it lacks,
# to the nearest buffer. Whole levels of 0.25 ns, as in release 2.0, left
# stage 2 0.21 ns ahead of stage 3, and the scan links between them missed
# hold by 18 ps at the fast corner with the kit's current libraries.
set latest [tcl::mathfunc::max {*}[dict values $band_means]]
set level_delay 0.2
dict for {band net} $band_nets {
    set missing [expr {int(($latest - [dict get $band_means $band]) / $level_delay + 0.5)}]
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
# The SRAM clock leads the registers round it by 0.9 ns. At the slow corner
# a read takes the macro's 5.32 ns clock-to-output, 5.59 ns with the late
# derate, and the capture register's setup and the 0.22 ns uncertainty take
# about 0.4 ns more, which leaves 0.26 ns of the 6.25 ns period for wire with
# no lead and 1.16 ns with it. A_DIN and A_ADDR hold for 1.08 to 1.25 ns after
# the macro's clock, and the lead covers all but about 0.35 ns of that, which
# the launching register and hold buffers give. The write paths keep about
# 4.7 ns. A free-running level with a load to spare is taken whose arrival
# lies 0.3 to 0.75 ns before that aim, nearest the macro pin first, and else
# the level nearest in time.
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

# Reserve a free-running leaf within reach of each spare group
# A later metal-only change clocks a spare flip-flop from the nearest
# free-running leaf with a load to spare, but cannot resize its buffer. Where
# no such leaf lies within 180 um of a group, a small buffer is placed at the
# group's centre on the nearest net of the free-running tree with a load to
# spare, and its output is left without a load for that change. The spare
# flip-flops stay unclocked and tied. The leaf must still meet 150 ps at the
# typical corner with a spare on it, which 0.2 ns at the slow corner covers,
# so a register at the group's centre is hung on the leaf while its buffer is
# sized, and removed again.
set spare_groups {}
foreach property [odb::dbProperty_getProperties $block] {
    if {![regexp {^spare_group:(.+)$} [$property getName] -> group]} continue
    lassign [$property getValue] index x y
    dict set spare_groups $group [list [dbu $x] [dbu $y]]
}
if {![dict size $spare_groups]} { error "the database records no spare groups" }

proc loads_of {net} { lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} } }
proc driver_of {net} { lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0 }

set leaves {}
set branches {}
foreach net [trunk_nets $clock_net 0] {
    set driver [driver_of $net]
    if {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]]} { lappend branches $net }
    foreach iterm [loads_of $net] {
        if {![is_clock_cell [$iterm getInst]]} continue
        set leaf [[output_of [$iterm getInst]] getNet]
        set registers_only 1
        foreach load [loads_of $leaf] {
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || [is_clock_gate [$load getInst]] || ![$master isSequential]
                || [[$load getMTerm] getSigType] ne "CLOCK"} { set registers_only 0 }
        }
        if {$registers_only} { lappend leaves $leaf }
    }
}

set leaf_reach [dbu 180.0]
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reserved 0
set worst_distance 0.0
dict for {group centre} $spare_groups {
    lassign $centre centre_x centre_y
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves {
        if {[llength [loads_of $leaf]] >= 8} continue
        lassign [[driver_of $leaf] getAvgXY] found x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance }
    }

    # Place a reserved leaf where the nearest is out of reach
    if {$nearest_distance > $leaf_reach} {
        set branch ""
        set branch_distance 1e12
        foreach net $branches {
            if {[llength [loads_of $net]] >= 8} continue
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $branch_distance} { set branch $net; set branch_distance $distance }
            }
        }
        if {$branch eq ""} { error "no net of the free-running tree has a load to spare for group $group" }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] clk_spare_leaf_$group]
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $branch
        set nearest [odb::dbNet_create $block clk_spare_leaf_${group}_out]
        $nearest setSigType CLOCK
        [$buffer findITerm X] connect $nearest
        lappend leaves $nearest
        incr reserved
        set nearest_distance 0
        puts [format "spare group %s: reserved leaf on %s, %.0f um away" $group [$branch getName] [microns $branch_distance]]
    }
    set buffer [[driver_of $nearest] getInst]
    set distance [microns $nearest_distance]
    set worst_distance [expr {max($worst_distance, $distance)}]

    # Size the leaf for one more sink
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
puts [format "reserved %d leaves; farthest leaf with a load to spare from a spare group: %.0f um" $reserved $worst_distance]
connect_supplies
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
