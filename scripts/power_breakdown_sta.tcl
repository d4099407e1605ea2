# Clock net loads and register clock power at the typical corner

set signoff_dir $::env(POWER_SIGNOFF_DIR)
set out_dir $::env(POWER_OUT)
set started [clock seconds]

# Read the sign-off's layout, parasitics and activity
foreach lib [list $::env(POWER_LIB) $signoff_dir/power/macro0.lib] { read_liberty $lib }
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/typ_1p20V_25C.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl
puts "read $signoff_dir at the typical corner in [expr {[clock seconds] - $started}] s"

proc plain {object} { string map {\\ {} / .} [get_full_name $object] }

# Split the load of every clock net into pins and wire
set net_list [open $out_dir/clock_nets.tsv]
gets $net_list header
set caps [open $out_dir/clock_caps.tsv w]
puts $caps [join {net pin_f wire_f} \t]
set count 0
while {[gets $net_list line] >= 0} {
    set name [lindex [split $line \t] 0]
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        puts "FAIL clock net $name is not in $signoff_dir/layout/final.odb"
        exit 1
    }
    set scene [sta::cmd_scene]
    puts $caps [join [list $name [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]] \t]
    incr count
}
close $net_list
close $caps
puts "clock nets measured: $count"

# Hold every register's data, reset and scan pins still
# Each keeps its duty, so that state-dependent tables weigh as before, and
# only the clock pin toggles. The internal power left is the clock pin's.
# Every activity is read before any is set, because a read after a change
# propagates the activity of the whole design again.
set clock_pins {}
foreach pin [all_registers -clock_pins] { dict set clock_pins [plain $pin] 1 }
set registers [all_registers -cells]
set held {}
set clock_density {}
foreach inst $registers {
    dict set clock_density [plain $inst] 0
    foreach pin [get_pins -of_objects $inst] {
        lassign [get_property $pin activity] density duty origin
        if {[dict exists $clock_pins [plain $pin]]} {
            dict set clock_density [plain $inst] $density
        } else {
            lappend held $pin $duty
        }
    }
}
foreach {pin duty} $held { sta::set_power_pin_activity $pin 0 $duty }

# Write the power of each register with its data held
set table [open $out_dir/held_registers.tsv w]
puts $table [join {instance cell clock_density internal_w switching_w leakage_w total_w} \t]
set count 0
foreach inst $registers {
    puts $table [join [list [plain $inst] [get_property $inst ref_name] [dict get $clock_density [plain $inst]] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    incr count
}
close $table
puts "registers measured with their data held: $count in [expr {[clock seconds] - $started}] s"
