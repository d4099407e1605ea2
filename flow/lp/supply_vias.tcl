# TopVia1 supply vias of release 1.3

source flow/setup.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FOOTPRINT_START)
set block [ord::get_db_block]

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

# Put back the vias of release 1.3 that this layout lacks
# Each stood on a rail stack that the ECO stage took off this release's
# clock trunk, so only the via from Metal5 to TopMetal1 goes back, and the
# nets whose wires its Metal5 pad touches are routed again round it.
set keep_clear [dbu 0.5]
set rerouted {}
set added 0
dict for {key via_name} $wanted {
    if {[dict exists $found $key]} continue
    lassign $key net_name x y
    set via [$block findVia $via_name]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set box [odb::dbSBox_create $swire $via $x $y STRIPE]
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
if {[llength $rerouted]} {
    source flow/corners.tcl
    source $::env(LAYOUT_HOOKS)
    detailed_route -output_drc $flow_dir/supply_vias.drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options
}
puts "supply vias to TopMetal1: $removed taken out, $added put back, [llength $rerouted] nets routed again"

write_stage 10_eco
