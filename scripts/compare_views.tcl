# Port slack of the hand-off views against the block's sign-off

set corner_name $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set library $::env(VIEW_LIBRARY)
set timing_facts $::env(SIGNOFF_TIMING)/sta.tsv
set report_path $::env(COMPARE_REPORT)
set work_dir [file dirname $report_path]

# Agreement asked of each group
# Outputs may read lower in the views than in the sign-off. There the
# sign-off removes the pessimism of the clock path that the launching
# register shares with the reference register, which a model cannot carry.
set tolerance 0.010
set output_allowance 0.100
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $work_dir

# Port groups and the checks compared for each
# The resets are left out, since the model keeps only their bound and not
# the recovery checks behind the synchronizers.
set groups {
    samples   input  {in_strobe in_sample*}
    results   output {cap1_* cap2_* cap3_* res_*}
    ring_in   input  {ring_in ring_shift ring_load}
    ring_out  output {ring_out}
    scan_in   input  {scan_in*}
}

# Read the kit's technology and cells, then the block's abstract and model
puts "reading the views of $corner_name from $view_dir"
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $view_dir/cma_top.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $library

# Write a top level that holds the block alone, port for port
# Its ports come from the pin list, so the list, the abstract and the model
# must all name the same pins for the design to link.
set widths {}
set directions {}
set file [open $view_dir/cma_top_pins.txt]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    if {[llength $line] != 9} { error "cannot read pin list line '$line'" }
    lassign $line port direction use
    if {$use ne "signal"} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
        dict set widths $bus [expr {max($bit + 1, [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}])}]
        dict set directions $bus $direction
    } else {
        dict set widths $port 0
        dict set directions $port $direction
    }
}
close $file
set top [open $work_dir/cma_chip_$corner_name.v w]
puts $top "module cma_chip ([join [dict keys $widths] {, }]);"
dict for {port width} $widths {
    puts $top "  [dict get $directions $port] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
}
puts $top "  cma_top u_block ([join [lmap port [dict keys $widths] { format .%s(%s) $port $port }] {, }]);"
puts $top "endmodule"
close $top
read_verilog $work_dir/cma_chip_$corner_name.v
link_design cma_chip
puts "linked cma_chip with [dict size $widths] ports on the block"

# Apply the plain constraints of functional mode at this corner
# The model's arcs already carry the block's on-chip variation, so the
# block instance is not derated again.
read_sdc $view_dir/cma_top_func_$corner_name.sdc
foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0 [get_cells u_block]
}

# Read the block's own slack at its ports from the sign-off's timing facts
# A row gives side, check, endpoint and startpoint of the worst path to each
# endpoint; input groups take the rows that start at one of their ports and
# output groups those that end at one.
if {![file exists $timing_facts]} { error "no sign-off timing facts at $timing_facts" }
set block_slack {}
set file [open $timing_facts]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    if {[llength $fields] != 7} { error "cannot read sign-off row '$line'" }
    lassign $fields kind side check scenario slack endpoint startpoint
    if {![string is double -strict $slack]} { error "cannot read the slack of '$line'" }
    foreach {group direction patterns} $groups {
        set port [expr {$direction eq "input" ? $startpoint : $endpoint}]
        # A register whose name starts like a port, such as in_sample_q, is
        # no port: ports have no pin after a slash
        if {[string first / $port] >= 0} continue
        set wanted [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "output setup" : "output hold")}]
        if {$check ne $wanted} continue
        foreach pattern $patterns {
            if {![string match $pattern $port]} continue
            set key [list $group $side]
            if {![dict exists $block_slack $key] || $slack < [dict get $block_slack $key]} { dict set block_slack $key $slack }
        }
    }
}
close $file

# Compare the worst slack of each group and side
set report [open $report_path w]
puts $report "Port slack of the views against the block's sign-off, $corner_name, functional mode"
puts $report [format "%-9s %-5s %10s %10s %10s" group check views sign-off difference]
set failures 0
foreach {group direction patterns} $groups {
    foreach side {max min} {
        set ports [get_ports $patterns]
        if {![llength $ports]} { error "no port matches $patterns" }
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $option $ports -path_delay $side -group_path_count 1]
        if {![llength $ends]} { error "the views time no $side path of $group" }
        set view_slack [get_property [lindex $ends 0] slack]
        set key [list $group $side]
        if {![dict exists $block_slack $key]} { error "the sign-off gives no $side slack for $group" }
        set signoff_slack [dict get $block_slack $key]
        set difference [expr {$view_slack - $signoff_slack}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set line [format "%-9s %-5s %10.4f %10.4f %10.4f" $group $check $view_slack $signoff_slack $difference]
        set low_bound [expr {$direction eq "output" ? -$output_allowance : -$tolerance}]
        if {$difference > $tolerance || $difference < $low_bound} {
            append line "  outside [format %.0f [expr {$low_bound * 1000}]] to [format %.0f [expr {$tolerance * 1000}]] ps"
            incr failures
        }
        puts $report $line
        puts $line
    }
}
if {$failures} {
    puts $report "FAIL $failures groups differ from the sign-off by more than allowed"
} else {
    puts $report "PASS inputs within [format %.0f [expr {$tolerance * 1000}]] ps of the sign-off, outputs up to [format %.0f [expr {$output_allowance * 1000}]] ps below it"
}
close $report
puts "wrote $report_path"
if {$failures} { puts "FAIL $failures groups differ from the sign-off"; exit 1 }
puts "PASS the views agree with the sign-off"
