# Floorplan of cma_top

source flow/setup.tcl
source flow/pin_file.tcl

# Read the synthesized netlist
foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design cma_top
set block [ord::get_db_block]

# Measure cells and macros, each flip-flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "cells %.0f um2 with scan, macros %.0f um2 in %d instances" $cell_area $macro_area [llength $macros]]

# Derive the outline from the starting utilization and the aspect
# The die is 1.4 times as wide as it is high. Pins need a margin round the
# core, and the north margin also holds the wide supply straps that spread
# the five taps of each net. The margins are whole sites across and whole
# rows up from the die's corner, so that rows and tracks stay in step.
set utilization 0.52
set aspect 1.4
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set margin_north 75.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Keep an earlier release's outline
# A new implementation in the same footprint gives the core area of that
# release in FLOW_CORE_AREA, and the same rounding then yields its outline.
if {[info exists ::env(FLOW_CORE_AREA)]} {
    set core_area $::env(FLOW_CORE_AREA)
    puts [format "core area %.0f um2 kept from an earlier release" $core_area]
}
set linear [expr {$aspect * ($margin_y + $margin_north) + 2 * $margin_x}]
set constant [expr {2 * $margin_x * ($margin_y + $margin_north) - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_north}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_ux $die_uy]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Bands from south to north
# The I/O band holds the port registers, and three equal stage bands fill
# the rest of the core.
set io_band [expr {round(100.0 / $row_height) * $row_height}]
set channel_width 200.0
set band_height [expr {floor(($core_height - $io_band) / 3 / $row_height) * $row_height}]
set band_bottoms {}
for {set stage 1} {$stage <= 3} {incr stage} {
    lappend band_bottoms [expr {$core_ly + $io_band + ($stage - 1) * $band_height}]
}

# Check that the macro rows fit the derived core
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
# The gap between the two macros of a row is a vertical routing channel
# through all four double rows. At 9.6 um it was the tightest place of the
# global route, since every net from one strip to the next, or from stage
# 1's strip to the I/O band, crosses a row there or goes round its west end.
set pair_gap 40.32
set stack_gap [expr {2 * $row_height}]
set row_width [expr {2 * $macro_width + $pair_gap}]
if {$core_width - $row_width < $channel_width + 100.0} {
    error [format "core %.0f um wide leaves no west channel beside the %.0f um macro rows" $core_width $row_width]
}
if {$band_height - 2 * $macro_height - $stack_gap < 60.0} {
    error [format "stage band %.0f um high leaves no logic strip between its macro rows" $band_height]
}

# Place the macros by query
# Bank A stands at the top of its band with pins down, bank B at the bottom
# with pins up, both flush with the east edge. Half the stack gap separates a
# row from its band's edge, so rows of adjacent bands stand back to back.
set east_x [expr {floor(($core_ux - $macro_width) / $site_width) * $site_width}]
set west_x [expr {floor(($east_x - $pair_gap - $macro_width) / $site_width) * $site_width}]
set placed 0
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_master ||
        ![regexp {u_stage([123])\.u_bank_([ab])_(lo|hi)\.} $name -> stage bank half]} {
        error "macro $name is not a stage bank"
    }
    set bottom [lindex $band_bottoms [expr {$stage - 1}]]
    if {$bank eq "a"} {
        set y [expr {$bottom + $band_height - $stack_gap / 2 - $macro_height}]
        set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
        set orient R0
    } else {
        set y [expr {$bottom + $stack_gap / 2}]
        set orient MX
    }
    set x [expr {$half eq "lo" ? $west_x : $east_x}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 12} { error "found $placed stage bank macros, expected 12" }

# Keep cells off the macro edges
# A halo of 6 um above and below leaves the router room to reach the Metal2
# pins along each macro's pin side. Half the pair gap at the sides keeps
# rows, rails and cells out of the channel between the two macros.
set halo 6.0
set side_halo [expr {$pair_gap / 2}]
cut_rows -halo_width_x $side_halo -halo_width_y $halo
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $side_halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {min([$box xMax] + [dbu $side_halo], [dbu $core_ux])}] [expr {[$box yMax] + [dbu $halo]}]
}

# Place the pins from the pin file
# South pins spread evenly over the core width in file order, and west pins
# stand at a fixed pitch with clk at the middle of the edge.
set pins [read_pin_file $::env(FLOW_PINS)]
set south [lsearch -all -inline -index 0 $pins south]
set west [lsearch -all -inline -index 0 $pins west]
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "pin file lists [llength $pins] ports, the netlist has [llength [$block getBTerms]]"
}
set south_pitch [expr {floor($core_width / [llength $south] / 0.48) * 0.48}]
set first_x [expr {$core_lx + ($core_width - ([llength $south] - 1) * $south_pitch) / 2}]
set first_x [expr {round($first_x / 0.48) * 0.48}]
set index 0
foreach pin $south {
    lassign $pin edge layer port
    place_pin -pin_name $port -layer $layer -location [list [expr {$first_x + $index * $south_pitch}] 0.5] \
        -pin_size {0.3 1.0} -force_to_die_boundary
    incr index
}
set west_pitch 10.08
set middle [expr {round($die_uy / 2 / 0.42) * 0.42}]
set clock_index [lsearch -index 2 $west clk]
set index 0
foreach pin $west {
    lassign $pin edge layer port
    place_pin -pin_name $port -layer $layer -location [list 0.5 [expr {$middle + ($index - $clock_index) * $west_pitch}]] \
        -pin_size {1.0 0.3} -force_to_die_boundary
    incr index
}

# Record the regions for the floorplan check
set regions [open $flow_dir/regions.tcl w]
puts $regions "set io_band {$core_lx $core_ly $core_ux [expr {$core_ly + $io_band}]}"
puts $regions "set channel {$core_lx [expr {$core_ly + $io_band}] [expr {$core_lx + $channel_width}] $core_uy}"
for {set stage 1} {$stage <= 3} {incr stage} {
    set bottom [lindex $band_bottoms [expr {$stage - 1}]]
    puts $regions "set stage$stage {[expr {$core_lx + $channel_width}] $bottom $core_ux [expr {$bottom + $band_height}]}"
}
puts $regions "set north_band {$core_lx $core_uy $core_ux $die_uy}"
close $regions

write_stage 1_floorplan
