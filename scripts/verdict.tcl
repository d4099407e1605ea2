# Faults and verdict shared by the layout checks

set failures {}
proc fail {text} { lappend ::failures $text }

# Print each fault and end the session, failing when there is one
proc report_verdict {check} {
    foreach failure $::failures { puts "FAIL $failure" }
    if {[llength $::failures]} {
        puts "$check check failed: [llength $::failures] faults"
        exit 1
    }
    puts "$check check passed"
}

# Write a figure report with its time and faults, then give the verdict
proc finish_report {path lines started check} {
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    lappend lines "" [format "Measured in %.1f s." $seconds]
    foreach failure $::failures { lappend lines "FAIL $failure" }
    file mkdir [file dirname $path]
    set output [open $path w]
    puts $output [join $lines \n]
    close $output
    puts [format "wrote %s in %.1f s" $path $seconds]
    report_verdict $check
}
