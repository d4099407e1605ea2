# Signal wire inside the double spacing of a clock trunk net, from a routed database

read_db $::env(TRUNK_SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set net_name clk_trunk
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    puts "$net_name is not a routed net with a rule"
    exit 1
}
set rule [$net getNonDefaultRule]

# Collect the long wire pieces of the trunk net on Metal3 to Metal5
set trunk_pieces {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
$shapes begin [$net getWire]
while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal3 Metal4 Metal5}} continue
    if {[$shape getLength] < 20 * $dbu} continue
    lappend trunk_pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
puts "$net_name has [llength $trunk_pieces] wire pieces of 20 um or more on Metal3 to Metal5"

# Find the signal wire that runs nearest beside one of them, outside the rule spacing
# The wire must run along the piece for 2 um or more, so that a piece of its
# net fits between the two.
set best ""
foreach other [$block getNets] {
    if {[$other getSigType] ne "SIGNAL" || [$other getNonDefaultRule] ne "NULL" || [$other getWire] eq "NULL"} continue
    $shapes begin [$other getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer_name [[$shape getTechLayer] getName]
        foreach piece $trunk_pieces {
            lassign $piece piece_layer xmin ymin xmax ymax
            if {$layer_name ne $piece_layer} continue
            set spacing [[$rule getLayerRule [$tech findLayer $layer_name]] getSpacing]
            if {$xmax - $xmin > $ymax - $ymin} {
                set overlap [expr {min($xmax, [$shape xMax]) - max($xmin, [$shape xMin])}]
                set gap [expr {max([$shape yMin] - $ymax, $ymin - [$shape yMax])}]
                set side [expr {[$shape yMin] > $ymax ? 1 : -1}]
                set middle [expr {(max($xmin, [$shape xMin]) + min($xmax, [$shape xMax])) / 2}]
            } else {
                set overlap [expr {min($ymax, [$shape yMax]) - max($ymin, [$shape yMin])}]
                set gap [expr {max([$shape xMin] - $xmax, $xmin - [$shape xMax])}]
                set side [expr {[$shape xMin] > $xmax ? 1 : -1}]
                set middle [expr {(max($ymin, [$shape yMin]) + min($ymax, [$shape yMax])) / 2}]
            }
            if {$overlap < 2 * $dbu || $gap < $spacing || $gap > 3 * $dbu} continue
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $other $piece $side $middle $spacing]
            }
        }
    }
}
if {$best eq ""} {
    puts "no signal wire runs within 3 um beside a long piece of $net_name"
    exit 1
}
lassign $best gap other piece side middle spacing
lassign $piece layer_name xmin ymin xmax ymax
set layer [$tech findLayer $layer_name]
puts [format "%s runs %.3f um beside %s on %s" [$other getName] [expr {double($gap) / $dbu}] $net_name $layer_name]

# Add a 2 um piece of that net at 0.3 um from the trunk piece
# The path has the layer's default width and extends by half of it at each
# end, so its edge is placed by its centre line.
set clearance [expr {3 * $dbu / 10}]
set offset [expr {$clearance + [$layer getWidth] / 2}]
set half [expr {$dbu - [$layer getWidth] / 2}]
if {$xmax - $xmin > $ymax - $ymin} {
    set y [expr {$side > 0 ? $ymax + $offset : $ymin - $offset}]
    set points [list [expr {$middle - $half}] $y [expr {$middle + $half}] $y]
} else {
    set x [expr {$side > 0 ? $xmax + $offset : $xmin - $offset}]
    set points [list $x [expr {$middle - $half}] $x [expr {$middle + $half}]]
}
lassign $points x1 y1 x2 y2
set encoder [odb::dbWireEncoder]
$encoder append [$other getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y2
$encoder end
puts [format "added a piece of %s on %s at %.3f um beside %s, inside its rule spacing of %.3f um, from (%.2f %.2f) to (%.2f %.2f)" \
    [$other getName] $layer_name [expr {double($clearance) / $dbu}] $net_name [expr {double($spacing) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

write_db $::env(TRUNK_BAD_DB)
puts "wrote $::env(TRUNK_BAD_DB)"
