# Power recovery on the routed design

file mkdir $::env(FLOW_DIR)
source flow/setup.tcl
source flow/corners.tcl

# Read the routed start with both corners
# The start lies in another stage's folder, so the flow folder points there
# while the stage is read, and back here for everything written.
set start $::env(RECOVER_START)
set flow_dir [file dirname $start]
read_stage_corners [file rootname [file tail $start]] 1
set flow_dir $::env(FLOW_DIR)
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set db [ord::get_db]

# Limits of every change
# Setup must keep 0.10 ns in hand with the kit's current libraries, which the
# sign-off's older copy reads about 0.26 ns kinder. The stage holds 0.15 ns,
# because its estimates of changed nets read up to 0.12 ns better than the
# routed result, and the ECO stage after it read 5 ps less again. Hold keeps
# the ECO stage's margin on extracted wires. Scan-data ends that come within
# the watch window of that margin at the fast corner are watched.
set setup_guard 0.15
set hold_guard 0.02
set scan_watch_window 0.10
set batch_size 64

# Liberty's fanout limit, which binds every net
set fanout_limit 8

# Longest net that a buffer removal may leave
# Estimates do not see the detours round the SRAM rows, which more than
# doubled the routed load of merged nets over 1,000 um long.
set long_net 400

# Print a report line and keep it in the stage's report
set report_file [open $flow_dir/recover.rpt w]
proc note {line} {
    puts $line
    puts $::report_file $line
    flush $::report_file
}

proc output_of {inst} { lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0 }
proc input_of {inst} { lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0 }
proc signal_loads {net} { lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} } }

# Next smaller size of the same cell, or nothing
proc smaller_master {master_name} {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master_name -> kind size]} { return "" }
    foreach smaller {8 4 2 1} {
        if {$smaller < $size && [$::db findMaster ${kind}_$smaller] ne "NULL"} { return ${kind}_$smaller }
    }
    return ""
}

# Slack at a pin, taken as ample where the pin is not timed
proc pin_slack {iterm min_max} {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_$min_max]
    expr {[string is double -strict $slack] ? $slack : 1e30}
}

# Timing, cell count and power at both corners
proc figures {} {
    set result [dict create cells [llength [$::block getInsts]]]
    foreach corner {slow fast} {
        dict set result setup_$corner [worst_slack -max -corner $corner]
        dict set result hold_$corner [worst_slack -min -corner $corner]
    }
    dict set result power [expr {[lindex [sta::design_power [sta::find_corner slow]] 3] * 1e3}]
    foreach check {max_slew max_capacitance max_fanout} {
        dict set result $check [sta::${check}_violation_count]
    }
    return $result
}

# Ends under a limit, with their slack
proc ends_below {min_max corner limit} {
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -slack_max $limit \
                          -group_path_count 100000 -endpoint_path_count 1] {
        dict set ends [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]
    }
    return $ends
}

# Setup and hold at both corners against the limits, and no new slew,
# load or fanout violation
# An end that was already under its limit at the start may stay there, but
# must not get worse.
set limit_checks [list max slow $setup_guard max fast $setup_guard min slow $hold_guard min fast $hold_guard]
proc meets_limits {} {
    foreach {min_max corner limit} $::limit_checks {
        if {[worst_slack -$min_max -corner $corner] >= $limit} continue
        set start_ends [dict get $::start_ends $min_max$corner]
        dict for {pin slack} [ends_below $min_max $corner $limit] {
            if {![dict exists $start_ends $pin] || $slack < [dict get $start_ends $pin] - 1e-4} { return 0 }
        }
    }
    foreach check {max_slew max_capacitance max_fanout} {
        if {[sta::${check}_violation_count] > [dict get $::before $check]} { return 0 }
    }
    return 1
}

# Apply changes as one journal, keep them if the limits hold, and else
# take them back and try each half
# A cell that is gone is skipped, because remove_buffers without an
# instance strips every buffer of the design, the clock tree too.
proc try_changes {changes} {
    if {![llength $changes]} { return {} }
    odb::dbDatabase_beginEco $::block
    foreach change $changes {
        lassign $change kind name target
        set db_inst [$::block findInst $name]
        if {$db_inst eq "NULL"} continue
        set inst [sta::db_to_sta_inst $db_inst]
        if {$kind eq "size"} {
            replace_cell $inst $target
        } else {
            remove_buffers $inst
        }
    }
    if {[meets_limits]} {
        odb::dbDatabase_endEco $::block
        return $changes
    }
    odb::dbDatabase_undoEco $::block
    if {[llength $changes] == 1} { return {} }
    set half [expr {[llength $changes] / 2}]
    return [concat [try_changes [lrange $changes 0 $half-1]] [try_changes [lrange $changes $half end]]]
}

# Try changes in batches of falling slack, most slack first
proc try_in_batches {changes} {
    set kept {}
    set ranked [lsort -real -decreasing -index 3 $changes]
    for {set first 0} {$first < [llength $ranked]} {incr first $::batch_size} {
        lappend kept {*}[try_changes [lrange $ranked $first [expr {$first + $::batch_size - 1}]]]
    }
    return $kept
}

# Extract both corners and record the start
# A placement estimate comes first, since the nets that an edit changes are
# estimated again from the last estimate's source, and without one they keep
# a stale part of the extraction.
estimate_corner slow placement
extract_corners
set before [figures]
set start_ends [dict create]
foreach {min_max corner limit} $limit_checks {
    dict set start_ends $min_max$corner [ends_below $min_max $corner $limit]
}
note "before the recovery"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_power -corner slow

# Protected cells
# Hold buffers are known by the hold repair's names (hold*), by the delay
# cells that it sizes port buffers to, and by driving an SRAM input, where
# the hold repair pads what the early macro clock leaves. Clock cells are
# those on a clock net, scan cells the registers, the scan enable and test
# mode buffer trees and their gates.
set protected [dict create]
proc protect {inst reason} {
    if {![dict exists $::protected [$inst getName]]} { dict set ::protected [$inst getName] $reason }
}
proc protect_tree {net} {
    foreach load [signal_loads $net] {
        set inst [$load getInst]
        protect $inst scan
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { protect_tree [[output_of $inst] getNet] }
    }
}
foreach port {scan_en test_mode} {
    protect_tree [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} continue
    if {[regexp {^hold\d+$} $name]} { protect $inst "hold buffer"; continue }
    if {[string match sg13g2_dlygate* $master_name]} { protect $inst "hold delay cell"; continue }
    if {[regexp {^sg13g2_(tiehi|tielo)$} $master_name]} { protect $inst tie; continue }
    if {$master_name eq "sg13g2_antennanp"} { protect $inst antenna; continue }
    if {[string match spare_* $name]} { protect $inst spare; continue }
    if {[$master isSequential] || [string match scan* $name]} { protect $inst scan; continue }
    if {[regexp {^sg13g2_(slgcp|lgcp)_} $master_name]} { protect $inst clock; continue }
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} { protect $inst fixed; continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { protect $inst clock; break }
        if {![$iterm isOutputSignal]} continue
        foreach load [signal_loads $net] {
            if {[[[$load getInst] getMaster] getName] eq $sram_master} { protect $inst "SRAM input driver"; break }
        }
    }
}
set protected_counts [dict create]
dict for {name reason} $protected { dict incr protected_counts $reason }
note "protected cells: $protected_counts"

# Candidates
# A buffer may go when the repairs or synthesis put it in: repair_design's
# slew, load, fanout, wire and split buffers, repair_timing's rebuffers and
# the synthesis buffers (_NNN_). Port buffers and inverters stay, and so do
# buffers whose removal would break the fanout limit or leave a long net.
# Every other logic cell with a smaller size of its kind may take it.
set removable {^(rebuffer|split|max_cap|max_length|wire|fanout|load_slew)\d+$|^_\d+_$}
set removals {}
set resizes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $protected $name] || [[$inst getMaster] isBlock]} continue
    set master_name [[$inst getMaster] getName]
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set slack [pin_slack $output max]
    if {[regexp {^sg13g2_buf_} $master_name] && [regexp $removable $name]} {
        set in_net [[input_of $inst] getNet]
        set out_net [$output getNet]
        set fanout [expr {[llength [signal_loads $in_net]] - 1 + [llength [signal_loads $out_net]]}]
        set box [$in_net getTermBBox]
        $box merge [$out_net getTermBBox]
        set span [microns [expr {[$box getDX] + [$box getDY]}]]
        if {[llength [$in_net getBTerms]] == 0 && [llength [$out_net getBTerms]] == 0 && $fanout <= $fanout_limit &&
            $span <= $long_net} {
            lappend removals [list remove $name "" $slack]
            continue
        }
    }
    set target [smaller_master $master_name]
    if {$target ne ""} { lappend resizes [list size $name $target $slack] }
}
note "candidates: [llength $removals] buffers to remove, [llength $resizes] cells to downsize"

# Scan-data ends near the fast hold limit
# Downsizing or unbuffering the loads of the register that launches such an
# end speeds its scan path, so these loads are tried first and one by one.
set watched_ends [dict create]
set watched_cells [dict create]
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max [expr {$hold_guard + $scan_watch_window}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set end [$path_end pin]
    if {![string match */SCD [get_full_name $end]]} continue
    dict set watched_ends $end [expr {[$path_end slack] * 1e9}]
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$pin is_driver]} continue
        foreach load [signal_loads [$iterm getNet]] { dict set watched_cells [[$load getInst] getName] 1 }
        if {[[[$iterm getInst] getMaster] isSequential]} break
    }
}
set watched {}
foreach list_name {removals resizes} {
    set rest {}
    foreach change [set $list_name] {
        if {[dict exists $watched_cells [lindex $change 1]]} { lappend watched $change } else { lappend rest $change }
    }
    set $list_name $rest
}
note [format "watching %d scan-data ends under %.2f ns at the fast corner, %d changes near them" \
    [dict size $watched_ends] [expr {$hold_guard + $scan_watch_window}] [llength $watched]]

# Open the incremental route before any edit, so that it follows them
global_route -start_incremental

# Try the changes near the watched ends one at a time
set original_masters [dict create]
foreach inst [$block getInsts] { dict set original_masters [$inst getName] [[$inst getMaster] getName] }
set kept {}
foreach change $watched {
    lappend kept {*}[try_changes [list $change]]
}
note "near the watched ends: kept [llength $kept] of [llength $watched] changes"

# Remove buffers
set removed [try_in_batches $removals]
note "removed [llength $removed] of [llength $removals] buffers"

# Downsize, one size a round, while a round keeps some
for {set round 1} {$round <= 4 && [llength $resizes]} {incr round} {
    set sized [try_in_batches $resizes]
    note "downsizing round $round: kept [llength $sized] of [llength $resizes]"
    set resizes {}
    foreach change $sized {
        lassign $change kind name target
        set next [smaller_master $target]
        if {$next ne ""} { lappend resizes [list size $name $next [pin_slack [output_of [$block findInst $name]] max]] }
    }
}

# Legalize, route and extract the cells that differ from a list of masters
# Unchanged cells are held in place, and the nets of changed or new cells
# lose their wires, because a cell of another size has its pins elsewhere.
proc route_changes {masters} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose

    # Clear the wires of their nets
    set cleared 0
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    note "rerouting the nets of [llength $moved] changed or new cells ($cleared wires cleared)"

    # Route them
    global_route -end_incremental
    detailed_route -output_drc $::flow_dir/recover.drc.rpt -bottom_routing_layer $::min_signal_layer \
        -top_routing_layer $::max_signal_layer -verbose 1 {*}$::detail_route_options

    # Check that every signal net has its wire again
    # A buffer removal that was taken back leaves its input net without a
    # wire, and the route above takes it along with the changes.
    set unwired [lmap net [$::block getNets] {
        expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}
    }]
    if {[llength $unwired]} { error "[llength $unwired] nets have no wire after routing, among them [lrange $unwired 0 4]" }

    # Mend antennas that the new wires left, and route the diodes
    if {[check_antennas]} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
        detailed_route -output_drc $::flow_dir/recover.drc.rpt -bottom_routing_layer $::min_signal_layer \
            -top_routing_layer $::max_signal_layer -verbose 1 {*}$::detail_route_options
        check_antennas
    }

    extract_corners
}

# Hold the protected cells in place through the repairs
# The repairs may size or remove cells, and none of these may change. Cells
# that the flow already marked keep their mark afterwards.
set marked {}
dict for {name reason} $protected {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked $inst
    }
}

# Keep loads and slews a tenth under their limits
# The sign-off's own extraction read a net that the flow's left under its
# limit at 303.9 fF, over the 300 fF of its driver, so every net keeps a margin.
set cells_before_hold [llength [$block getInsts]]
repair_design -cap_margin 10 -slew_margin 10

# Repair hold again, then route and extract
repair_timing -hold -hold_margin $hold_guard {*}$hold_repair_options
set hold_added [expr {[llength [$block getInsts]] - $cells_before_hold}]
route_changes $original_masters
set routed [figures]

# Repair what the routed wires break
# Changed nets were timed on estimates until now. Where the extraction
# breaks a limit that the estimates met, the flow's repairs mend it on the
# extracted wires, setup to the guard band, and the changes are routed again,
# for up to three rounds, since a routed repair can leave a few loads over.
set routed_ok [meets_limits]
note [format "limits on the routed wires: %s (setup slow %.3f ns, hold slow %.3f and fast %.3f ns, %d slew, %d load, %d fanout violations)" \
    [expr {$routed_ok ? "met" : "broken"}] [dict get $routed setup_slow] [dict get $routed hold_slow] [dict get $routed hold_fast] \
    [dict get $routed max_slew] [dict get $routed max_capacitance] [dict get $routed max_fanout]]
set repair_added 0
for {set round 1} {!$routed_ok && $round <= 3} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    set cells_before_repair [llength [$block getInsts]]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_guard -skip_cell_moves
    repair_timing -hold -hold_margin $hold_guard {*}$hold_repair_options
    set repair_added [expr {[llength [$block getInsts]] - $cells_before_repair}]
    route_changes $masters
    set routed_ok [meets_limits]
    note "limits after repair round $round: [expr {$routed_ok ? "met" : "broken"}]"
}
foreach inst $marked { $inst setDoNotTouch 0 }
set after [figures]

# Resized cells by master pair, removed buffers by origin
set pairs [dict create]
set origins [dict create]
dict for {name was} $original_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        regsub {\d+$} $name "" origin
        if {[regexp {^_\d+_$} $name]} { set origin synthesis }
        dict incr origins "$origin $was"
    } elseif {[[$inst getMaster] getName] ne $was} {
        dict incr pairs "$was -> [[$inst getMaster] getName]"
    }
}
note "cells resized, by master at the start and at the end"
foreach pair [lsort [dict keys $pairs]] { note [format "  %-40s %6d" $pair [dict get $pairs $pair]] }
note "buffers removed by origin"
foreach origin [lsort [dict keys $origins]] { note [format "  %-40s %6d" $origin [dict get $origins $origin]] }
set hold_cells [dict keys [dict filter $protected script {name reason} { regexp {hold|SRAM} $reason }]]
set hold_left [llength [lmap name $hold_cells { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]]
note "hold cells kept: $hold_left of [llength $hold_cells] ([dict filter $protected_counts key {*hold*} {SRAM*}])"
note "cells added by the hold repair: $hold_added, by the repair on routed wires: $repair_added"

# Watched scan-data ends at the fast corner, the ten closest
set lost 0
set worst_loss 0.0
set rows {}
dict for {end slack} $watched_ends {
    set now [expr {[[lindex [find_timing_paths -to $end -path_delay min -corner fast] 0] slack] * 1e9}]
    if {$now < $slack} {
        incr lost
        set worst_loss [expr {max($worst_loss, $slack - $now)}]
    }
    lappend rows [list [get_full_name $end] $slack $now]
}
note [format "watched scan-data ends: %d of %d lost fast hold slack, at most %.3f ns; the ten closest (ns)" \
    $lost [dict size $watched_ends] $worst_loss]
foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
    note [format "  %-60s %7.3f %7.3f" {*}$row]
}

note [format "%-30s %10s %10s %10s" figure before routed after]
foreach {key label} {setup_slow "setup WNS slow (ns)" hold_slow "hold WNS slow (ns)" setup_fast "setup WNS fast (ns)"
                     hold_fast "hold WNS fast (ns)" cells "cells" power "power slow, vectorless (mW)"
                     max_slew "slew violations" max_capacitance "load violations" max_fanout "fanout violations"} {
    set format [expr {$key in {cells max_slew max_capacitance max_fanout} ? "%-30s %10d %10d %10d" : "%-30s %10.3f %10.3f %10.3f"}]
    note [format $format $label [dict get $before $key] [dict get $routed $key] [dict get $after $key]]
}
note [format "power saved: %.2f mW (%.1f%%)" [expr {[dict get $before power] - [dict get $after power]}] \
    [expr {100.0 * ([dict get $before power] - [dict get $after power]) / [dict get $before power]}]]

# Stop short of the stage's database where a limit broke or a hold cell went
if {!$routed_ok} { note "FAIL: the routed design breaks a limit that the start met" }
if {$hold_left != [llength $hold_cells]} { note "FAIL: [expr {[llength $hold_cells] - $hold_left}] hold cells are gone" }
close $report_file
if {!$routed_ok || $hold_left != [llength $hold_cells]} { error "the recovery failed, see $flow_dir/recover.rpt" }

write_stage 9_detail_route
