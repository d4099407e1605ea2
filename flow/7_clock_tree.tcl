# Clock trees and timing repair

source flow/setup.tcl
source flow/corners.tcl
read_stage_corners 6_detail_place 0
source $::env(LAYOUT_HOOKS)
source $flow_dir/regions.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Take the SRAM clock pins off clk
# The tree builder balances macros with the registers and ignores latencies
# set on pins, so each macro is hung on an earlier level once the tree stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}
puts "took [llength $macro_clocks] macro clock pins off clk"

# Place the root buffer beside the clk pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_root]
$root setLocation [dbu [expr {[lindex $channel 0] + 2.0}]] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
[$root findITerm X] connect $trunk_net

# Branch east into each band from a tap at the channel's east side
# Sinks join the band that holds them, and cells in the channel the band
# beside them.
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
set moved {}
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
    dict incr moved $target
}
puts "sinks by band: $moved"
connect_supplies
detailed_placement

# Build the trees behind the clock gates first
# Each band tree then counts the delay behind its gates when it is balanced.
# Liberty's fanout limit of 8 binds the tree, so clusters hold 8 sinks at most.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size 8 -apply_ndr none {*}$clock_tree_options

# Build the band trees and the ring_clk tree
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_nets [lmap net [concat [dict values $band_nets] [list $ring_net]] { $net getName }]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -apply_ndr none {*}$clock_tree_options

# Latency of a rising clk edge at a pin, late at the slow corner
# An empty result marks a pin that the tree has inverted.
proc latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk \^\) r \S+:(\S+)} $text -> late]} { return "" }
    return $late
}

# Register clock pins below a clock net, through buffers, inverters and gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
            set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            lappend sinks {*}[clock_sinks [$output getNet]]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Mean latency over every eighth register of a band
proc band_latency {net} {
    set sinks [lsort [clock_sinks $net]]
    set sample [lmap {sink skip1 skip2 skip3 skip4 skip5 skip6 skip7} $sinks { set sink }]
    set total 0.0
    foreach sink $sample { set total [expr {$total + [latency [get_pins $sink]]}] }
    expr {$total / [llength $sample]}
}

# Propagate the clocks and count the port budgets from the trees
set ::clock_tree_built 1
estimate_corner slow placement

# Delay the early bands to the latest one
# The bands are built as separate trees, so a band whose tree is shorter
# gets buffers ahead of its tap until its mean latency is within half a
# buffer of the latest band.
set band_means {}
dict for {band net} $band_nets {
    dict set band_means $band [band_latency $net]
}
puts "band latencies before balancing: $band_means"
set latest [tcl::mathfunc::max {*}[dict values $band_means]]
set step 0
dict for {band net} $band_nets {
    set tap [$block findInst clk_tap_$band]
    while {$latest - [dict get $band_means $band] > 0.06} {
        lassign [$tap getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins clk_tap_$band/A] \
            -location [list [microns $x] [microns [expr {$y - [dbu 4.0]}]]] \
            -buffer_name clk_delay_$band -net_name clk_delay_$band
        estimate_parasitics -placement
        dict set band_means $band [band_latency $net]
        if {[incr step] > 40} { error "band $band does not come within reach of $latest ns" }
    }
}
puts "band latencies after balancing: $band_means"

# Hang each SRAM on an earlier level of its band
# The SRAM clock runs about 0.9 ns ahead of the registers round it, which
# covers the 1.08 to 1.25 ns of hold on A_DIN and A_ADDR and widens the read
# window by as much. The level is the tree net nearest the macro pin whose
# driver leaves room for one buffer and its wire (0.3 ns), with a load to
# spare under the fanout limit of 8. A level up to 0.45 ns earlier still
# serves, since the read path gains by it and the write path has several
# nanoseconds in hand.
set early 0.9
proc output_of {inst} { lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0 }
proc tree_levels {net} {
    set levels {}
    set branching 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set branching 1
            lappend levels {*}[tree_levels [[output_of $inst] getNet]]
        }
    }
    if {$branching} { lappend levels $net }
    return $levels
}
foreach iterm $macro_clocks {
    set macro [$iterm getInst]
    regexp {u_stage(\d)} [$macro getName] -> stage
    set band_net [dict get $band_nets stage$stage]
    set target [expr {[dict get $band_means stage$stage] - $early}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    set latest ""
    set latest_arrival -1.0
    set earliest ""
    set earliest_arrival 1e12
    foreach net [tree_levels $band_net] {
        if {[llength [$net getITerms]] > 8} continue
        set driver [lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        set arrival [latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$arrival eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$arrival < $earliest_arrival} { set earliest $net; set earliest_arrival $arrival; set earliest_distance $distance }
        if {$arrival > $target - 0.3} continue
        if {$arrival > $latest_arrival} { set latest $net; set latest_arrival $arrival; set latest_distance $distance }
        if {$arrival < $target - 0.75} continue
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }

    # Take the nearest level in time when none lies in the window
    # A level that is earlier still widens the read window, and the write
    # path's margin of several nanoseconds covers it. A later one, taken only
    # when the early levels have no load to spare, leaves the SRAM inputs to
    # the hold repair.
    foreach {fallback fallback_arrival fallback_distance} [list $latest $latest_arrival [expr {$latest eq "" ? 0 : $latest_distance}] \
                                                           $earliest $earliest_arrival [expr {$earliest eq "" ? 0 : $earliest_distance}]] {
        if {$best ne "" || $fallback eq ""} continue
        puts [format "no level within the window for %s, taking %s at %.3f ns" [$macro getName] [$fallback getName] $fallback_arrival]
        set best $fallback
        set best_distance $fallback_distance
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
    puts [format "hung %s on %s, %.0f um away" [$macro getName] [$best getName] [microns $best_distance]]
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

# Give every net above the leaves the trunk rule
# Nets from the root to the last branching level carry double width and
# double spacing on Metal3 to Metal5, and the leaf nets keep the default rule.
create_ndr -name clock_trunk -width {Metal3:Metal5 *2} -spacing {Metal3:Metal5 *2}
set trunk_nets [concat [list $clock_net $ring_net] [tree_levels $clock_net] [tree_levels $ring_net]]
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend trunk_nets {*}[tree_levels [[$inst findITerm GCLK] getNet]]
    }
}
set trunk_nets [lsort -unique $trunk_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk rule on [llength $trunk_nets] clock nets"

# Keep the trunk on Metal3 to Metal5
# The router's clock layers leave out the short nets from a clock gate to
# its first buffer, which then ran on Metal1 and Metal2.
keep_to_layers $min_clock_trunk_layer-$max_signal_layer [lmap net $trunk_nets { $net getName }]

# Report the trees
report_clock_skew
foreach {band net} $band_nets { puts [format "band %s latency %.3f ns" $band [band_latency $net]] }

# Repair slew, load and setup on the slow corner's wires
# Noise cures are left off, since no limit asks for them and at this size
# they filled the routing channels with buffers. Registers stay where the
# tree reaches them, since a register that setup repair had moved 600 um
# from its leaf buffer broke the clock slew limit.
estimate_corner slow placement
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 0.05 -skip_cell_moves
set cells_setup [llength [$block getInsts]]

# Repair hold on the fast corner's wires
# Only ends under the margin get buffers: the sign-off's derates and
# uncertainty already cover variation (hold_repair_options, in the hooks).
estimate_corner fast placement
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set cells_hold [llength [$block getInsts]]
puts "repair added [expr {$cells_setup - $cells_before}] cells for slew and setup, [expr {$cells_hold - $cells_setup}] for hold"

# Legalize
detailed_placement
check_placement -verbose

# Report setup on the slow corner's wires and hold on the fast corner's
report_estimated placement -clock_skew

write_stage 7_clock_tree
