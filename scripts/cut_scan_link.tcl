# Scan link cut for the bad-input run

lassign $argv source target position
if {$position eq "" || ![string is integer -strict $position] || $position < 1} {
    puts "FAIL usage: tclsh scripts/cut_scan_link.tcl NETLIST OUTPUT POSITION"
    exit 1
}

# Open the placed netlist
if {[catch {open $source} input]} {
    puts "FAIL cannot read $source"
    exit 1
}
set output [open $target w]
puts "cutting scan link $position of $source"

# Leave the scan input of one flip-flop open
# An open SCD reads as z, so that flip-flop and every one after it in the
# chain shifts unknown values while scan_en is high.
set count 0
set instance ""
set cut ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*sg13g2_sdf\S+\s+(\S+)} $line -> name]} { set instance $name }
    if {[regexp {\.SCD\(} $line] && [incr count] == $position} {
        regsub {\.SCD\([^)]*\)} $line {.SCD()} line
        set cut $instance
    }
    puts $output $line
}
close $input
close $output

if {$cut eq ""} {
    puts "FAIL $source has $count scan inputs, fewer than $position"
    exit 1
}
puts "cut the scan input of $cut, wrote $target"
