# Global placement check

source flow/setup.tcl
set stage $::env(FLOW_STAGE)
source scripts/verdict.tcl

# Load the stage without its constraints
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
puts "checking $flow_dir/$stage.odb against $sdc_file"

# Read the constraints, noting each query that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::unchecked_COMMAND {*}$args]
        if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
read_sdc $sdc_file
foreach query $unmatched { lappend failures "constraint matches nothing: $query" }
puts "constraint queries that match nothing: [llength $unmatched]"

# Untimed endpoints and other gaps in the constraints
with_output_to_variable gaps { check_setup -verbose }
foreach line [split [string trim $gaps] \n] {
    if {$line ne ""} { lappend failures "constraints: $line" }
}
puts "constraint gaps: [expr {[string trim $gaps] eq "" ? 0 : [llength [split [string trim $gaps] \n]]}] lines"

# Macros inside the core, on the manufacturing grid, fixed, upright or mirrored, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { lappend failures "macro $name is turned [$inst getOrient]" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: $macros"

# Supply pins on their nets, and each supply net's grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
puts "unconnected supply pins: $open_pins"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
        lappend failures "supply grid of $net is not connected: $message"
    }
}

report_verdict "global placement"
