# Spare cells on the routed release 1.1

source flow/setup.tcl
source flow/corners.tcl

# Read the routed and filled database of release 1.1
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(SPARE_START)
set clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_trunk_layer-$max_signal_layer
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# Record the slack before the change
extract_corners
proc slack_figures {} {
    list [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
        [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}
set slack_before [slack_figures]

# Regions of the standard-cell area
# Rows that stop short of the core's east edge end at the macros' halos.
# East of that edge cells stand only in the bands of rows that run the full
# width: the I/O band along the south edge and the strips between macro rows.
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_lx core_ly core_ux core_uy
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo_edge $core_ux
set full_rows {}
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    if {[$box xMax] == [$core xMax]} {
        lappend full_rows [microns [$box yMin]]
    } else {
        set halo_edge [expr {min($halo_edge, [microns [$box xMax]])}]
    }
}
set regions [list west [list $core_lx $core_ly $halo_edge $core_uy]]
set strip 0
set band_start ""
foreach y [lsort -real -unique $full_rows] {
    if {$band_start eq ""} {
        set band_start $y
    } elseif {$y - $band_end > 0.5 * $row_height} {
        set name [expr {$band_start == $core_ly ? "io" : "strip[incr strip]"}]
        lappend regions $name [list $halo_edge $band_start $core_ux $band_end]
        set band_start $y
    }
    set band_end [expr {$y + $row_height}]
}
set name [expr {$band_start == $core_ly ? "io" : "strip[incr strip]"}]
lappend regions $name [list $halo_edge $band_start $core_ux $band_end]

# Grid of group centres in each region
# Every placed cell must lie within 200 um (x plus y) of a group centre. A
# region of W by H on a grid of nx by ny reaches W/2nx + H/2ny at its
# corners, and the fewest groups that reach 190 um are placed first.
set reach_target 190.0
set centres {}
foreach {region box} $regions {
    lassign $box lx ly ux uy
    set width [expr {$ux - $lx}]
    set height [expr {$uy - $ly}]
    set best ""
    for {set ny 1} {$ny <= 20} {incr ny} {
        set x_room [expr {$reach_target - $height / (2.0 * $ny)}]
        if {$x_room <= 0} continue
        set nx [expr {int(ceil($width / (2.0 * $x_room)))}]
        if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} { set best [list $nx $ny] }
    }
    lassign $best nx ny
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend centres [list $region $box [expr {$lx + ($i + 0.5) * $width / $nx}] [expr {$ly + ($j + 0.5) * $height / $ny}]]
        }
    }
    puts [format "region %-6s %8.2f %8.2f %8.2f %8.2f um: %d by %d groups, reach %.1f um" \
        $region {*}$box $nx $ny [expr {$width / (2.0 * $nx) + $height / (2.0 * $ny)}]]
}

# Port registers of each output value
# A port bit is driven by its scan register, through buffers only.
set value_width 12
proc driving_register {bterm} {
    set net [$bterm getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { error "[$bterm getName] has no driving cell" }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} { return [$driver getInst] }
        if {![string match sg13g2_buf_* $master]} { error "[$bterm getName] reaches $master before a register" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set port_groups {}
foreach bus {cap1_data cap2_data cap3_data res_data} {
    set bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$bus\\\[*\\\]"]]
    for {set base 0} {$base < $bits} {incr base $value_width} {
        set sum_x 0.0
        set sum_y 0.0
        for {set bit $base} {$bit < $base + $value_width} {incr bit} {
            set box [[driving_register [$block findBTerm "$bus\[$bit\]"]] getBBox]
            set sum_x [expr {$sum_x + [microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
            set sum_y [expr {$sum_y + [microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
        }
        lappend port_groups [list ${bus}_$base [expr {$sum_x / $value_width}] [expr {$sum_y / $value_width}]]
    }
}
puts "found [llength $port_groups] output values"

# Content of the groups
set general_cells {
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_a22oi_1
    sg13g2_o21ai_1 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_inv_2
}
set port_cells {sg13g2_mux2_2 sg13g2_nor4_1 sg13g2_nor4_1 sg13g2_nand4_1 sg13g2_nand2b_1}
set tie_master sg13g2_tielo
set tie_loads 7
set group_radius 25.0

# Free room, as runs of adjoining fill cells in each row
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $inst $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
set runs [dict create]
set fill_count 0
dict for {y fills} $fill_by_row {
    set fills [lsort -integer -index 1 $fills]
    dict set fill_by_row $y $fills
    incr fill_count [llength $fills]
    set row_runs {}
    lassign [lindex $fills 0] inst start end
    foreach fill [lrange $fills 1 end] {
        lassign $fill inst x x_end
        if {$x != $end} {
            lappend row_runs [list $start $end]
            set start $x
        }
        set end $x_end
    }
    lappend row_runs [list $start $end]
    dict set runs $y $row_runs
}
puts "$fill_count fill cells in [tcl::mathop::+ {*}[lmap {y row_runs} $runs { llength $row_runs }]] free runs"

# Take the free sites nearest a point for a cell, within a radius of a centre
# The runs of the rows near the centre are passed in and returned shortened.
proc take_room {rows width x y centre_x centre_y} {
    set half_width [expr {$width / 2}]
    set half_height [expr {[dbu $::row_height] / 2}]
    set best ""
    set best_cost inf
    dict for {row_y row_runs} $rows {
        set index 0
        foreach run $row_runs {
            lassign $run start end
            if {$end - $start >= $width} {
                set place_x [expr {min(max($start, $x - $half_width), $end - $width)}]
                set place_x [expr {$start + (($place_x - $start) / $::site_width) * $::site_width}]
                set cell_x [expr {$place_x + $half_width}]
                set cell_y [expr {$row_y + $half_height}]
                set reach [expr {abs($cell_x - $centre_x) + abs($cell_y - $centre_y)}]
                set cost [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
                if {$reach <= [dbu $::group_radius] && $cost < $best_cost} {
                    set best [list $row_y $index $place_x]
                    set best_cost $cost
                }
            }
            incr index
        }
    }
    if {$best eq ""} { return "" }
    lassign $best row_y index place_x
    lassign [lindex [dict get $rows $row_y] $index] start end
    set remaining {}
    if {$place_x > $start} { lappend remaining [list $start $place_x] }
    if {$end > $place_x + $width} { lappend remaining [list [expr {$place_x + $width}] $end] }
    dict set rows $row_y [lreplace [dict get $rows $row_y] $index $index {*}$remaining]
    return [list $rows $place_x $row_y]
}

# Place one group's cells and ties around a centre, or return nothing
# Spares go largest first nearest the centre. Their inputs are then split,
# in order of position, into sets of at most seven, each with a tie cell
# placed nearest the set's middle, so that no tie net has more than 8 pins.
proc place_group {masters centre_x centre_y} {
    set rows [dict create]
    dict for {row_y row_runs} $::runs {
        if {abs($row_y - $centre_y) <= [dbu [expr {$::group_radius + $::row_height}]]} { dict set rows $row_y $row_runs }
    }
    set placed {}
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        set room [take_room $rows [$master getWidth] $centre_x $centre_y $centre_x $centre_y]
        if {$room eq ""} { return "" }
        lassign $room rows x y
        lappend placed [list $master $x $y]
    }
    set pins {}
    foreach cell [lsort -integer -index 1 $placed] {
        lassign $cell master x y
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                lappend pins [list [lsearch -exact $placed $cell] [$mterm getName] [expr {$x + [$master getWidth] / 2}] $y]
            }
        }
    }
    set ties {}
    set tie [[ord::get_db] findMaster $::tie_master]
    for {set first 0} {$first < [llength $pins]} {incr first $::tie_loads} {
        set loads [lrange $pins $first [expr {$first + $::tie_loads - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap pin $loads { lindex $pin 2 }]] / [llength $loads]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $loads { lindex $pin 3 }]] / [llength $loads]}]
        set room [take_room $rows [$tie getWidth] $x $y $centre_x $centre_y]
        if {$room eq ""} { return "" }
        lassign $room rows tie_x tie_y
        lappend ties [list $tie_x $tie_y [lmap pin $loads { lrange $pin 0 1 }]]
    }
    return [list $rows $placed $ties]
}

# Centres near a planned one, nearest first, inside its region
set search_step 4.0
set search_reach 60.0
proc nearby_centres {x y box} {
    lassign $box lx ly ux uy
    set found {}
    for {set dx -$::search_reach} {$dx <= $::search_reach} {set dx [expr {$dx + $::search_step}]} {
        for {set dy -$::search_reach} {$dy <= $::search_reach} {set dy [expr {$dy + $::search_step}]} {
            set cx [expr {$x + $dx}]
            set cy [expr {$y + $dy}]
            set shift [expr {abs($dx) + abs($dy)}]
            if {$shift > $::search_reach || $cx < $lx || $cx > $ux || $cy < $ly || $cy > $uy} continue
            lappend found [list $shift $cx $cy]
        }
    }
    lmap candidate [lsort -real -index 0 $found] { lrange $candidate 1 2 }
}

# Short name of a cell in spare names: the master without kit and drive
proc short_name {master} {
    regsub {_[0-9]+$} [string map {sg13g2_ {}} $master] {} name
    return $name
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

# Create a placed cell
proc create_cell {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::fill_removed [clear_fill $x $y [$master getWidth]]
    return $inst
}

# Open an incremental routing session ahead of the edits
global_route -start_incremental

# Place a group near its planned centre, and create its cells and tie nets
proc add_group {name region box plan_x plan_y masters} {
    set result ""
    foreach candidate [nearby_centres $plan_x $plan_y $box] {
        lassign $candidate x y
        set result [place_group $masters [dbu $x] [dbu $y]]
        if {$result ne ""} break
    }
    if {$result eq ""} { error "group $name has no room within $::group_radius um of any centre near $plan_x $plan_y" }
    lassign $result rows placed ties
    dict for {row_y row_runs} $rows { dict set ::runs $row_y $row_runs }

    # Create the spares and their ties
    set counts [dict create]
    set spare_insts {}
    set cells {}
    foreach cell $placed {
        lassign $cell master cell_x cell_y
        set short [short_name [$master getName]]
        dict incr counts $short
        set inst [create_cell $master spare_${name}_$short[dict get $counts $short] $cell_x $cell_y]
        lappend spare_insts $inst
        lappend cells $inst
    }
    set tie [[ord::get_db] findMaster $::tie_master]
    set tie_index 0
    foreach tie_cell $ties {
        lassign $tie_cell tie_x tie_y loads
        set short [short_name $::tie_master]
        dict incr counts $short
        set inst [create_cell $tie spare_${name}_$short[dict get $counts $short] $tie_x $tie_y]
        lappend cells $inst
        set net [odb::dbNet_create $::block spare_${name}_tie[incr tie_index]]
        [$inst findITerm L_LO] connect $net
        foreach load $loads {
            lassign $load cell_index pin
            [[lindex $spare_insts $cell_index] findITerm $pin] connect $net
        }
    }
    incr ::cells_added [llength $cells]
    lappend ::group_list [list $name $region $x $y $cells]
    puts [format "  %-12s %-6s centre %8.2f %8.2f um, planned %8.2f %8.2f, %2d cells, %d ties" \
        $name $region $x $y $plan_x $plan_y [llength $cells] [llength $ties]]
    return [list $x $y]
}

# Region that holds a point, or the nearest point of the nearest region
proc region_at {x y} {
    set nearest inf
    foreach {region box} $::regions {
        lassign $box lx ly ux uy
        set inside_x [expr {min(max($x, $lx), $ux)}]
        set inside_y [expr {min(max($y, $ly), $uy)}]
        set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set found [list $region $box $inside_x $inside_y]
        }
    }
    return $found
}

# Place the groups beside the port registers first
# The I/O band is crowded there, and the grid's groups take the room left. A
# value whose registers straddle a macro row has its middle over the macros,
# so its group goes to the nearest point of the nearest region.
set fill_removed 0
set group_list {}
set cells_added 0
foreach group $port_groups {
    lassign $group name x y
    lassign [region_at $x $y] region box x y
    add_group $name port $box $x $y $port_cells
}

# Place the grid's groups
set index 0
set placed_centres {}
foreach centre $centres {
    lassign $centre region box x y
    lappend placed_centres [add_group [format g%02d [incr index]] $region $box $x $y $general_cells]
}

# Add groups where the reach is worst
# A crowded group's centre moves to free room, which can stretch the reach
# beyond the grid's. Groups are added at the cell farthest from every centre
# until each cell of release 1.1 lies within 190 um.
set reach_limit 190.0
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend points [list [$inst getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] inf]
}
proc update_reach {centre_x centre_y} {
    set ::points [lmap point $::points {
        lassign $point name x y reach
        list $name $x $y [expr {min($reach, abs($x - $centre_x) + abs($y - $centre_y))}]
    }]
}
foreach centre $placed_centres { update_reach {*}$centre }
while 1 {
    set worst [lindex [lsort -real -decreasing -index 3 $points] 0]
    lassign $worst cell x y reach
    puts [format "worst reach %.1f um at %s (%.2f %.2f)" $reach $cell $x $y]
    if {$reach <= $reach_limit} break
    lassign [region_at $x $y] region box x y
    update_reach {*}[add_group [format g%02d [incr index]] $region $box $x $y $general_cells]
}
puts [format "cells of release 1.1 within reach: %d, worst %.1f um" [llength $points] $reach]
puts "placed [llength $group_list] groups, $cells_added cells, and removed $fill_removed fill cells"

# Join the new cells' supplies
connect_supplies
check_placement -verbose

# Route the tie nets
global_route -end_incremental
detailed_route -output_drc $flow_dir/spare.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options

# Mend antennas that the rerouted wires left
# Rerouted long nets can break the rule again, so the repair is tried up to
# three times.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "antenna repair, round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $flow_dir/spare.drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1 {*}$detail_route_options
}
if {[check_antennas]} { error "antenna violations remain after three repairs" }

# Fill the rest of the cleared room
filler_placement -prefix SPARE_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# Write the final database, DEF and netlist
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final.pg.v
puts "wrote $flow_dir/final.odb, final.def and final.v"

# Compare each net of release 1.1 with the start DEF
# A net counts as rerouted when its routing statement differs, and as
# reconnected when its list of pins does.
proc def_nets {path} {
    set nets [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "NETS *" $line]} break
    }
    set name ""
    while {[gets $file line] >= 0} {
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> next]} {
            if {$name ne ""} { dict set nets $name [list $pins $routes] }
            set name $next
            set pins ""
            set routes ""
            set in_routes 0
        }
        if {[string match "*+ ROUTED*" $line]} { set in_routes 1 }
        if {$in_routes} { append routes $line } else { append pins $line }
    }
    if {$name ne ""} { dict set nets $name [list $pins $routes] }
    close $file
    return $nets
}
set start_nets [def_nets $::env(SPARE_START_DEF)]
set final_nets [def_nets $flow_dir/final.def]
set rerouted {}
set reconnected {}
dict for {name start} $start_nets {
    if {![dict exists $final_nets $name]} {
        lappend reconnected $name
        continue
    }
    lassign $start start_pins start_routes
    lassign [dict get $final_nets $name] final_pins final_routes
    if {$final_pins ne $start_pins} { lappend reconnected $name }
    if {$final_routes ne $start_routes} { lappend rerouted $name }
}
set added 0
foreach name [dict keys $final_nets] {
    if {![dict exists $start_nets $name]} { incr added }
}
puts "nets of release 1.1: [dict size $start_nets], rerouted [llength $rerouted], reconnected [llength $reconnected]"
puts "nets added: $added"
foreach name [lrange [lsort $rerouted] 0 19] { puts "  rerouted $name" }
foreach name $reconnected { puts "  reconnected $name" }
if {[llength $reconnected]} { error "[llength $reconnected] nets of release 1.1 changed their connections" }
unset start_nets final_nets

# Nearest leaf nets of the clk tree with a load to spare, for each group
# The tree is walked from the clk port through its buffers, inverters and
# clock gates. A leaf drives flip-flops alone, which leaves out the SRAMs'
# early clock nets, and not through an odd number of inverters. The nearest
# free-running leaf and the nearest leaf behind a clock gate are listed. The
# fanout limit of 8 makes a leaf with 8 loads full.
set max_fanout 8
set leaves {}
set queue [list [list [[$block findBTerm clk] getNet] 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gated inverted
    set sinks 0
    set macros 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads $iterm
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_dlygate* { lappend queue [list [[$inst findITerm X] getNet] $gated $inverted] }
            sg13g2_inv_* { lappend queue [list [[$inst findITerm Y] getNet] $gated [expr {!$inverted}]] }
            sg13g2_*lgcp* { lappend queue [list [[$inst findITerm GCLK] getNet] 1 $inverted] }
            default { if {[[$inst getMaster] isBlock]} { incr macros } else { incr sinks } }
        }
    }
    if {$sinks && !$macros && !$inverted && [llength $loads] < $max_fanout} {
        lappend leaves [list $gated [$net getName] [llength $loads] [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]]
    }
}
puts "leaf nets of clk with a load to spare: [llength [lsearch -all -index 0 $leaves 0]] free-running, [llength [lsearch -all -index 0 $leaves 1]] gated"

# Write the spare list
proc nearest_leaf {x y gated} {
    set best ""
    set best_distance inf
    foreach leaf [lsearch -all -inline -index 0 $::leaves $gated] {
        lassign $leaf gated net loads points
        foreach point $points {
            lassign $point point_x point_y
            set distance [expr {abs([microns $point_x] - $x) + abs([microns $point_y] - $y)}]
            if {$distance < $best_distance} {
                set best [list $net $loads]
                set best_distance $distance
            }
        }
    }
    format "%s %d %.1f" {*}$best $best_distance
}
set list_file [open $flow_dir/spares.txt w]
puts $list_file "# Spare cell groups of cma_top release 1.2, written by flow/spare_cells.tcl"
puts $list_file "# group <name> <centre x um> <centre y um> <region> <cells> <free-running leaf net of clk> <its loads> <distance um> <gated leaf net> <its loads> <distance um>"
puts $list_file "# cell <group> <instance> <master> <centre x um> <centre y um>"
foreach group $group_list {
    lassign $group name region x y cells
    puts $list_file [format "group %s %.2f %.2f %s %d %s %s" $name $x $y $region [llength $cells] [nearest_leaf $x $y 0] [nearest_leaf $x $y 1]]
    foreach inst $cells {
        set box [$inst getBBox]
        puts $list_file [format "cell %s %s %s %.2f %.2f" $name [$inst getName] [[$inst getMaster] getName] \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
close $list_file
puts "wrote $flow_dir/spares.txt"

# Report on the new extraction
extract_corners
set slack_after [slack_figures]
puts "slack before and after the spares, ns"
foreach label {"setup slow" "setup fast" "hold slow" "hold fast"} before $slack_before after $slack_after {
    puts [format "  %-11s %7.3f %7.3f" $label $before $after]
}
report_corners
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
