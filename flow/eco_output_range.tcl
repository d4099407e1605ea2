# Output range ECO on the routed release 1.0

source flow/setup.tcl
source flow/corners.tcl

# Read the routed and filled database of release 1.0
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(ECO_START)
set clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_trunk_layer-$max_signal_layer
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# Output values, each a 12-bit field of a port bus
set value_width 12
set output_buses {cap1_data cap2_data cap3_data res_data}

proc bus_width {bus} {
    llength [lsearch -all -glob [lmap bterm [$::block getBTerms] { $bterm getName }] "$bus\\\[*\\\]"]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

proc master_of {iterm} { [[$iterm getInst] getMaster] getName }

# Follow a port bit back through its buffers to the port register
proc port_register {bit} {
    set net [[$::block findBTerm $bit] getNet]
    while 1 {
        set driver [net_driver $net]
        set master [master_of $driver]
        if {[string match sg13g2_sdfrbp* $master]} { return [$driver getInst] }
        if {![string match sg13g2_buf_* $master]} { error "$bit reaches $master before a register" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Driver of a net, behind any buffers and inverters
proc net_source {net} {
    while 1 {
        set driver [net_driver $net]
        if {![string match sg13g2_buf_* [master_of $driver]] && ![string match sg13g2_inv_* [master_of $driver]]} { return $driver }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Enable multiplexer of a port register and its load pair
# Synthesis builds the load enable as an AOI22 and an inverter ahead of D.
# One product holds the register's own output, the other takes the new data
# under the enable. Both the data and the enable come from registers, through
# repair buffers and inverters, so the two inputs of the load pair are told
# apart only across the whole value, whose 12 bits share one enable register.
proc register_load_pair {register} {
    set inverter [net_driver [[$register findITerm D] getNet]]
    if {![string match sg13g2_inv_* [master_of $inverter]]} {
        error "[$register getName] has [master_of $inverter] on D"
    }
    set mux [net_driver [[[$inverter getInst] findITerm A] getNet]]
    if {![string match sg13g2_a22oi_* [master_of $mux]]} {
        error "[$register getName] has [master_of $mux] behind its inverter"
    }
    set mux [$mux getInst]
    foreach pair {{A1 A2} {B1 B2}} {
        set inputs [lmap pin $pair {
            set net [[$mux findITerm $pin] getNet]
            list $pin $net [[net_source $net] getInst]
        }]
        if {$register ni [lmap input $inputs { lindex $input 2 }]} { return [list $mux $inputs] }
    }
    error "[$register getName]: [$mux getName] has no pair without the register's own output"
}

# Data input of each bit of a value: the load pair's input whose source is
# not the enable's, which is the one source that every bit shares
proc value_data {registers} {
    set pairs [lmap register $registers { register_load_pair $register }]
    set shared [lmap input [lindex $pairs 0 1] { lindex $input 2 }]
    foreach pair [lrange $pairs 1 end] {
        set sources [lmap input [lindex $pair 1] { lindex $input 2 }]
        set shared [lmap source $shared { expr {$source in $sources ? $source : [continue]} }]
    }
    if {[llength $shared] != 1} { error "[llength $shared] enable sources shared by the bits of [[lindex $registers 0] getName]" }
    set bits {}
    foreach register $registers pair $pairs {
        lassign $pair mux inputs
        set data [lsearch -all -inline -not -index 2 $inputs [lindex $shared 0]]
        if {[llength $data] != 1} { error "[$register getName]: no single data input on [$mux getName]" }
        lassign [lindex $data 0] pin net
        lappend bits [list $register $mux $pin $net]
    }
    return $bits
}

# Find the 14 values and their data nets
set values {}
foreach bus $output_buses {
    set width [bus_width $bus]
    for {set base 0} {$base < $width} {incr base $value_width} {
        set registers {}
        for {set bit 0} {$bit < $value_width} {incr bit} {
            lappend registers [port_register "$bus\[[expr {$base + $bit}]\]"]
        }
        lappend values [list "${bus}_$base" [value_data $registers]]
    }
}
puts "found [llength $values] output values"
foreach value $values {
    lassign $value name bits
    puts [format "  %-14s data %s" $name [join [lmap bit $bits { [lindex $bit 3] getName }] " "]]
}

# Report setup slack into the bit-0 registers before the edit
extract_corners
proc report_bit0_slack {when} {
    puts "setup slack at the slow corner into the bit-0 port registers, $when"
    foreach value $::values {
        lassign $value name bits
        set register [lindex $bits 0 0]
        set pin [get_pins "[$register getName]/D"]
        set path [find_timing_paths -path_delay max -corner slow -to $pin]
        puts [format "  %-14s %-34s %7.3f" $name [$register getName] [get_property $path slack]]
    }
}
report_bit0_slack "before the ECO"

# Free room in the rows, as runs of adjoining fill cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $inst $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
set runs {}
set fill_count 0
dict for {y fills} $fill_by_row {
    set fills [lsort -integer -index 1 $fills]
    dict set fill_by_row $y $fills
    incr fill_count [llength $fills]
    lassign [lindex $fills 0] inst start end
    foreach fill [lrange $fills 1 end] {
        lassign $fill inst x x_end
        if {$x != $end} {
            lappend runs [list $y $start $end]
            set start $x
        }
        set end $x_end
    }
    lappend runs [list $y $start $end]
}
puts "$fill_count fill cells in [llength $runs] free runs"

# Take room for a cell in the free run nearest a point
proc take_room {x y width} {
    set best -1
    set best_distance inf
    set index 0
    foreach run $::runs {
        lassign $run run_y start end
        if {$end - $start >= $width} {
            set distance [expr {abs($run_y - $y) + max(0, $start - $x, $x - ($end - $width))}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} { error "no free run of [microns $width] um" }
    lassign [lindex $::runs $best] run_y start end
    set place_x [expr {min(max($start, $x), $end - $width)}]
    set place_x [expr {$start + (($place_x - $start) / $::site_width) * $::site_width}]
    set remaining {}
    if {$place_x > $start} { lappend remaining [list $run_y $start $place_x] }
    if {$end > $place_x + $width} { lappend remaining [list $run_y [expr {$place_x + $width}] $end] }
    set ::runs [lreplace $::runs $best $best {*}$remaining]
    return [list $place_x $run_y]
}

# Remove the fill cells under a new cell
proc clear_fill {x y width} {
    set kept {}
    set removed 0
    foreach fill [dict get $::fill_by_row $y] {
        lassign $fill inst fill_x fill_end
        if {$fill_x < $x + $width && $fill_end > $x} {
            odb::dbInst_destroy $inst
            incr removed
        } else {
            lappend kept $fill
        }
    }
    dict set ::fill_by_row $y $kept
    return $removed
}

# Open an incremental routing session ahead of the edits
global_route -start_incremental

# Insert the clamp of each value
# Bit 0 is forced high when bit 11 is high and bits 10 to 1 are low, which
# takes 12'h800 to 12'h801 and passes every other value. The cells go between
# the data net of bit 0 and its enable multiplexer, so the register, the
# multiplexer and the scan path stay as they are.
set clamp_cells {
    high   sg13g2_nor4_1   {A 10 B 9 C 8 D 7}
    middle sg13g2_nor4_1   {A 6 B 5 C 4 D 3}
    low    sg13g2_nor2_1   {A 2 B 1}
    min    sg13g2_nand4_1  {A high B middle C low D 11}
    out    sg13g2_nand2b_1 {A_N 0 B min}
}
set touched {}
set added 0
set fill_removed 0
foreach value $values {
    lassign $value name bits
    lassign [lindex $bits 0] register mux data_pin data_net
    lassign [$mux getLocation] mux_x mux_y
    set prefix eco_range_$name
    foreach {part master inputs} $clamp_cells {
        set cell_master [[ord::get_db] findMaster $master]
        lassign [take_room $mux_x $mux_y [$cell_master getWidth]] x y
        incr fill_removed [clear_fill $x $y [$cell_master getWidth]]
        set inst [odb::dbInst_create $block $cell_master ${prefix}_$part]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output_net [odb::dbNet_create $block ${prefix}_${part}_y]
        [$inst findITerm Y] connect $output_net
        foreach {pin source} $inputs {
            if {[string is integer $source]} {
                set net [lindex $bits $source 3]
                lappend touched $net
            } else {
                set net [$block findNet ${prefix}_${source}_y]
            }
            [$inst findITerm $pin] connect $net
        }
        incr added
    }
    [$mux findITerm $data_pin] disconnect
    [$mux findITerm $data_pin] connect [$block findNet ${prefix}_out_y]
    puts [format "  %-14s %s/%s now on %s_out_y" $name [$mux getName] $data_pin $prefix]
}
puts "added $added cells and removed $fill_removed fill cells"

# Join the new cells' supplies
connect_supplies
check_placement -verbose

# Route the changed nets
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/eco.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options

# Mend antennas that the new wires left
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $flow_dir/eco.drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options
    check_antennas
}

# Fill the rest of the cleared room
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# Write the final database, DEF and netlist
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final.pg.v
puts "wrote $flow_dir/final.odb, final.def and final.v"

# Report on the new extraction
extract_corners
report_bit0_slack "after the ECO"
report_corners
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
