# Failing setup endpoints of a signed-off layout, sorted by path group
#
# Reads the layout and slow-corner parasitics that a sign-off run wrote
# (TIMING_RUN/layout/final.odb, TIMING_RUN/parasitics/slow_1p08V_125C.spef),
# the cell and SRAM libraries in TIMING_LIBS and the functional constraints in
# TIMING_SDC, and writes TIMING_REPORT: for each path group the number of
# endpoints that miss, the worst slack, the worst path and the share of clock
# skew in it (launch latency less capture latency, which is what the slack
# would gain with both clocks equal). Endpoints up to TIMING_WINDOW ns of
# slack are sorted (0 by default, the misses alone); one whose path fits no
# group stops the script.

foreach name {TIMING_RUN TIMING_LIBS TIMING_SDC TIMING_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set run $::env(TIMING_RUN)
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $run/layout/final.odb
read_spef $run/parasitics/slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Path groups, first match wins
# A group is named by the logic that the path ends in. Crossings, ports,
# the SRAM macros and the reset release are sorted first, since their
# endpoints also lie in the other groups.
set groups {
    crossings           {}
    ports               {}
    "SRAM read"         {}
    "SRAM write"        {}
    "reset release"     {}
    multiplier          {{\.product_[ab]\[}}
    "operand select"    {{\.operand_[lr][ab]\[}}
    "accumulate and saturate" {{\.acc_[iq]\[} {\.r_[iq]\[} {u_combine\.y_(copy|hold)\[}}
    "weight update"     {{\.weight\[} {\.c_[iq]\[} {\.upd_hold\[} {\.head_[iq]\[}}
    "CMA error"         {{u_combine\.(e_copy|m_copy)\[}}
    "tap line"          {{u_tap_line\.}}
    "control and clock gate enables" {{.}}
}

proc on_port {pin} { expr {[get_property $pin is_port]} }
proc on_macro {pin} {
    if {[on_port $pin]} { return 0 }
    set inst [sta::sta_to_db_inst [$pin instance]]
    [$inst getMaster] isBlock
}

proc group_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} { return crossings }
    if {[on_port $start] || [on_port $end]} { return ports }
    if {[on_macro $start]} { return "SRAM read" }
    if {[on_macro $end]} { return "SRAM write" }
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[string match u_core_rst.* $start_name] || [string match */RESET_B $end_name]} { return "reset release" }
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[regexp $pattern $end_name]} { return $group }
        }
    }
    error "no group for $start_name to $end_name"
}

# Clock arrivals of the worst path into one pin, launch and capture
# The launch latency is the arrival at the start register's clock pin, the
# first line of the expanded report on the start instance. The capture
# latency is the arrival at the end register's or gate's clock pin, the line
# before the uncertainty, less the capture edge. A path from a port has no
# launch latency, and one into a port no capture latency ("-").
proc clock_delays {start_name end_pin} {
    set file $::env(TIMING_REPORT).path
    report_checks -path_delay max -to $end_pin -format full_clock -digits 4 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set parts [regexp -inline {^(.*?)data arrival time(.*?)data required time} $text]
    if {[llength $parts] != 3} { error "no path in the report to [get_full_name $end_pin]" }
    lassign $parts all arrival required
    set start_inst [file dirname $start_name]
    set launch -
    foreach line [split $arrival \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]
            && [file dirname $pin] eq $start_inst} { set launch $time; break }
    }
    set edge ""
    set capture -
    set last ""
    foreach line [split $required \n] {
        if {$edge eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            set edge $time
        } elseif {[regexp {clock uncertainty|clock reconvergence|library (setup|recovery)|output external delay} $line]} {
            if {$last ne "" && $edge ne ""} { set capture [expr {$last - $edge}] }
            break
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+\S+} $line -> delay time]} {
            set last $time
        }
    }
    list $launch $capture
}

set window [expr {[info exists ::env(TIMING_WINDOW)] ? $::env(TIMING_WINDOW) : 0.0}]
set counts {}
set worst {}
set total 0
set worst_all 1e9
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window] {
    set group [group_of $path]
    set slack [get_property $path slack]
    dict incr counts $group 0
    if {$slack < 0.0} {
        dict incr counts $group
        incr total
    }
    set worst_all [expr {min($worst_all, $slack)}]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack [get_full_name [get_property $path startpoint]] [get_property $path endpoint]]
    }
}

set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-32s %6s %9s %8s %8s %8s  %s" group missed worst launch capture skew "worst path"]
foreach {group patterns} $groups {
    if {![dict exists $counts $group]} {
        puts $report [format "%-32s %6d %9s %8s %8s %8s  %s" $group 0 - - - - -]
        continue
    }
    lassign [dict get $worst $group] slack start end
    lassign [clock_delays $start $end] launch capture
    set skew [expr {$launch ne "-" && $capture ne "-" ? [format %.3f [expr {$launch - $capture}]] : "-"}]
    if {$launch ne "-"} { set launch [format %.3f $launch] }
    if {$capture ne "-"} { set capture [format %.3f $capture] }
    puts $report [format "%-32s %6d %9.3f %8s %8s %8s  %s to %s" $group [dict get $counts $group] $slack \
        $launch $capture $skew $start [get_full_name $end]]
}
puts $report [format "%-32s %6d %9.3f" all $total $worst_all]
close $report
puts "wrote $::env(TIMING_REPORT): $total endpoints miss, groups sorted up to $window ns"
