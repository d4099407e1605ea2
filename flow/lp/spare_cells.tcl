# Spare cell groups before the clock tree

source flow/setup.tcl
source flow/corners.tcl
read_stage_corners 6_detail_place 0
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set db [ord::get_db]

# Record the estimated slack before the spares
proc estimated_slack {} {
    estimate_corner slow placement
    set setup [worst_slack -max -corner slow]
    estimate_corner fast placement
    list $setup [worst_slack -min -corner fast]
}
set slack_before [estimated_slack]

# Find the regions of the standard-cell area from the rows
# Rows that the macro halos cut short end at the east edge of the west
# region. East of that edge, rows of the full core width stand only in the
# I/O band and in the strips between the macro rows.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set halo_edge $core_right
set full_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < [$core xMax]} {
        set halo_edge [expr {min($halo_edge, [microns [$box xMax]])}]
    } else {
        lappend full_rows [microns [$box yMin]]
    }
}
set regions [dict create west [list $core_left $core_bottom $halo_edge $core_top]]
set bands {}
foreach y [lsort -real -unique $full_rows] {
    if {[llength $bands] && $y - [lindex $bands end 1] < 0.5 * $row_height} {
        lset bands end 1 [expr {$y + $row_height}]
    } else {
        lappend bands [list $y [expr {$y + $row_height}]]
    }
}
set strip 0
foreach band $bands {
    lassign $band bottom top
    set name [expr {$bottom == $core_bottom ? "io" : "strip[incr strip]"}]
    dict set regions $name [list $halo_edge $bottom $core_right $top]
}

# Centre of a cell in um
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clamp a point into the nearest region
proc into_region {x y} {
    set nearest inf
    dict for {region box} $::regions {
        lassign $box left bottom right top
        set inside_x [expr {min(max($x, $left), $right)}]
        set inside_y [expr {min(max($y, $bottom), $top)}]
        set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set found [list $region $inside_x $inside_y]
        }
    }
    return $found
}

# Find the port register behind an output pin
# Output ports are driven by their scan registers through buffers alone.
proc port_register {bterm} {
    set net [$bterm getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { error "[$bterm getName] has no driving cell" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} { return $inst }
        if {![string match sg13g2_buf_* [$master getName]]} {
            error "[$bterm getName] reaches [$master getName] before a register"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Plan a group beside the port registers of each output value
# The centre is the mean of the value's 12 registers, or the nearest point
# of a region when that mean falls over a macro row.
set value_width 12
set value_bits [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(cap[0-9]_data|res_data)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        dict lappend value_bits ${bus}_[expr {$bit / $value_width * $value_width}] $bterm
    }
}
set groups {}
foreach value [lsort -dictionary [dict keys $value_bits]] {
    set sum_x 0.0
    set sum_y 0.0
    set bterms [dict get $value_bits $value]
    foreach bterm $bterms {
        lassign [cell_centre [port_register $bterm]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [into_region [expr {$sum_x / [llength $bterms]}] [expr {$sum_y / [llength $bterms]}]] region x y
    lappend groups [list $value port $x $y]
}
puts "planned [llength $groups] groups beside the port registers"

# Plan a grid of groups over each region
# A region of W by H on nx by ny groups reaches W/2nx + H/2ny at its
# corners, and takes the fewest groups that reach 190 um. The last 10 um of
# the 200 um limit are left to the cells that the later stages add or move.
set reach_target 190.0
set index 0
dict for {region box} $regions {
    lassign $box left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set plan {}
    for {set ny 1} {$ny <= 20} {incr ny} {
        set room [expr {$reach_target - $height / (2.0 * $ny)}]
        if {$room <= 0} continue
        set nx [expr {int(ceil($width / (2.0 * $room)))}]
        if {![llength $plan] || $nx * $ny < [lindex $plan 0] * [lindex $plan 1]} { set plan [list $nx $ny] }
    }
    lassign $plan nx ny
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend groups [list [format g%02d [incr index]] $region \
                [expr {$left + ($i + 0.5) * $width / $nx}] [expr {$bottom + ($j + 0.5) * $height / $ny}]]
        }
    }
    puts [format "region %-6s x %.2f to %.2f, y %.2f to %.2f um: %d by %d groups, reach %.1f um" \
        $region $left $right $bottom $top $nx $ny [expr {$width / (2.0 * $nx) + $height / (2.0 * $ny)}]]
}

# Farthest placed standard cell from every group centre
proc farthest_cell {groups} {
    set worst {-1.0}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [cell_centre $inst] x y
        set reach inf
        foreach group $groups {
            set reach [expr {min($reach, abs($x - [lindex $group 2]) + abs($y - [lindex $group 3]))}]
        }
        if {$reach > [lindex $worst 0]} { set worst [list $reach [$inst getName] $x $y] }
    }
    return $worst
}

# Add groups at the farthest cell until every cell is within the target
while 1 {
    lassign [farthest_cell $groups] reach name x y
    if {$reach <= $reach_target} break
    lassign [into_region $x $y] region x y
    lappend groups [list [format g%02d [incr index]] $region $x $y]
    puts [format "added group g%02d in %s at %.2f %.2f um for %s, %.1f um away" $index $region $x $y $name $reach]
}
puts [format "planned %d groups, planned reach %.1f um at %s" [llength $groups] $reach $name]

# Contents of a group, largest cells first, with their counts
set general_contents {
    sg13g2_sdfrbp_1 2
    sg13g2_mux2_2 1
    sg13g2_xor2_1 1
    sg13g2_buf_4 1
    sg13g2_a22oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_nand2_2 2
    sg13g2_nor2_2 2
    sg13g2_inv_2 2
}
set port_contents {
    sg13g2_mux2_2 1
    sg13g2_nor4_1 2
    sg13g2_nand4_1 1
    sg13g2_nand2b_1 1
}
set general_cells [concat {*}[lmap {master count} $general_contents { lrepeat $count $master }]]
set port_cells [concat {*}[lmap {master count} $port_contents { lrepeat $count $master }]]
set tie_master sg13g2_tielo
set tie_loads 7
set group_radius 25.0

# Rows and the spans that spares already take in each, in database units
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]

# Rows that reach a point, nearest first
proc rows_near {x y} {
    set found {}
    foreach row $::rows {
        lassign $row row_y left right
        if {$left <= $x && $x <= $right} { lappend found [list [expr {abs($row_y + [dbu $::row_height] / 2 - $y)}] $row] }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Find the free site nearest x in a row for a cell of a width
# Only spares count as taken, since the legalizer moves the rest aside.
proc free_site {row x width} {
    lassign $row row_y left right
    set spans [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
    set snapped [expr {$left + round(double($x - $left) / $::site_width) * $::site_width}]
    set candidates [list $snapped]
    foreach span $spans { lappend candidates [expr {[lindex $span 0] - $width}] [lindex $span 1] }
    set best ""
    foreach start $candidates {
        if {$start < $left || $start + $width > $right} continue
        set clear 1
        foreach span $spans {
            if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} { set clear 0; break }
        }
        if {$clear && ($best eq "" || abs($start - $x) < abs($best - $x))} { set best $start }
    }
    return $best
}

# Create a cell of a group in the nearest free site of one of its rows
# The cell is fixed until the legalizer has moved the existing cells out of
# its way.
proc add_cell {group master_name group_rows x} {
    set master [$::db findMaster $master_name]
    set width [$master getWidth]
    foreach row $group_rows {
        set start [free_site $row [expr {$x - $width / 2}] $width]
        if {$start ne ""} break
    }
    if {$start eq ""} { error "no room for $master_name of group $group" }
    lassign $row row_y left right orient
    dict lappend ::taken $row_y [list $start [expr {$start + $width}]]
    regsub {_[0-9]+$} [string map {sg13g2_ {}} $master_name] {} short
    dict incr ::counts $group,$short
    set inst [odb::dbInst_create $::block $master spare_${group}_$short[dict get $::counts $group,$short]]
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::members $group $inst
    return $inst
}

# Lay each group out over the five rows nearest its centre
# Every fifth cell, largest first, goes into the same row, each beside the
# last, so the group stays within about 20 um of its centre.
set counts [dict create]
set members [dict create]
set tie_nets 0
foreach group $groups {
    lassign $group name region x y
    set centre_x [dbu $x]
    set group_rows [lrange [rows_near $centre_x [dbu $y]] 0 4]
    set masters [expr {$region eq "port" ? $port_cells : $general_cells}]
    for {set i 0} {$i < [llength $masters]} {incr i} {
        set row_index [expr {$i % [llength $group_rows]}]
        add_cell $name [lindex $masters $i] [concat [lrange $group_rows $row_index end] [lrange $group_rows 0 $row_index-1]] $centre_x
    }

    # Tie the inputs in sets of at most 7, each beside its tie cell
    # The pins are taken row by row from the south-west, so a set lies close
    # together and its tie cell goes to the free site nearest its middle.
    set pins {}
    foreach inst [dict get $members $name] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            lappend pins [list $iterm $pin_x $pin_y]
        }
    }
    set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
    set tie_index 0
    for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
        set loads [lrange $pins $first [expr {$first + $tie_loads - 1}]]
        set tie_x [expr {[tcl::mathop::+ {*}[lmap pin $loads { lindex $pin 1 }]] / [llength $loads]}]
        set tie_y [expr {[tcl::mathop::+ {*}[lmap pin $loads { lindex $pin 2 }]] / [llength $loads]}]
        set tie [add_cell $name $tie_master [lrange [rows_near $tie_x $tie_y] 0 4] $tie_x]
        set net [odb::dbNet_create $block spare_${name}_tie[incr tie_index]]
        [$tie findITerm L_LO] connect $net
        foreach load $loads { [lindex $load 0] connect $net }
        incr tie_nets
    }
}

# Record where the existing cells stand, to count what the legalizer moves
set before [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { dict set before $inst [$inst getLocation] }
}

# Legalize the existing cells round the fixed spares
# The cells that it pushes aside are not yet on a clock tree or a route.
connect_supplies
detailed_placement
foreach inst [concat {*}[dict values $members]] { $inst setPlacementStatus PLACED }
check_placement -verbose

# Count the existing cells that the legalizer moved
set moved 0
set farthest 0.0
dict for {inst location} $before {
    lassign $location old_x old_y
    lassign [$inst getLocation] x y
    if {$x != $old_x || $y != $old_y} {
        incr moved
        set farthest [expr {max($farthest, [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
    }
}
puts [format "legalizer moved %d existing cells, the farthest by %.2f um" $moved $farthest]

# Hold every cell of a group within 25 um of its centre
set cell_count 0
set widest 0.0
foreach group $groups {
    lassign $group name region centre_x centre_y
    foreach inst [dict get $members $name] {
        lassign [cell_centre $inst] x y
        set spread [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$spread > $group_radius} {
            error [format "%s stands %.1f um from the centre of %s, more than %.0f um" [$inst getName] $spread $name $group_radius]
        }
        set widest [expr {max($widest, $spread)}]
        incr cell_count
    }
}
puts [format "every spare and tie cell within %.1f um of its group's centre" $widest]

# Keep later repairs off the spares and ties
# Spare flip-flops stay touchable, because the tree builder stops on a
# register marked dont_touch. Their pins are on tie nets alone, so no repair
# has reason to change them.
set kept {}
foreach inst [concat {*}[dict values $members]] {
    if {![[$inst getMaster] isSequential]} { lappend kept [$inst getName] }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets spare_*_tie*]

# Record each group's centre, region and cells in the database
# The spare list is written from the routed database, which keeps them.
foreach group $groups {
    lassign $group name region x y
    odb::dbStringProperty_create $block spare_group:$name \
        [format "%d %.2f %.2f %s %s" [lsearch -exact $groups $group] $x $y $region \
            [lmap inst [dict get $members $name] { $inst getName }]]
}

# Report the groups, the reach on the legalized cells and the slack
lassign [farthest_cell $groups] reach name
puts "spare groups: [llength $groups] ([llength [lsearch -all -index 1 $groups port]] beside the port registers)"
puts "spare and tie cells: $cell_count, tie nets: $tie_nets"
puts [format "worst reach %.1f um at %s" $reach $name]
if {$reach > 200.0} { error "a placed cell lies more than 200 um from every group centre" }
lassign $slack_before setup_before hold_before
lassign [estimated_slack] setup_after hold_after
puts [format "estimated setup slack %.3f ns before the spares and %.3f after, hold %.3f and %.3f" \
    $setup_before $setup_after $hold_before $hold_after]

write_stage 6_spare_cells
