# TopVia1 supply vias of release 1.3, and the clock trunk at its rule round them

source flow/setup.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FOOTPRINT_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the TopVia1 supply vias of the routed release 1.3
# The ECO stage takes rail via stacks out where the clock trunk runs beside
# them, so the stacks under the TopMetal1 straps follow each release's own
# trunk. The straps and their vias are the chip's slot and must match
# release 1.3, so each via to TopMetal1 is put where release 1.3 has one and
# taken out where it has none.
set reference $::env(FOOTPRINT_DEF)
set file [open $reference]
set wanted [dict create]
set net ""
set in_special 0
while {[gets $file line] >= 0} {
    if {[string match "SPECIALNETS *" $line]} { set in_special 1; continue }
    if {[string match "END SPECIALNETS*" $line]} break
    if {!$in_special} continue
    regexp {^\s*- (\S+) } $line -> net
    foreach {match x y via} [regexp -all -inline {\( (\d+) (\d+) \) (\S+)} $line] {
        set block_via [$block findVia $via]
        if {$block_via eq "NULL" || [[$block_via getTopLayer] getName] ne "TopMetal1"} continue
        dict set wanted [list $net $x $y] $via
    }
}
close $file
if {![dict size $wanted]} { error "$reference has no supply vias to TopMetal1" }
puts "read [dict size $wanted] supply vias to TopMetal1 from $reference"

# Take out the vias that release 1.3 does not have
set found [dict create]
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} continue
            lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
            set key [list $net_name $x $y]
            if {[dict exists $wanted $key]} {
                dict set found $key 1
                continue
            }
            puts [format "took out the %s via %s at (%.2f %.2f)" $net_name [$via getName] [microns $x] [microns $y]]
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}

# Hold a box clear on a layer while nets are routed again
# The router writes a trunk wire at the default width wherever it cannot
# keep the rule's spacing, and does not detour for it. A routing blockage
# over a box, grown by the layer's spacing, makes it keep the rule's spacing
# there. The blockages go once the nets are routed.
set held {}
proc hold_clear {layer xmin ymin xmax ymax} {
    set grow [$layer getSpacing]
    lappend ::held [odb::dbObstruction_create $::block $layer [expr {$xmin - $grow}] [expr {$ymin - $grow}] \
        [expr {$xmax + $grow}] [expr {$ymax + $grow}]]
}

# Put back the vias of release 1.3 that this layout lacks
# Each stood on a rail stack that the ECO stage took off this release's
# clock trunk, so only the via from Metal5 to TopMetal1 goes back, and the
# nets whose wires its Metal5 pad touches are routed again round it, with
# the pad held clear.
set keep_clear [dbu 0.5]
set rerouted {}
set added 0
dict for {key via_name} $wanted {
    if {[dict exists $found $key]} continue
    lassign $key net_name x y
    set via [$block findVia $via_name]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set box [odb::dbSBox_create $swire $via $x $y STRIPE]
    foreach via_box [$via getBoxes] {
        if {[[$via_box getTechLayer] getName] ne "Metal5"} continue
        hold_clear [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
    }
    set xmin [expr {[$box xMin] - $keep_clear}]
    set ymin [expr {[$box yMin] - $keep_clear}]
    set xmax [expr {[$box xMax] + $keep_clear}]
    set ymax [expr {[$box yMax] + $keep_clear}]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal5"} continue
            if {[$shape xMax] >= $xmin && [$shape xMin] <= $xmax && [$shape yMax] >= $ymin && [$shape yMin] <= $ymax} {
                lappend rerouted $net
                break
            }
        }
    }
    puts [format "put back the %s via %s at (%.2f %.2f)" $net_name $via_name [microns $x] [microns $y]]
    incr added
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
    puts "routing [$net getName] again round the vias"
    odb::dbWire_destroy [$net getWire]
}
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
proc route_again {} {
    detailed_route -output_drc $::flow_dir/supply_vias.drc.rpt -bottom_routing_layer $::min_signal_layer \
        -top_routing_layer $::max_signal_layer -verbose 1 {*}$::detail_route_options
}
if {[llength $rerouted]} { route_again }
puts "supply vias to TopMetal1: $removed taken out, $added put back, [llength $rerouted] nets routed again"

# Trunk pieces under the rule's width away from the pins: {net layer xmin ymin xmax ymax}
# Within five microns of a pin the wire may narrow to reach it, as the
# trunk check allows.
set trunk_layers {Metal3 Metal4 Metal5}
proc narrow_trunk_pieces {} {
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
            set layer [$shape getTechLayer]
            if {[$layer getName] ni $::trunk_layers || min([$shape getDX], [$shape getDY]) >= 2 * [$layer getWidth]} continue
            set near_pin 0
            foreach pin $pins {
                if {[$shape xMin] >= [$pin xMin] - $pin_reach && [$shape xMax] <= [$pin xMax] + $pin_reach &&
                    [$shape yMin] >= [$pin yMin] - $pin_reach && [$shape yMax] <= [$pin yMax] + $pin_reach} {
                    set near_pin 1
                    break
                }
            }
            if {!$near_pin} { lappend found [list $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        }
    }
    return $found
}

# Supply metal on the trunk layers: {layer xmin ymin xmax ymax}
set supply_metal {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] in $trunk_layers} {
                    lappend supply_metal [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach via_box [$via getBoxes] {
                if {[[$via_box getTechLayer] getName] ni $trunk_layers} continue
                lappend supply_metal [list [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
        }
    }
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]

# Route the trunk nets with narrow pieces again, for up to four rounds
# Each round holds clear, on top of what earlier rounds held: the spot of
# each narrow piece, the part of any supply metal within a micron of it,
# and the whole edge of a macro within four spacings of it on Metal3 and
# Metal4, where a drop from the trunk above the macro had no room for the
# rule's spacing to the macro's outline.
set reach [dbu 1.0]
set held_parts [dict create]
proc hold_once {key layer xmin ymin xmax ymax} {
    if {[dict exists $::held_parts $key]} return
    dict set ::held_parts $key 1
    hold_clear $layer $xmin $ymin $xmax $ymax
}
for {set round 1} {$round <= 4} {incr round} {
    set narrow [narrow_trunk_pieces]
    puts "trunk round $round: [llength $narrow] narrow pieces"
    if {![llength $narrow]} break
    set nets {}
    foreach piece $narrow {
        lassign $piece net layer xmin ymin xmax ymax
        puts [format "  %s %s (%.2f %.2f) (%.2f %.2f)" [$net getName] [$layer getName] \
            [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax]]
        lappend nets $net
        hold_once [list spot $piece] $layer $xmin $ymin $xmax $ymax
        set rxmin [expr {$xmin - $reach}]
        set rymin [expr {$ymin - $reach}]
        set rxmax [expr {$xmax + $reach}]
        set rymax [expr {$ymax + $reach}]
        foreach shape $supply_metal {
            lassign $shape shape_layer sxmin symin sxmax symax
            if {$sxmax < $rxmin || $sxmin > $rxmax || $symax < $rymin || $symin > $rymax} continue
            set part [list [expr {max($sxmin, $rxmin)}] [expr {max($symin, $rymin)}] [expr {min($sxmax, $rxmax)}] [expr {min($symax, $rymax)}]]
            hold_once [list supply [$shape_layer getName] {*}$part] $shape_layer {*}$part
        }
        set gap [expr {4 * [$layer getSpacing]}]
        foreach macro $macros {
            lassign [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]] mxmin mymin mxmax mymax
            if {$xmax < $mxmin - $gap || $xmin > $mxmax + $gap || $ymax < $mymin - $gap || $ymin > $mymax + $gap} continue
            foreach name {Metal3 Metal4} {
                set edge_layer [$tech findLayer $name]
                if {$ymin > $mymax} {
                    set edge [list $mxmin $mymax $mxmax $mymax]
                } elseif {$ymax < $mymin} {
                    set edge [list $mxmin $mymin $mxmax $mymin]
                } elseif {$xmin > $mxmax} {
                    set edge [list $mxmax $mymin $mxmax $mymax]
                } else {
                    set edge [list $mxmin $mymin $mxmin $mymax]
                }
                hold_once [list macro $name {*}$edge] $edge_layer {*}$edge
            }
        }
    }
    puts "  [dict size $held_parts] places held clear"
    foreach net [lsort -unique $nets] { odb::dbWire_destroy [$net getWire] }
    route_again
}
set narrow [narrow_trunk_pieces]
puts "trunk pieces at the default width away from pins: [llength $narrow]"

# Take the blockages out and count what the router finds without them
foreach obstruction $held { odb::dbObstruction_destroy $obstruction }
puts "took out [llength $held] routing blockages"
set report $flow_dir/supply_vias.drc.rpt
set violations [route_violations $report]
puts "router violations without the blockages: $violations"
if {$violations} { error "$violations router violations, listed in $report" }
if {[wiring_faults]} { error "the routing has wiring faults" }
if {[llength $narrow]} { puts "trunk pieces left at the default width: [llength $narrow], for the trunk check to judge" }

write_stage 10_eco
