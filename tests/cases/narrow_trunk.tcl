# Clock trunk net with a piece of wire at the default width, from a routed database

read_db $::env(TRUNK_SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name clk_trunk
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    puts "$net_name is not a routed net with a rule"
    exit 1
}

# Longest wire of the net on Metal3 to Metal5
set longest ""
set length 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
$shapes begin [$net getWire]
while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal3 Metal4 Metal5}} continue
    if {[$shape getLength] > $length} {
        set length [$shape getLength]
        set layer [$shape getTechLayer]
        set longest [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}
if {$longest eq ""} {
    puts "$net_name has no wire on Metal3 to Metal5"
    exit 1
}

# Add a spur of 3 um at the default width from the middle of that wire
lassign $longest xmin ymin xmax ymax
set x [expr {($xmin + $xmax) / 2}]
set y [expr {($ymin + $ymax) / 2}]
set spur [expr {3 * [$tech getDbUnitsPerMicron]}]
lassign [expr {$xmax - $xmin > $ymax - $ymin ? [list $x [expr {$y + $spur}]] : [list [expr {$x + $spur}] $y]}] x2 y2
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x2 $y2
$encoder end
puts [format "added a default-width piece to %s on %s from (%.2f %.2f) to (%.2f %.2f)" $net_name [$layer getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]

write_db $::env(TRUNK_BAD_DB)
puts "wrote $::env(TRUNK_BAD_DB)"
