# Pin file reader

# Return {edge layer port} for every port, bus ranges expanded in file order
proc read_pin_file {path} {
    set pins {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 3} { error "$path: cannot read line '$line'" }
        lassign $line edge layer port
        if {$edge ni {north south east west}} { error "$path: unknown edge '$edge'" }
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set bit $first} {1} {incr bit $step} {
                lappend pins [list $edge $layer "$bus\[$bit\]"]
                if {$bit == $last} break
            }
        } else {
            lappend pins [list $edge $layer $port]
        }
    }
    close $file
    return $pins
}
