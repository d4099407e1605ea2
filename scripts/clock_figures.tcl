# Clock figures of the routed block

source scripts/verdict.tcl
set started [clock milliseconds]
set corner_name $::env(FIGURES_CORNER_NAME)
set spef $::env(FIGURES_SPEF)
set clock_names {clk ring_clk}

# Read the routed block with this corner alone
foreach lib $::env(FIGURES_LIBS) { read_liberty $lib }
read_db $::env(FIGURES_DB)
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
read_spef $spef
puts "read $::env(FIGURES_DB) at $corner_name with $spef"

# Collect the drivers of the clock network
# A driver without a load, such as a reserved spare leaf, has no wire to
# annotate and is counted apart.
proc plain {object} { string map {\\ {}} [get_full_name $object] }
set clock_drivers {}
set unloaded 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![llength [get_property $pin clocks]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unloaded
        continue
    }
    dict set clock_drivers [plain $pin] 1
}
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "clock $name is not defined in $::env(FIGURES_SDC)"
        continue
    }
    if {![get_property $clock is_propagated]} { fail "clock $name is not propagated" }
    foreach source [get_property $clock sources] { dict set clock_drivers [plain $source] 1 }
}
puts "clock network: [dict size $clock_drivers] nets, and $unloaded drivers without a load"

# Check that the SPEF annotates every clock net
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        fail "unparsed line in the annotation report: $line"
        continue
    }
    set name [string map {\\ {}} $name]
    if {[dict exists $clock_drivers $name]} { lappend bare $name }
}
if {[llength $bare]} {
    fail "[llength $bare] of [dict size $clock_drivers] clock nets lack parasitics in $spef, such as [join [lrange $bare 0 2] {, }]"
}
puts "clock nets without parasitics: [llength $bare]"

# Find the macro masters
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend block_masters [$master getName] }
    }
}

# Whether a pin's net is driven by a tie cell
proc tied {pin} {
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[regexp {^sg13g2_tie(lo|hi)$} [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
        }
    }
    return 0
}

# Measure the insertion delay at every register clock pin
# The early and late arrivals carry the 5% derates of the constraints, so
# their mean is the delay without derates. Only rising-edge registers are
# measured, which are all that the block has. Spare registers, whose clock
# is tied off, are left out.
foreach name $clock_names {
    if {[get_clocks -quiet $name] eq ""} continue
    set falling [llength [all_registers -fall_clock $name -clock_pins]]
    if {$falling} { fail "$falling registers take $name on its falling edge, which is not measured" }
}
set delays {}
set register_delay {}
set unreached {}
set tied_registers 0
foreach pin [all_registers -clock_pins] {
    if {[tied $pin]} {
        incr tied_registers
        continue
    }
    set cell [get_cells -of_objects $pin]
    set clocks [get_property $pin clocks]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
        lappend unreached [plain $pin]
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set delay [expr {($early + $late) / 2.0}]
    set group [expr {[get_property $cell ref_name] in $block_masters ? "macros" : "registers"}]
    dict lappend delays [list $clock $group] $delay
    dict set register_delay [plain $cell] [list $clock $delay]
}
if {[llength $unreached]} {
    fail "[llength $unreached] register clock pins have no propagated arrival or more than one clock, such as [join [lrange $unreached 0 2] {, }]"
}
foreach name $clock_names {
    if {![dict exists $delays [list $name registers]]} { fail "clock $name has no register sinks" }
}
puts "register clock pins measured: [dict size $register_delay], without arrival: [llength $unreached]"
puts "registers with a tied clock, left out: $tied_registers"

# Find the registers at the ports
# A register is at a port when a timed path joins the two: registers that
# in_* feeds, and registers that drive cap* and res_*.
proc port_registers {side ports} {
    set found {}
    set reached {}
    set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set far [expr {$side eq "from" ? "endpoint" : "startpoint"}]
    set near [expr {$side eq "from" ? "startpoint" : "endpoint"}]
    foreach path $paths {
        set pin [get_property $path $far]
        set cell [plain [get_cells -of_objects $pin]]
        if {![dict exists $::register_delay $cell]} {
            fail "port path at [plain $pin] ends on no measured register"
            continue
        }
        dict set found $cell 1
        dict set reached [plain [get_property $path $near]] 1
    }
    foreach port $ports {
        if {![dict exists $reached [plain $port]]} { fail "port [plain $port] has no timed path to a register" }
    }
    return [dict keys $found]
}
set input_registers [port_registers from [get_ports in_*]]
set output_registers [port_registers to [get_ports {cap* res_*}]]
puts "port registers: [llength $input_registers] fed by in_*, [llength $output_registers] driving cap* and res_*"

# Gather statistics of a list of delays
proc summary {values} {
    set count [llength $values]
    if {!$count} { return {0 0 0 0 0} }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $count $low $high [expr {[tcl::mathop::+ {*}$values] / $count}] [expr {$high - $low}]
}

proc port_delays {clock registers} {
    set values {}
    foreach cell $registers {
        lassign [dict get $::register_delay $cell] owner delay
        if {$owner eq $clock} { lappend values $delay }
    }
    return $values
}

# Read the sign-off's mean arrival
set signoff_file [open $::env(FIGURES_SIGNOFF_REPORT)]
set signoff_text [read $signoff_file]
close $signoff_file

# Write the table
set lines {}
lappend lines "Clock insertion delay of cma_top at $corner_name"
lappend lines ""
lappend lines "Read $::env(FIGURES_DB), $::env(FIGURES_SDC) and $spef, with [join [lmap lib $::env(FIGURES_LIBS) { file tail $lib }] { and }]."
lappend lines "A pin's delay is the mean of its early and late arrival from the clock port, which takes out the 5% derates."
lappend lines "Skew is the largest delay of a group less its smallest. Port registers are those on a timed path from in_* or to cap* and res_*."
lappend lines ""
lappend lines [format "%-9s %-17s %6s %8s %8s %8s %8s %11s" clock group pins "min ns" "max ns" "mean ns" "skew ns" "off mean ns"]
foreach name $clock_names {
    if {![dict exists $delays [list $name registers]]} continue
    set register_mean [lindex [summary [dict get $delays [list $name registers]]] 3]
    set groups [list registers [dict get $delays [list $name registers]]]
    if {[dict exists $delays [list $name macros]]} { lappend groups "SRAM clock pins" [dict get $delays [list $name macros]] }
    set inputs [port_delays $name $input_registers]
    set outputs [port_delays $name $output_registers]
    lappend groups "port registers" [concat $inputs $outputs] "  fed by in_*" $inputs "  to cap*, res_*" $outputs
    foreach {group values} $groups {
        if {![llength $values]} continue
        lassign [summary $values] count low high mean spread
        set offset [expr {max($high - $register_mean, $register_mean - $low)}]
        set row [format "%-9s %-17s %6d %8.3f %8.3f %8.3f %8.3f %11.3f" $name $group $count $low $high $mean $spread $offset]
        lappend lines $row
        puts $row
    }
}
lappend lines ""
lappend lines "The last column is the largest distance of a group's pins from the mean of the clock's registers."
lappend lines ""
foreach name $clock_names {
    if {![dict exists $delays [list $name registers]]} continue
    set mean [lindex [summary [dict get $delays [list $name registers]]] 3]
    set key clock_arrival_${name}_func_${corner_name}_ns
    if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $signoff_text -> signoff_mean]} {
        fail "$::env(FIGURES_SIGNOFF_REPORT) has no figure $key"
        continue
    }
    set row [format "%s mean of the registers %.3f ns, sign-off's %s %.3f ns, difference %.1f ps" \
        $name $mean $key $signoff_mean [expr {1000.0 * ($mean - $signoff_mean)}]]
    lappend lines $row
    puts $row
}

# Finish the report
finish_report $::env(FIGURES_REPORT) $lines $started "clock figures"
