# Clock trunk rule check

source scripts/verdict.tcl
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# Read the routed database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "checking $::env(CHECK_DB)"

# Output pin of a tree cell
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Find the trunk nets of a clock, from its port through buffers, inverters and gates
# A net is part of the trunk when it drives a buffer or an inverter of the
# tree, so that it branches again; a net that reaches only register, gate or
# macro clock pins is a leaf.
proc trunk_nets {net} {
    set found {}
    set branching 0
    if {[$net getBTerms] ne ""} { set branching 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set branching 1
        } elseif {![regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
            continue
        }
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend found {*}[trunk_nets [$output getNet]]
        }
    }
    if {$branching} { lappend found $net }
    return $found
}

# Layers of the trunk and their own width and spacing
set trunk_layers {}
foreach name {Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "layer $name is not in the technology"; continue }
    lappend trunk_layers $layer
}

# Wire shapes of a net, as {layer xmin ymin xmax ymax}, without vias and patches
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} continue
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}

# Pin boxes of a net, grown by five microns for the access to each pin
proc pin_boxes {net} {
    set margin [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

# Check every trunk net of both clocks
set checked 0
foreach clock {clk ring_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} { fail "port $clock is missing"; continue }
    set nets [lsort -unique [trunk_nets [$bterm getNet]]]
    puts "$clock: [llength $nets] trunk nets"
    if {[llength $nets] < 2} { fail "$clock has no clock tree above its leaves" }
    foreach net $nets {
        incr checked
        set name [$net getName]

        # Rule of double width and double spacing
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            fail "$name has no non-default rule"
        } else {
            foreach layer $trunk_layers {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} {
                    fail "$name: rule [$rule getName] sets nothing on [$layer getName]"
                    continue
                }
                if {[$layer_rule getWidth] < 2 * [$layer getWidth]} {
                    fail [format "%s: rule %s is %.3f um wide on %s, under twice %.3f" $name [$rule getName] \
                        [microns [$layer_rule getWidth]] [$layer getName] [microns [$layer getWidth]]]
                }
                if {[$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                    fail [format "%s: rule %s spaces %.3f um on %s, under twice %.3f" $name [$rule getName] \
                        [microns [$layer_rule getSpacing]] [$layer getName] [microns [$layer getSpacing]]]
                }
            }
        }

        # Routed wires on Metal3 and above at the rule's width
        # Within five microns of a pin the router may narrow the wire and drop
        # to Metal1 or Metal2 to reach it. The pins are on Metal1, and a jog on
        # Metal2 to the nearest Metal3 track that keeps the double spacing ran
        # up to 4.8 um.
        set shapes [wire_shapes $net]
        if {![llength $shapes]} { fail "$name is not routed"; continue }
        set pins [pin_boxes $net]
        set narrow 0
        set low 0
        foreach shape $shapes {
            lassign $shape layer_name xmin ymin xmax ymax
            set at_pin 0
            foreach box $pins {
                lassign $box pxmin pymin pxmax pymax
                if {$xmin >= $pxmin && $ymin >= $pymin && $xmax <= $pxmax && $ymax <= $pymax} { set at_pin 1; break }
            }
            if {$at_pin} continue
            if {$layer_name ni {Metal3 Metal4 Metal5}} {
                incr low
            } elseif {min($xmax - $xmin, $ymax - $ymin) < 2 * [[$tech findLayer $layer_name] getWidth]} {
                incr narrow
                puts [format "  narrow %s %s (%.2f %.2f) (%.2f %.2f)" $name $layer_name \
                    [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax]]
            }
        }
        if {$narrow} { fail "$name has $narrow wire shapes under double width on Metal3 to Metal5" }
        if {$low} { fail "$name has $low wire shapes on Metal1 or Metal2 away from its pins" }
    }
}
puts "trunk nets checked: $checked"

report_verdict "clock trunk"
