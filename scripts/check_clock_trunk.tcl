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
# tree, so that it branches again, or the clock pin of a gate whose own output
# is part of the trunk. A net that reaches only register, gate or macro clock
# pins is a leaf. Each net into a branching gate is kept with its gates.
set gate_inputs [dict create]
proc trunk_nets {net} {
    set found {}
    set branching 0
    if {[$net getBTerms] ne ""} { set branching 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gate [regexp {^sg13g2_(slgcp|lgcp)_} $master]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set branching 1
        } elseif {!$gate || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set output [output_of $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set below [trunk_nets [$output getNet]]
        lappend found {*}$below
        if {$gate && [$output getNet] in $below} {
            set branching 1
            dict lappend ::gate_inputs [$net getName] [$inst getName]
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

# Routed length of a net in microns
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [microns [$wire getLength]]
}

# Check every trunk net of both clocks
# Faults of a net into a branching gate are kept apart as misses, so that
# the open item of a release can cover them.
set checked 0
set misses {}
set pieces {}
foreach clock {clk ring_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} { fail "port $clock is missing"; continue }
    set nets [lsort -unique [trunk_nets [$bterm getNet]]]
    set into_gates [llength [lmap net $nets { expr {[dict exists $gate_inputs [$net getName]] ? $net : [continue]} }]]
    puts "$clock: [llength $nets] trunk nets, $into_gates of them into clock gates"
    if {[llength $nets] < 2} { fail "$clock has no clock tree above its leaves" }
    foreach net $nets {
        incr checked
        set name [$net getName]
        set gate_input [dict exists $gate_inputs $name]
        set faults {}

        # Rule of double width and double spacing
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            lappend faults "$name has no non-default rule"
        } else {
            foreach layer $trunk_layers {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} {
                    lappend faults "$name: rule [$rule getName] sets nothing on [$layer getName]"
                    continue
                }
                if {[$layer_rule getWidth] < 2 * [$layer getWidth]} {
                    lappend faults [format "%s: rule %s is %.3f um wide on %s, under twice %.3f" $name [$rule getName] \
                        [microns [$layer_rule getWidth]] [$layer getName] [microns [$layer getWidth]]]
                }
                if {[$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                    lappend faults [format "%s: rule %s spaces %.3f um on %s, under twice %.3f" $name [$rule getName] \
                        [microns [$layer_rule getSpacing]] [$layer getName] [microns [$layer getSpacing]]]
                }
            }
        }

        # Spacing that the net must keep on each trunk layer
        set spacing {}
        foreach layer $trunk_layers {
            if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                dict set spacing [$layer getName] [list [[$rule getLayerRule $layer] getSpacing] "rule [$rule getName]"]
            } else {
                dict set spacing [$layer getName] [list [expr {2 * [$layer getSpacing]}] "twice the minimum"]
            }
        }

        # Routed wires on Metal3 and above at the rule's width
        # Within five microns of a pin the router may narrow the wire and drop
        # to Metal1 or Metal2 to reach it. The pins are on Metal1, and a jog on
        # Metal2 to the nearest Metal3 track that keeps the double spacing ran
        # up to 4.8 um.
        set shapes [wire_shapes $net]
        if {![llength $shapes]} { lappend faults "$name is not routed" }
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
            if {$layer_name in {Metal3 Metal4 Metal5}} {
                lappend pieces [list [$net getId] $layer_name $xmin $ymin $xmax $ymax $name {*}[dict get $spacing $layer_name]]
            }
            if {$layer_name ni {Metal3 Metal4 Metal5}} {
                incr low
            } elseif {min($xmax - $xmin, $ymax - $ymin) < 2 * [[$tech findLayer $layer_name] getWidth]} {
                incr narrow
                if {$gate_input && $rule eq "NULL"} continue
                puts [format "  narrow %s %s (%.2f %.2f) (%.2f %.2f)" $name $layer_name \
                    [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax]]
            }
        }
        if {$narrow} { lappend faults "$name has $narrow wire shapes under double width on Metal3 to Metal5" }
        if {$low} { lappend faults "$name has $low wire shapes on Metal1 or Metal2 away from its pins" }

        # Keep a gate input's faults as one miss
        if {!$gate_input} {
            foreach fault $faults { fail $fault }
        } elseif {[llength $faults]} {
            set length [routed_length $net]
            set gates [join [dict get $gate_inputs $name] ", "]
            set first [string map [list "$name has " "" "$name: " "" "$name is " ""] [lindex $faults 0]]
            lappend misses [list $name $gates $length $first]
            puts [format "  gate input %s into %s, %.1f um routed: %s" $name $gates $length $first]
        }
    }
}
puts "trunk nets checked: $checked"
set missed_length 0.0
foreach miss $misses { set missed_length [expr {$missed_length + [lindex $miss 2]}] }
puts [format "gate-input nets off the trunk rule: %d nets, %.1f um" [llength $misses] $missed_length]

# Clearance of each trunk piece to the shapes of other nets
# Every piece is filed in the 10 um bins that its box, grown by 2 um, touches.
# Each shape on Metal3 to Metal5 is then held only against the pieces filed
# in its own bins, so one pass over the layout suffices. A piece with nothing
# within 2 um keeps that distance as its clearance.
set started [clock milliseconds]
set dbu [$tech getDbUnitsPerMicron]
set bin_size [expr {10 * $dbu}]
set reach [expr {2 * $dbu}]
puts "measuring the clearance of [llength $pieces] trunk pieces on Metal3 to Metal5"
set index 0
foreach piece $pieces {
    lassign $piece owner layer_name xmin ymin xmax ymax
    for {set column [expr {($xmin - $reach) / $bin_size}]} {$column <= ($xmax + $reach) / $bin_size} {incr column} {
        for {set row [expr {($ymin - $reach) / $bin_size}]} {$row <= ($ymax + $reach) / $bin_size} {incr row} {
            lappend bins($layer_name,$column,$row) $index
        }
    }
    set nearest($index) [list $reach "nothing within 2 um"]
    incr index
}

# Hold one shape against the pieces of its bins
proc measure {layer_name xmin ymin xmax ymax owner label} {
    global bins pieces nearest bin_size
    for {set column [expr {$xmin / $bin_size}]} {$column <= $xmax / $bin_size} {incr column} {
        for {set row [expr {$ymin / $bin_size}]} {$row <= $ymax / $bin_size} {incr row} {
            if {![info exists bins($layer_name,$column,$row)]} continue
            foreach index $bins($layer_name,$column,$row) {
                lassign [lindex $pieces $index] piece_owner - pxmin pymin pxmax pymax
                if {$piece_owner == $owner} continue
                set distance [expr {hypot(max(0, $xmin - $pxmax, $pxmin - $xmax), max(0, $ymin - $pymax, $pymin - $ymax))}]
                if {$distance < [lindex $nearest($index) 0]} { set nearest($index) [list $distance $label] }
            }
        }
    }
}

# Boxes of a via on the trunk layers, relative to its origin
proc via_boxes {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {Metal3 Metal4 Metal5}} continue
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set bbox [$via getBBox]
        set via_cache($via) [list [$bbox xMin] [$bbox yMin] $boxes]
    }
    return $via_cache($via)
}
proc measure_via {via x y owner label} {
    lassign [via_boxes $via] - - boxes
    foreach box $boxes {
        lassign $box layer_name xmin ymin xmax ymax
        measure $layer_name [expr {$x + $xmin}] [expr {$y + $ymin}] [expr {$x + $xmax}] [expr {$y + $ymax}] $owner $label
    }
    return [llength $boxes]
}
foreach layer $trunk_layers { set trunk_layer($layer) [$layer getName] }

# Wires, vias and patches of every net
set read_shapes [dict create wires 0 vias 0 supply 0 cells 0 ports 0]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set owner [$net getId]
    set label [$net getName]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [via_boxes $via] via_xmin via_ymin
            dict incr read_shapes vias [measure_via $via [expr {[$shape xMin] - $via_xmin}] [expr {[$shape yMin] - $via_ymin}] $owner $label]
            continue
        }
        set layer [$shape getTechLayer]
        if {![info exists trunk_layer($layer)]} continue
        measure $trunk_layer($layer) [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner $label
        dict incr read_shapes wires
    }
}

# Supply stripes, rails and their via stacks
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set owner [$net getId]
    set label [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                dict incr read_shapes supply [measure_via $via $x $y $owner $label]
                continue
            }
            set layer [$box getTechLayer]
            if {![info exists trunk_layer($layer)]} continue
            measure $trunk_layer($layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner $label
            dict incr read_shapes supply
        }
    }
}

# Pin and obstruction shapes of the cells, macros included
# Only the masters with geometry on the trunk layers are looked at, which
# leaves the standard cells out, since their pins and obstructions are on
# Metal1 and Metal2.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {[info exists trunk_layer($layer)]} { lappend boxes [list [$mterm getName] $trunk_layer($layer) $box] }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {[info exists trunk_layer($layer)]} { lappend boxes [list "" $trunk_layer($layer) $box] }
        }
        if {[llength $boxes]} { set master_boxes([$master getName]) $boxes }
    }
}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists master_boxes($master_name)]} continue
    set transform [$inst getTransform]
    foreach entry $master_boxes($master_name) {
        lassign $entry pin layer_name box
        set owner -1
        set label "obstruction of [$inst getName]"
        if {$pin ne ""} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { set owner [$net getId] }
            set label "pin $pin of [$inst getName]"
        }
        set rect [$box getBox]
        $transform apply $rect
        measure $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner $label
        dict incr read_shapes cells
    }
}

# Port shapes
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set owner [expr {$net eq "NULL" ? -1 : [$net getId]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {![info exists trunk_layer($layer)]} continue
            measure $trunk_layer($layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner "port [$bterm getName]"
            dict incr read_shapes ports
        }
    }
}
puts [format "layout shapes on Metal3 to Metal5: %d wire shapes and %d via pads of routed nets, %d supply shapes, %d cell pin and obstruction shapes, %d port shapes" \
    [dict get $read_shapes wires] [dict get $read_shapes vias] [dict get $read_shapes supply] [dict get $read_shapes cells] [dict get $read_shapes ports]]
if {[llength [$block getObstructions]]} {
    puts "[llength [$block getObstructions]] routing obstructions of the block are not metal and are not measured"
}

# Clearance by net and by layer
proc clearance {distance} {
    if {$distance >= $::reach} { return "2 um or more" }
    return [format "%.3f um" [microns $distance]]
}
set index 0
set spacing_misses {}
foreach piece $pieces {
    lassign $piece - layer_name xmin ymin xmax ymax name required source
    lassign $nearest($index) distance other
    incr index
    incr net_pieces($name)
    if {![info exists net_nearest($name)] || $distance < [lindex $net_nearest($name) 0]} {
        set net_nearest($name) [list $distance $layer_name $other]
    }
    if {![info exists layer_nearest($layer_name)] || $distance < $layer_nearest($layer_name)} { set layer_nearest($layer_name) $distance }
    if {$distance >= $required} continue
    incr net_under($name)
    lappend spacing_misses [list $name $layer_name $required $distance $other]
    puts [format "  close %s %s (%.2f %.2f) (%.2f %.2f) %s from %s, %s %.3f um" $name $layer_name \
        [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax] [clearance $distance] $other $source [microns $required]]
}
foreach name [lsort [array names net_pieces]] {
    lassign $net_nearest($name) distance layer_name other
    set under [expr {[info exists net_under($name)] ? $net_under($name) : 0}]
    puts [format "  spaced %s: %d pieces, %d under the rule spacing, nearest %s on %s from %s" $name $net_pieces($name) $under \
        [clearance $distance] $layer_name $other]
}
set layer_text [lmap layer_name {Metal3 Metal4 Metal5} {
    expr {[info exists layer_nearest($layer_name)] ? "[clearance $layer_nearest($layer_name)] on $layer_name" : "no piece on $layer_name"}
}]
set missed_nets [lsort -unique [lmap miss $spacing_misses { lindex $miss 0 }]]
set missed_nearest $reach
foreach miss $spacing_misses { set missed_nearest [expr {min($missed_nearest, [lindex $miss 3])}] }
puts [format "trunk spacing: %d pieces of %d nets away from pins, nearest %s, %d pieces under the rule spacing on %d nets, measured in %.1f s" \
    [llength $pieces] [array size net_pieces] [join $layer_text ", "] [llength $spacing_misses] [llength $missed_nets] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]

# Open item of the release
# Releases 1.0 to 1.3 were routed while nets into clock gates still counted
# as leaves. Their misses stand in the open items under the key below, with
# each release's count and length, and pass here only when both agree with
# the row. A release that the row names must still have its misses.
set key clock_trunk_gate_inputs
set release [expr {[info exists ::env(TRUNK_RELEASE)] ? $::env(TRUNK_RELEASE) : ""}]
set pending [expr {[info exists ::env(TRUNK_PENDING)] ? $::env(TRUNK_PENDING) : "signoff/pending"}]

# Figures that a release's row of the open items gives after "release R has"
proc listed_figures {key tail} {
    if {$::release eq "" || ![file exists $::pending]} { return "" }
    set input [open $::pending]
    set figures ""
    foreach line [split [read $input] \n] {
        if {[lindex [split [string trim $line]] 0] ne $key} continue
        set found [regexp -inline "release [string map {. \\.} $::release] has $tail" $line]
        if {[llength $found]} { set figures [lmap figure [lrange $found 1 end] { string map {, ""} $figure }] }
    }
    close $input
    return $figures
}
set listed [listed_figures $key {([0-9,]+) nets? of ([0-9,.]+) um}]
set covered 0
if {$listed ne ""} {
    lassign $listed listed_count listed_length
    puts [format "%s lists release %s: %d nets, %.1f um" $key $release $listed_count $listed_length]
    if {![llength $misses]} {
        fail "$key lists release $release, but no gate input is off the trunk rule, so its entry must be removed"
    } elseif {[llength $misses] != $listed_count || abs($missed_length - $listed_length) > 0.1} {
        fail [format "%s lists %d nets and %.1f um for release %s, the layout has %d nets and %.1f um" \
            $key $listed_count $listed_length $release [llength $misses] $missed_length]
    } else {
        set covered 1
        puts [format "LISTED %d gate-input nets off the trunk rule, %.1f um, open item %s of release %s" \
            [llength $misses] $missed_length $key $release]
    }
}
if {!$covered} {
    foreach miss $misses {
        lassign $miss name gates length first
        fail [format "gate input %s into %s, %.1f um routed: %s" $name $gates $length $first]
    }
}

# Spacing misses against the open item of the release
# Releases 1.0 to 2.0 were routed before this check measured the spacing and
# are not routed again. Each of them may list its misses under the key below,
# with the count of pieces and nets and the nearest clearance, and passes only
# when all three agree. A later release must keep the spacing everywhere.
set key clock_trunk_spacing
set listed [listed_figures $key {([0-9,]+) pieces? on ([0-9,]+) nets?, at worst ([0-9.]+) um}]
set covered 0
if {$listed ne ""} {
    lassign $listed listed_pieces listed_nets listed_nearest
    puts [format "%s lists release %s: %d pieces on %d nets, at worst %.3f um" $key $release $listed_pieces $listed_nets $listed_nearest]
    if {$release ni {1.0 1.1 1.2 1.3 2.0}} {
        fail "$key lists release $release, but only releases 1.0 to 2.0 may keep trunk pieces inside the rule spacing"
    } elseif {![llength $spacing_misses]} {
        fail "$key lists release $release, but no trunk piece is under the rule spacing, so its entry must be removed"
    } elseif {[llength $spacing_misses] != $listed_pieces || [llength $missed_nets] != $listed_nets
              || abs([microns $missed_nearest] - $listed_nearest) > 0.0005} {
        fail [format "%s lists %d pieces on %d nets at worst %.3f um for release %s, the layout has %d pieces on %d nets at worst %.3f um" \
            $key $listed_pieces $listed_nets $listed_nearest $release [llength $spacing_misses] [llength $missed_nets] [microns $missed_nearest]]
    } else {
        set covered 1
        puts [format "LISTED %d trunk pieces on %d nets under the rule spacing, at worst %.3f um, open item %s of release %s" \
            [llength $spacing_misses] [llength $missed_nets] [microns $missed_nearest] $key $release]
    }
}

# Spacing faults by net and layer
if {!$covered} {
    foreach miss $spacing_misses {
        lassign $miss name layer_name required distance other
        set group [list $name $layer_name]
        incr group_count($group)
        if {![info exists group_nearest($group)] || $distance < [lindex $group_nearest($group) 1]} {
            set group_nearest($group) [list $required $distance $other]
        }
    }
    foreach group [lsort [array names group_count]] {
        lassign $group name layer_name
        lassign $group_nearest($group) required distance other
        fail [format "%s has %d wire pieces on %s under the rule spacing of %.3f um, at worst %.3f um from %s" \
            $name $group_count($group) $layer_name [microns $required] [microns $distance] $other]
    }
}

report_verdict "clock trunk"
