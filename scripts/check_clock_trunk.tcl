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

report_verdict "clock trunk"
