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
