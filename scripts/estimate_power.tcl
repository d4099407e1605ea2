# Power estimate of a layout stage with the workload's activity

set started [clock seconds]
set stage $::env(ESTIMATE_DEF)
set activity $::env(ESTIMATE_ACTIVITY)
foreach path [list $stage $activity] {
    if {![file exists $path]} { puts "FAIL $path does not exist"; exit 1 }
}

# Read the stage at the typical corner
foreach lef $::env(ESTIMATE_LEFS) { read_lef $lef }
foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_def $stage
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
set_wire_rc -signal -layer Metal2
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
puts "read $stage at the typical corner, wires estimated from the placement on Metal2 and, for clocks, Metal4"

# Apply the workload's activity of a routed run
# Registers, ports and the clock tree keep their names from the tree stage
# on, so most pins find their activity. The rest take what the timer
# propagates from them.
namespace eval ::so {}
source $activity
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
puts [format "activity of %s on %d of %d output pins (%.1f%%)" $activity $annotated $pins [expr {100.0 * $annotated / $pins}]]

# Report the estimate by group
with_output_to_variable text { report_power }
puts $text
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} { puts "FAIL the power report has no total"; exit 1 }
puts [format "estimated power %.2f mW without the SRAM access estimate, in %d s" [expr {$total * 1e3}] [expr {[clock seconds] - $started}]]
