# Clock network and netlist of a routed block

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
puts "read $::env(POWER_DB)"

proc plain {name} { string map {\\ {}} $name }

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walk a clock from its port through buffers, inverters and gates
# Any other input pin on a clock net is its sink, and so is the clock pin of
# a buffer or gate whose output is left open.
proc walk {net clock level gate} {
    set sinks 0
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output [output_of $inst]
        set tree [regexp {^sg13g2_(buf|inv)_} $master]
        set is_gate [expr {[regexp {^sg13g2_(slgcp|lgcp)_} $master] && $pin eq "CLK"}]
        if {($tree || $is_gate) && $output ne "" && [$output getNet] ne "NULL"} {
            lappend below [list [$output getNet] [expr {$is_gate ? [plain [$inst getName]] : $gate}]]
            continue
        }
        incr sinks
        puts $::sink_file [join [list [plain [$inst getName]] $master $pin [plain [$net getName]] $clock $gate] \t]
    }

    # Describe the net by its driver, rule and routed length
    set driver ""
    set driver_master port
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [plain [[$iterm getInst] getName]]
            set driver_master [[[$iterm getInst] getMaster] getName]
        }
    }
    if {$driver eq ""} { set driver [plain [[lindex [$net getBTerms] 0] getName]] }
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $::units}]
    puts $::net_file [join [list [plain [$net getName]] $clock $level $driver $driver_master $rule_name \
        [format %.2f $length] [llength $below] $sinks $gate] \t]
    incr ::clock_nets

    foreach item $below {
        lassign $item next next_gate
        walk $next $clock [expr {$level + 1}] $next_gate
    }
}

# Write the clock nets and their sinks
set net_file [open $out_dir/clock_nets.tsv w]
set sink_file [open $out_dir/clock_sinks.tsv w]
puts $net_file [join {net clock level driver master rule length_um branches sinks gate} \t]
puts $sink_file [join {instance master pin net clock gate} \t]
set clock_nets 0
foreach clock [split $::env(POWER_CLOCKS)] {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL clock port $clock is not in $::env(POWER_DB)"
        exit 1
    }
    walk [$bterm getNet] $clock 0 -
}
close $net_file
close $sink_file
puts "clock nets: $clock_nets"

# Write the signal connections of every cell
set netlist_file [open $out_dir/netlist.tsv w]
set cells 0
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[plain [[$iterm getNet] getName]]"
    }
    if {![llength $pins]} continue
    puts $netlist_file [join [list [plain [$inst getName]] [[$inst getMaster] getName] {*}$pins] \t]
    incr cells
}

# Ports, with the nets that they drive or take
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    puts $netlist_file [join [list [plain [$bterm getName]] port:[string tolower [$bterm getIoType]] \
        "PAD=[plain [[$bterm getNet] getName]]"] \t]
}
close $netlist_file
puts "cells with signal pins: $cells"
