# Hand-off views of one corner

source flow/setup.tcl
source flow/scan_trace.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set block_name cma_top

# Put the flow's header on a written view
proc stamp_view {path open close title} {
    drop_tool_stamp $path
    set file [open $path]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file "$open $title $close"
    puts $file "$open Written by flow/13_views.tcl ($::env(VIEW_GOAL)) from the routed database; do not edit. $close"
    puts -nonewline $file $text
    close $file
    puts "wrote $path"
}

# Read the routed block with this corner alone
# A session with both corners loaded would give the fast view the slow
# clock-to-output and hide hold misses at the top. The libraries and the
# parasitics are those of the sign-off (the flow scripts' platform revision
# of the kit's cells and SRAM, and one nominal extraction scaled for the
# corner), so that the model gives the signed-off port timing. The flow's
# stages time with the kit's later revision, which reads up to 0.26 ns worse
# inside the block.
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform_libs/sg13g2_stdcell_$corner_name.lib
read_liberty $platform_libs/${sram_master}_$sram_corner.lib
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $view_dir/cma_top_$corner_name.spef
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# Write the timing model of functional mode
set library $view_dir/${block_name}_$corner_name.lib
write_timing_model -library_name ${block_name}_$corner_name $library
stamp_view $library "/*" "*/" "$block_name timing model, $corner_name, functional mode"

# Clock arrival at the reference register of this corner
# The block's port budgets count from the register whose arrival lies
# nearest the mean of all registers, midway between early and late. The
# timer takes that register's late arrival for input setup and output hold
# and its early one for input hold and output setup, so the mean is split
# into early and late by the derates, as one register's arrival shows them.
# A plain SDC carries these as numbers in every input and output delay.
set arrival {}
foreach clock {clk ring_clk} {
    set mean [mean_clock_arrival $clock]
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text { report_arrival -digits 6 $reference }
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "cannot read the arrival of $clock at [get_full_name $reference]: $text"
    }
    set middle [expr {($early + $late) / 2}]
    set early [format %.4f [expr {$mean * $early / $middle}]]
    set late [format %.4f [expr {$mean * $late / $middle}]]
    dict set arrival $clock [list $early $late]
    puts "arrival of $clock at $corner_name: mean [format %.4f $mean] ns, early $early ns, late $late ns"
}

# Plain SDC of one mode, with the budgets resolved to numbers
# The mode's constraints run line by line in an interpreter of their own in
# which every constraint command prints itself with its objects and numbers
# resolved, and at_mean_arrival gives this corner's figure.
proc write_plain_sdc {mode target arrival corner_name} {
    set source [file rootname [file rootname $::sdc_file]].$mode.sdc
    set sdc [interp create]
    $sdc eval {set ::clock_tree_built 1}
    $sdc eval [list set ::arrival $arrival]
    $sdc eval {
        set ::output {}

        proc object {command patterns} {
            return "\[$command {$patterns}\]"
        }
        proc get_ports {patterns} { object get_ports $patterns }
        proc get_clocks {patterns} { object get_clocks $patterns }
        proc all_clocks {} { return {[all_clocks]} }
        proc all_inputs {} { return {[all_inputs]} }

        proc at_mean_arrival {clock} {
            lassign [dict get $::arrival $clock] early late
            lappend ::output "# $clock reaches its registers $early ns (early) to $late ns (late) after its port, on average"
            return [list -clock $clock -reference_arrival [list $early $late]]
        }

        # Print a constraint, and move an external delay to the clock port
        # An input delay grows by the reference register's arrival, late for
        # -max and early for -min, and an output delay shrinks by it, early
        # for -max and late for -min. A delay without either gets both lines.
        proc constraint {command args} {
            if {$command ni {set_input_delay set_output_delay} || [set at [lsearch -exact $args -reference_arrival]] < 0} {
                lappend ::output [join [linsert $args 0 $command] " "]
                return
            }
            lassign [lindex $args $at+1] early late
            set args [lreplace $args $at $at+1]
            set sides [lsearch -all -inline -regexp $args {^-(max|min)$}]
            if {![llength $sides]} { set sides {-max -min} }
            set args [lsearch -all -inline -not -regexp $args {^-(max|min)$}]
            set value_at [lsearch -regexp $args {^-?[0-9.]+$}]
            set value [lindex $args $value_at]
            foreach side $sides {
                if {$command eq "set_input_delay"} {
                    set moved [expr {$value + ($side eq "-max" ? $late : $early)}]
                } else {
                    set moved [expr {$value - ($side eq "-max" ? $early : $late)}]
                }
                set line [lreplace $args $value_at $value_at $side [format %.4f $moved]]
                lappend ::output [join [linsert $line 0 $command] " "]
            }
        }
        foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell
                         set_load set_case_analysis set_input_delay set_output_delay set_max_delay set_false_path} {
            interp alias {} $command {} constraint $command
        }
    }
    $sdc alias source_constraints write_plain_sdc_lines $sdc

    set lines [list "# cma_top constraints, $mode mode, $corner_name"]
    lappend lines "# Written by flow/13_views.tcl (make views) from $source; do not edit."
    lappend lines "# The block's port budgets count from the clock arrival at a reference"
    lappend lines "# register near the mean. Here that arrival at $corner_name is added to each"
    lappend lines "# input delay and taken from each output delay, so the budgets count from"
    lappend lines "# the clock port."
    lappend lines ""
    write_plain_sdc_lines $sdc $source
    lappend lines {*}[$sdc eval {set ::output}]
    interp delete $sdc

    set file [open $target w]
    puts $file [join $lines \n]
    close $file
    puts "wrote $target"
}

# Run a constraint file line by line
# Comments and blank lines are kept, variables are set silently, the kit's
# clock arrival helper is skipped, and a project file that is sourced is
# taken in its place.
proc write_plain_sdc_lines {sdc path} {
    set file [open $path]
    set text [read $file]
    close $file
    set command ""
    foreach line [split $text \n] {
        if {$command eq ""} {
            if {[regexp {^\s*(#.*)?$} $line]} {
                $sdc eval [list lappend ::output $line]
                continue
            }
            if {[regexp {^source\s+(\S+)} $line -> sourced]} {
                if {[string match constraints/* $sourced]} { write_plain_sdc_lines $sdc $sourced }
                continue
            }
        }
        append command $line \n
        if {![info complete $command]} continue
        $sdc eval $command
        set command ""
    }
}

foreach mode {func shift} {
    write_plain_sdc $mode $view_dir/${block_name}_${mode}_$corner_name.sdc $arrival $corner_name
}

# The abstract, pins, scan chains and netlist are written once, with the slow corner
if {$corner ne "slow"} exit

# Write the abstract
# Every layer from Metal1 to TopMetal1 is obstructed over the whole block.
# The supply pins are the tap boxes of the grid stage alone, and the
# TopMetal1 obstruction leaves them open, so that the chip can land its
# TopVia2 on them.
set abstract $view_dir/$block_name.lef
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set text [read $file]
close $file

# Collect the supply pins of the grid stage
set supply_pins {}
set supply_boxes {}
foreach net_name {VDD VSS} {
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} { error "the routed database has no $net_name pin" }
    set pin_lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [microns $value] }]
            lappend pin_lines "    PORT" "      LAYER [[$box getTechLayer] getName] ;" "        RECT  [join $corners] ;" "    END"
            lappend supply_boxes $corners
        }
    }
    lappend pin_lines "  END $net_name"
    dict set supply_pins $net_name $pin_lines
}
if {[llength $supply_boxes] != 10} { error "found [llength $supply_boxes] supply pins, not five per net" }

# Cut the TopMetal1 obstruction round the supply pins
set die [$block getDieArea]
set width [format %.3f [microns [$die xMax]]]
set height [format %.3f [microns [$die yMax]]]
set pin_bottom [tcl::mathfunc::min {*}[lmap corners $supply_boxes { lindex $corners 1 }]]
set obstruction [list "    LAYER TopMetal1 ;" "     RECT  0 0 $width $pin_bottom ;"]
set west 0
foreach corners [lsort -real -index 0 $supply_boxes] {
    lassign $corners x_min y_min x_max y_max
    if {$y_max != $height} { error "supply pin at $x_min does not reach the north edge" }
    lappend obstruction "     RECT  $west $pin_bottom $x_min $height ;"
    set west $x_max
}
lappend obstruction "     RECT  $west $pin_bottom $width $height ;"

# Replace the supply pins and the TopMetal1 obstruction
# The via definitions go too, since only the grid's shapes placed them.
set edited {}
set skip_to ""
set in_obstruction 0
foreach line [split $text \n] {
    if {$skip_to ne ""} {
        if {$line eq $skip_to} { set skip_to "" }
        continue
    }
    if {$in_obstruction && [string match "     RECT *" $line]} continue
    set in_obstruction 0
    if {[regexp {^VIA (\S+)$} $line -> via]} {
        set skip_to "END $via"
    } elseif {[regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
        lappend edited {*}[dict get $supply_pins $net_name]
        set skip_to "  END $net_name"
        dict unset supply_pins $net_name
    } elseif {$line eq "    LAYER TopMetal1 ;"} {
        lappend edited {*}$obstruction
        set in_obstruction 1
        set obstruction {}
    } else {
        lappend edited $line
    }
}
if {[dict size $supply_pins] || [llength $obstruction] || $skip_to ne ""} { error "the abstract lacks a supply pin or the TopMetal1 obstruction" }
if {[lsearch -regexp $edited {^\s+VIA }] >= 0} { error "the abstract still places a via" }
set text [join $edited \n]

set file [open $abstract w]
puts -nonewline $file $text
close $file
stamp_view $abstract "#" "" "$block_name abstract"

# Write the pin list
# Each pin gives its edge, layer and box in microns, and the supply pins one
# line for each tap.
set pin_list $view_dir/${block_name}_pins.txt
set file [open $pin_list w]
puts $file "# $block_name pins as placed, one line for each pin shape"
puts $file "# Written by flow/13_views.tcl (make views) from the routed database; do not edit."
puts $file "# Columns: port, direction, use, edge, layer, x_min, y_min, x_max, y_max (um)"
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set rows {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set edge [expr {[$box yMin] == [lindex $die_box 1] ? "south" :
                            [$box xMin] == [lindex $die_box 0] ? "west" :
                            [$box yMax] == [lindex $die_box 3] ? "north" :
                            [$box xMax] == [lindex $die_box 2] ? "east" : "inside"}]
            if {$edge eq "inside"} { error "pin [$port getName] is not on an edge" }
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [microns $value] }]
            lappend rows [list $edge [lindex $corners [expr {$edge in {south north} ? 0 : 1}]] \
                [join [list [$port getName] [string tolower [$port getIoType]] [string tolower [$port getSigType]] \
                       $edge [[$box getTechLayer] getName] {*}$corners]]]
        }
    }
}
foreach edge {south west north} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] { puts $file [lindex $row 2] }
}
close $file
puts "wrote $pin_list with [llength $rows] pin shapes"

# Trace the scan chains
# Each chain is followed from its scan_in port through the scan data pins
# (SCD) of the flip-flops to its scan_out port. Timing repair may have put
# buffers, delay cells and inverter pairs into a link, and the last link
# passes the gate that holds scan_out low outside shift, so these are
# crossed, and a link that inverts is an error.
proc scan_next {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master] || [string match {scan_out_gate_*} [$inst getName]]} {
            lappend found {*}[scan_next [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match {sg13g2_inv_*} $master]} {
            lappend found {*}[scan_next [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inverted]
        }
    }
    return $found
}

set chains {}
for {set bit 0} {$bit < 9} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_next $net 0]
        set next_flops [lsearch -all -inline -index 0 $next flop]
        set scan_out [lsearch -all -inline -index 1 $next "scan_out\\\[$bit\\\]"]
        if {[llength $scan_out] == 1 && ![llength $next_flops]} {
            if {[lindex $scan_out 0 2]} { error "the link of chain $bit into scan_out\[$bit\] inverts" }
            break
        }
        if {[llength $scan_out] || [llength $next_flops] != 1} {
            error "chain $bit does not go on after [llength $flops] flip-flops"
        }
        lassign [lindex $next_flops 0] kind flop inverted
        if {$inverted} { error "the link of chain $bit into [$flop getName] inverts" }
        lappend flops $flop
        if {[llength $flops] > 10000} { error "chain $bit loops" }
        set net [[$flop findITerm Q] getNet]
    }
    set clock [clock_root [[lindex $flops 0] findITerm CLK]]
    foreach flop $flops {
        if {[clock_root [$flop findITerm CLK]] ne $clock} { error "chain $bit mixes clocks at [$flop getName]" }
    }
    lappend chains [list $bit $clock $flops]
}

set scan_file $view_dir/${block_name}_scan.txt
set file [open $scan_file w]
puts $file "# $block_name scan chains"
puts $file "# Written by flow/13_views.tcl (make views) from the routed database; do not edit."
puts $file "#"
puts $file "# Modes: shift with scan_en = 1 and test_mode = 1, capture with scan_en = 0"
puts $file "# and test_mode = 1, functional with both at 0. test_mode hands rst_n and"
puts $file "# ring_rst_n to the tester past their synchronizers. Every flip-flop is a"
puts $file "# rising-edge sg13g2_sdfrbp* cell whose scan data pin is SCD and output Q."
puts $file "# Shift runs at 20 MHz on clk and ring_clk."
puts $file "#"
puts $file "# Each chain begins with a line 'chain BIT scan_in scan_out clock length'"
puts $file "# and lists its flip-flops from scan_in to scan_out, so the first bit"
puts $file "# shifted in ends in the last flip-flop listed. Names are the netlist's"
puts $file "# instance names, escaped identifiers there."
set total 0
foreach chain $chains {
    lassign $chain bit clock flops
    puts $file ""
    puts $file "chain $bit scan_in\[$bit\] scan_out\[$bit\] $clock [llength $flops]"
    foreach flop $flops { puts $file [string map {\\ {}} [$flop getName]] }
    incr total [llength $flops]
    puts "chain $bit on $clock: [llength $flops] flip-flops"
}
close $file
puts "wrote $scan_file with $total flip-flops in [llength $chains] chains"

# Write the scan-inserted netlist
write_verilog $view_dir/$block_name.v
puts "wrote $view_dir/$block_name.v"
