# Metal-only change on the routed release 1.2

source flow/setup.tcl
source flow/corners.tcl

# Read the routed and filled database of release 1.2
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(METAL_START)
set clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_trunk_layer-$max_signal_layer
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# Record every cell's master and place
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]
puts "cells of release 1.2: [dict size $places_before]"

# Endpoints whose function changes
set changed_registers [list {u_ring.shift_q[20]$_DFFE_PP0P_}]
for {set bit 0} {$bit < 16} {incr bit} {
    lappend changed_registers "u_frame.dropped_q\[$bit\]\$_DFF_PP0_"
}
proc endpoint_slack {} {
    set figures {}
    foreach register $::changed_registers {
        set pin [get_pins "$register/D"]
        lappend figures [list $register [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $figures
}
extract_corners
set slack_before [endpoint_slack]

# Read the spare list of release 1.2
set list_lines {}
set spare_group [dict create]
set spare_place [dict create]
set file [open $::env(METAL_SPARES)]
while {[gets $file line] >= 0} {
    lappend list_lines $line
    if {[lindex $line 0] eq "cell"} {
        lassign $line kind group name master x y
        dict set spare_group $name $group
        dict set spare_place $name [list $x $y]
    }
}
close $file
puts "spare list: [dict size $spare_group] cells"

# Distance in um from a point to an instance's centre
proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {x y inst} {
    lassign [centre $inst] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}
proc on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [string match "spare_*_tie*" [$net getName]]}
}

# Nearest of a list of instances to a point
proc nearest {x y insts} {
    set best ""
    set best_distance inf
    foreach inst $insts {
        set d [distance $x $y $inst]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}
proc spares_of {master} {
    lmap name [dict keys $::spare_group] {
        set inst [$::block findInst $name]
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }
}

# Nearest spare of a master whose inputs are all still tied
proc nearest_free_spare {master x y} {
    set free {}
    foreach inst [spares_of $master] {
        set inputs [lsearch -all -inline -exact -index 0 [lmap iterm [$inst getITerms] { list [$iterm getIoType] $iterm }] INPUT]
        if {[llength [lmap input $inputs { if {[on_tie [lindex $input 1]]} continue; set input }]] == 0} {
            lappend free $inst
        }
    }
    set best [nearest $x $y $free]
    if {$best eq ""} { error "no free spare $master is left" }
    return $best
}

# Nearest spare tie net with room for one more load
# A tie net keeps at most 8 pins, its tie cell included, as in release 1.2.
set max_fanout 8
proc nearest_tie_net {x y} {
    set ties [lmap inst [spares_of sg13g2_tielo] {
        if {[llength [[[$inst findITerm L_LO] getNet] getITerms]] >= $::max_fanout} continue
        set inst
    }]
    set best [nearest $x $y $ties]
    if {$best eq ""} { error "no spare tie net has room near $x $y" }
    return [[$best findITerm L_LO] getNet]
}

# Move a pin to a net, and note both nets as touched
set touched_nets {}
set connections {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
    lappend ::connections [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
}

# Check that a named gate reads a named register, before it is changed
proc gate_reading {gate registers} {
    set inst [$::block findInst $gate]
    if {$inst eq "NULL"} { error "gate $gate is not in the database" }
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
            if {[$source getIoType] eq "OUTPUT"} { lappend drivers [[$source getInst] getName] }
        }
    }
    foreach register $registers {
        if {$register ni $drivers} { error "gate $gate does not read $register (it reads $drivers)" }
    }
    return $inst
}

# Net of a port's buffer tree with a pin nearest a point and a load to spare
proc nearest_copy {port x y} {
    set best ""
    set best_distance inf
    set queue [list [[$::block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set loads [lsearch -all -inline -exact -index 0 [lmap iterm [$net getITerms] { list [$iterm getIoType] $iterm }] INPUT]
        foreach load $loads {
            set inst [[lindex $load 1] getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm X] getNet] }
        }
        if {[llength $loads] >= $::max_fanout} continue
        foreach iterm [$net getITerms] {
            lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
            set d [expr {abs([microns $pin_x] - $x) + abs([microns $pin_y] - $y)}]
            if {$d < $best_distance && $net ne [[$::block findBTerm $port] getNet]} {
                set best $net
                set best_distance $d
            }
        }
    }
    if {$best eq ""} { error "no buffered copy of $port has a load to spare" }
    return $best
}

# Open an incremental routing session ahead of the edits
global_route -start_incremental
set used_spares {}
set tie_pins {}

# Set bit 20 of the ring's frame on a load, by a spare multiplexer
# The multiplexer passes the old next state, or on ring_load the inverted
# output of the ring's first-cycle register, which keeps the replayed frame
# after a ring reset at zero.
set flop [$block findInst {u_ring.shift_q[20]$_DFFE_PP0P_}]
set data_pin [$flop findITerm D]
set old_data [$data_pin getNet]
set first_net [[[$block findInst {u_ring.first_q$_DFF_PP1_}] findITerm Q] getNet]
lassign [centre $flop] flop_x flop_y
set mux [nearest_free_spare sg13g2_mux2_2 $flop_x $flop_y]
set load_net [nearest_copy ring_load {*}[centre $mux]]
lappend used_spares [$mux getName]
set revision_net [odb::dbNet_create $block eco_revision_d]
move_pin [$mux findITerm S] $load_net
move_pin [$mux findITerm A0] $old_data
move_pin [$mux findITerm A1] $first_net
move_pin [$mux findITerm X] $revision_net
move_pin $data_pin $revision_net
puts "revision bit: [$mux getName] at [format "%.1f um" [distance $flop_x $flop_y $mux]] from [$flop getName]"

# Read the framing logic's first-cycle and discarded-strobe terms as 0
# Each term is one gate's output in the count's adder. Its loads join the
# nearest spare tie net with room, and the gate is left without a load. The
# multiplexer's tie pins, cut above, leave room on the nearest tie nets.
set dropped_terms {
    first_cycle _077248_ {u_frame.first_q$_DFF_PP1_ in_strobe_early_q$_DFF_P_}
    discarded   _077255_ {in_strobe_q$_DFF_P_}
}
foreach {term gate registers} $dropped_terms {
    set inst [gate_reading $gate $registers]
    set output [lsearch -inline -exact -index 0 [lmap iterm [$inst getITerms] { list [$iterm getIoType] $iterm }] OUTPUT]
    set net [[lindex $output 1] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [lindex $output 1]]
    puts "term $term: [$net getName] from $gate, [llength $loads] loads"
    foreach iterm $loads {
        lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
        set tie [nearest_tie_net [microns $pin_x] [microns $pin_y]]
        move_pin $iterm $tie
        lappend tie_pins [list [$tie getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}

# Reroute every touched net
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set loads [llength [lsearch -all -exact [lmap iterm [$net getITerms] { $iterm getIoType }] INPUT]]
    if {$loads > $max_fanout} { error "net $name has $loads loads" }
}
puts "nets touched: [llength $touched_nets]"
global_route -end_incremental
detailed_route -output_drc $flow_dir/metal.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options

# Antennas can be mended by the router's layer changes alone
# A diode would be a base-layer change.
set antenna_nets [check_antennas]
if {$antenna_nets} { error "$antenna_nets nets break the antenna rules, and no diode may be added" }

# Check that no cell was added, removed, moved or resized
set places_after [cell_places]
set changed 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        puts "  cell changed: $name"
        incr changed
    }
}
if {$changed || [dict size $places_after] != [dict size $places_before]} {
    error "cells changed: $changed, count [dict size $places_before] -> [dict size $places_after]"
}
puts "cells unchanged: [dict size $places_after]"

# Write the final database, DEF and netlist
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final.pg.v
puts "wrote $flow_dir/final.odb, final.def and final.v"

# Compare each net of release 1.2 with the start DEF
# A net counts as rerouted when its routing statement differs, and as
# reconnected when its list of pins does. Only the touched nets may be
# reconnected.
proc def_nets {path} {
    set nets [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "NETS *" $line]} break
    }
    set name ""
    while {[gets $file line] >= 0} {
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> next]} {
            if {$name ne ""} { dict set nets $name [list $pins $routes] }
            set name $next
            set pins ""
            set routes ""
            set in_routes 0
        }
        if {[string match "*+ ROUTED*" $line]} { set in_routes 1 }
        if {$in_routes} { append routes $line } else { append pins $line }
    }
    if {$name ne ""} { dict set nets $name [list $pins $routes] }
    close $file
    return $nets
}
set start_nets [def_nets $::env(METAL_START_DEF)]
set final_nets [def_nets $flow_dir/final.def]
set rerouted {}
set reconnected {}
dict for {name start} $start_nets {
    if {![dict exists $final_nets $name]} {
        lappend reconnected $name
        continue
    }
    lassign $start start_pins start_routes
    lassign [dict get $final_nets $name] final_pins final_routes
    if {$final_pins ne $start_pins} { lappend reconnected $name }
    if {$final_routes ne $start_routes} { lappend rerouted $name }
}
set new_nets [lmap name [dict keys $final_nets] { if {[dict exists $start_nets $name]} continue; set name }]
puts "nets of release 1.2: [dict size $start_nets], rerouted [llength $rerouted], reconnected [llength $reconnected], added [llength $new_nets]"
foreach name [lsort $rerouted] { puts "  rerouted $name" }
foreach name [lsort $reconnected] { puts "  reconnected $name" }
foreach name $new_nets { puts "  added $name" }
set stray [lmap name $reconnected { if {$name in $touched_nets} continue; set name }]
if {[llength $stray]} { error "nets reconnected that the change did not touch: $stray" }
unset start_nets final_nets

# Length of each new connection and of its net's wire
puts "connections of the change: pin, net, distance to the net's driver, routed length of the net"
foreach connection $connections {
    lassign $connection pin_name net_name
    lassign [split $pin_name /] inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    set net [$block findNet $net_name]
    set driver [lsearch -inline -exact -index 0 [lmap term [$net getITerms] { list [$term getIoType] $term }] OUTPUT]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lassign [lrange [[lindex $driver 1] getAvgXY] 1 2] driver_x driver_y
    set length [expr {[$net getWire] eq "NULL" ? 0 : [microns [[$net getWire] getLength]]}]
    puts [format "  %-40s %-24s %7.1f um %7.1f um" $pin_name $net_name \
        [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] $length]
}

# Write the spare list of release 1.3
# Used spares are marked, with the net of each pin, and existing pins on
# spare tie nets are listed with their tie net.
set list_file [open $flow_dir/spares.txt w]
puts $list_file "# Spare cell groups of cma_top release 1.3, written by flow/metal_eco.tcl"
foreach line [lrange $list_lines 1 end] {
    if {[string match "# cell *" $line]} {
        puts $list_file "$line \[used\]"
        puts $list_file "# pin <instance> <pin> <net>, for each pin of a used spare"
        puts $list_file "# tie <tie net> <instance> <pin>, for each existing pin on a spare tie net"
    } elseif {[lindex $line 0] eq "cell" && [lindex $line 2] in $used_spares} {
        puts $list_file "$line used"
    } else {
        puts $list_file $line
    }
}
foreach name $used_spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        puts $list_file "pin $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
}
foreach tie $tie_pins { puts $list_file "tie [join $tie]" }
close $list_file
puts "wrote $flow_dir/spares.txt: [llength $used_spares] spares used, [llength $tie_pins] pins on tie nets"

# Report the changed endpoints on the new extraction
extract_corners
set slack_after [endpoint_slack]
puts "slack of the changed endpoints before and after, ns (setup, hold; worst corner)"
foreach before $slack_before after $slack_after {
    lassign $before register setup_before hold_before
    lassign $after register setup_after hold_after
    puts [format "  %-34s %7.3f %7.3f   %7.3f %7.3f" $register $setup_before $setup_after $hold_before $hold_after]
}
report_corners
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
