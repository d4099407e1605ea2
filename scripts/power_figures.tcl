# Power figures of the routed block

source scripts/verdict.tcl
set started [clock milliseconds]
set corner_name $::env(FIGURES_CORNER_NAME)
set volts $::env(FIGURES_VOLTS)
set activity $::env(FIGURES_ACTIVITY)

# Nets that the workload's activity may leave out
# The sign-off's power check asks for the activity of 95% of the pins, and
# the same share of nets is asked here.
set max_unannotated_pct 5.0

# Read the routed block with this corner alone
foreach lef $::env(FIGURES_LEFS) { read_lef $lef }
foreach lib $::env(FIGURES_LIBS) { read_liberty $lib }
read_def $::env(FIGURES_DEF)
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
read_spef $::env(FIGURES_SPEF)
puts "read $::env(FIGURES_DEF) at $corner_name with $::env(FIGURES_SPEF)"

# Apply the workload's activity
# The file fills an array in the namespace ::so and then sets every pin and
# port that it names, as the sign-off's power step sources it.
namespace eval ::so {}
source $activity
puts "applied $activity"

# Sort the nets by where their activity came from
# A clock net keeps the activity of its clock, which counts when the file
# gives the same density within 1%.
puts "checking the activity of every net"
proc plain {object} { string map {\\ {} / .} [get_full_name $object] }
set nets 0
set causes {}
set examples {}
foreach net [get_nets -hierarchical *] {
    # Skip the supply nets, whose block pins crash the timer's direction query
    if {[get_full_name $net] in {VDD VSS}} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set from_port [expr {![llength $drivers]}]
    if {$from_port} { set drivers [get_ports -quiet -of_objects $net -filter "direction == input"] }
    if {![llength $drivers]} continue
    incr nets
    set driver [lindex $drivers 0]
    lassign [get_property $driver activity] density duty origin
    set key [plain $driver]
    if {$origin eq "user"} continue
    if {$origin eq "clock" && [info exists ::so::activity($key)]
        && abs([lindex $::so::activity($key) 0] - $density) <= 0.01 * $density} continue
    set cause [expr {[info exists ::so::activity($key)] ? "named in the file but not taken" : "not in the file"}]
    set cell [expr {$from_port ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    dict incr causes "$cause ($cell)"
    if {[llength $examples] < 3} { lappend examples [get_full_name $driver] }
}
set unannotated [tcl::mathop::+ 0 {*}[dict values $causes]]
set unannotated_pct [expr {$nets ? 100.0 * $unannotated / $nets : 100.0}]
puts [format "nets without the workload's activity: %d of %d (%.2f%%)" $unannotated $nets $unannotated_pct]
if {!$nets} { fail "the design has no driven nets" }
if {$unannotated_pct > $max_unannotated_pct} {
    fail [format "%d of %d nets (%.1f%%) have no activity from %s, such as %s" \
        $unannotated $nets $unannotated_pct $activity [join $examples {, }]]
}

# Report power by group
puts "computing the power"
with_output_to_variable table { report_power -digits 6 }
set groups {Sequential Combinational Clock Macro Pad Total}
set power {}
foreach line [split $table \n] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]
        && $group in $groups} {
        dict set power $group [list $internal $switching $leakage $total]
    }
}
foreach group $groups {
    if {![dict exists $power $group]} { fail "the power report has no $group row" }
}

# Read the sign-off's power at its own corner
set signoff_file [open $::env(FIGURES_SIGNOFF_REPORT)]
set signoff_text [read $signoff_file]
close $signoff_file
if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $signoff_text -> signoff_mw]} {
    fail "$::env(FIGURES_SIGNOFF_REPORT) has no figure power_mw"
    set signoff_mw 0.0
}

# Write the table
set lines {}
lappend lines "Power of cma_top at $corner_name"
lappend lines ""
lappend lines "Read $::env(FIGURES_DEF), $::env(FIGURES_SDC) and $::env(FIGURES_SPEF), with [join [lmap lib $::env(FIGURES_LIBS) { file tail $lib }] { and }]."
lappend lines "Activity of the workload's peak window from $activity."
lappend lines [format "Nets without that activity: %d of %d (%.2f%%), limit %.0f%%." $unannotated $nets $unannotated_pct $max_unannotated_pct]
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $causes] { lappend lines "  $count $cause" }
if {$unannotated} { lappend lines "The timer gives these nets no activity, so they switch at zero in the figures below." }
lappend lines ""
lappend lines [format "%-14s %12s %12s %12s %12s" group "internal mW" "switching mW" "leakage mW" "total mW"]
foreach group $groups {
    if {![dict exists $power $group]} continue
    set row [format "%-14s" $group]
    foreach watts [dict get $power $group] { append row [format " %12.4f" [expr {1000.0 * $watts}]] }
    lappend lines $row
    puts $row
}
if {[dict exists $power Total]} {
    lassign [dict get $power Total] internal switching leakage total
    lappend lines ""
    foreach row [list \
        [format "peak power %.3f mW, leakage %.4f mW" [expr {1000.0 * $total}] [expr {1000.0 * $leakage}]] \
        [format "supply current at %.2f V: %.3f mA at peak, %.3f mA at 1.25 x peak" $volts \
            [expr {1000.0 * $total / $volts}] [expr {1250.0 * $total / $volts}]] \
        [format "sign-off's power_mw at its typical corner: %.3f mW" $signoff_mw]] {
        lappend lines $row
        puts $row
    }
}

# Finish the report
finish_report $::env(FIGURES_REPORT) $lines $started "power figures"
