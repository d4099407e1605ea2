# Timing and limit ECO on the routed design

source flow/setup.tcl
source flow/corners.tcl
read_stage_corners 9_detail_route 1
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# Extract both corners as sign-off does
extract_corners
puts "before the ECO"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout

# Repair the last misses on extracted wires
# Nets that the repair changes are estimated until the next extraction, so
# the margins stay small, and registers keep their place by the tree.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -skip_cell_moves
repair_timing -hold -hold_margin 0.02 {*}$hold_repair_options
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "the ECO added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Route the changed nets
detailed_route -output_drc $flow_dir/10_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options

# Clear rail via stacks off the clock trunk
# Where a trunk wire meets a rail via stack, the router keeps the trunk's
# double spacing by a jog at the default width. Each stack within a micron of
# such a jog is taken out and the net routed again, for up to four rounds,
# since a new route can meet other stacks. A stack stays when its neighbour
# on the same rail is already out, so that no rail goes more than 40 um
# between feeds.
proc narrow_trunk_wires {} {
    set pin_reach [dbu 5.0]
    set found {}
    foreach net [$::block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} continue
        set pins [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [$shapes isPatch]} continue
            set layer_rule [$rule getLayerRule [$shape getTechLayer]]
            if {$layer_rule eq "NULL"} continue
            if {min([$shape getDX], [$shape getDY]) >= [$layer_rule getWidth]} continue
            set near_pin 0
            foreach pin $pins {
                if {[$shape xMin] >= [$pin xMin] - $pin_reach && [$shape xMax] <= [$pin xMax] + $pin_reach &&
                    [$shape yMin] >= [$pin yMin] - $pin_reach && [$shape yMax] <= [$pin yMax] + $pin_reach} {
                    set near_pin 1
                    break
                }
            }
            if {!$near_pin} { lappend found [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        }
    }
    return $found
}

# Supply vias grouped by their centre, keeping the groups that reach a rail
proc rail_stacks {} {
    set stacks [dict create]
    set on_rail [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$::block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set centre [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                dict lappend stacks $centre $box
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} { dict set on_rail $centre 1 }
            }
        }
    }
    return [dict filter $stacks script {centre boxes} { dict exists $on_rail $centre }]
}

set stack_reach [dbu 1.0]
set strap_pitch [dbu 20.0]
set removed [dict create]
set stacks_removed 0
for {set round 1} {$round <= 4} {incr round} {
    set narrow [narrow_trunk_wires]
    puts "trunk round $round: [llength $narrow] narrow wires"
    if {![llength $narrow]} break
    set stacks [rail_stacks]
    set nets {}
    foreach item $narrow {
        lassign $item net xmin ymin xmax ymax
        lappend nets $net
        dict for {centre boxes} $stacks {
            set near 0
            foreach box $boxes {
                if {[$box xMax] >= $xmin - $stack_reach && [$box xMin] <= $xmax + $stack_reach &&
                    [$box yMax] >= $ymin - $stack_reach && [$box yMin] <= $ymax + $stack_reach} {
                    set near 1
                    break
                }
            }
            if {!$near} continue
            lassign $centre net_name x y
            set rail [list $net_name $y]
            set out [expr {[dict exists $removed $rail] ? [dict get $removed $rail] : {}}]
            if {[expr {$x - $strap_pitch}] in $out || [expr {$x + $strap_pitch}] in $out} {
                puts [format "  %s: kept the %s rail stack at (%.2f %.2f), whose neighbour is out" [$net getName] \
                    $net_name [microns $x] [microns $y]]
                continue
            }
            dict lappend removed $rail $x
            puts [format "  %s: took out the %s rail stack at (%.2f %.2f)" [$net getName] $net_name \
                [microns $x] [microns $y]]
            foreach box $boxes { odb::dbSBox_destroy $box }
            dict unset stacks $centre
            incr stacks_removed
        }
    }
    foreach net [lsort -unique $nets] { odb::dbWire_destroy [$net getWire] }
    detailed_route -output_drc $flow_dir/10_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options
}
puts "took $stacks_removed rail stacks off the clock trunk, [llength [narrow_trunk_wires]] narrow trunk wires left"

# Mend antennas that the new wires left
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $flow_dir/10_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options
    check_antennas
}

# Report on the new extraction
extract_corners
puts "after the ECO"
report_corners
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_stage 10_eco
