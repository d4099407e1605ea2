# Global placement

source flow/setup.tcl
read_stage 3_scan_swap
source $flow_dir/regions.tcl
set block [ord::get_db_block]

# Give every cell the stage of its nearest register or macro
# Only registers and macros keep their module's name, so the logic between
# them takes the stage of the nearest one, by a search that starts from all
# of them at once. Nets of more than 32 pins (clocks, resets, enables) do
# not carry a stage, and cells that reach only shared registers stay free.
set stage_of {}
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set stage [expr {[regexp {^u_stage(\d)\.} [$inst getName] -> number] ? $number : 0}]
    dict set stage_of $inst $stage
    lappend queue $inst
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    set stage [dict get $stage_of $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $stage_of $neighbour]} continue
            dict set stage_of $neighbour $stage
            lappend queue $neighbour
        }
    }
}

# Draw each stage's cells into its band for global placement
# No wire crosses a macro row, which blocks Metal1 to Metal4 while Metal5
# runs along it, but the placer counts the straight distance. Left free, it
# put 2,156 of stage 3's registers into the strips of bands 1 and 2 and
# 1,505 of stage 2's into band 3, and their nets went round the rows' west
# ends. A region closes its rows to every other cell, so the regions hold
# only for global placement and are removed before the cells are legalized,
# when the tree, the port buffers and the repairs need rows in every band.
set groups {}
foreach stage {1 2 3} {
    set region [odb::dbRegion_create $block stage$stage]
    $region setRegionType EXCLUSIVE
    lassign [set stage$stage] lx ly ux uy
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    set group [odb::dbGroup_create $region stage$stage]
    lappend groups $group $region
}
set members {0 0 1 0 2 0 3 0}
dict for {inst stage} $stage_of {
    if {$stage == 0 || [[$inst getMaster] isBlock]} continue
    [lindex $groups [expr {2 * ($stage - 1)}]] addInst $inst
    dict incr members $stage
}
puts "cells drawn to their stage band: [dict get $members 1], [dict get $members 2], [dict get $members 3]"

# Place for timing at a density that leaves each stage region room
# The target keeps local density well under the 65% that a stage region may
# reach at placement, since the clock tree and repair add cells later. The
# placer's own repairs stay out of the netlist: they strung the reset
# through 26 buffers in series, 5 ns of a 7.27 ns recovery path, where the
# repair after placement builds it a tree.
global_placement -timing_driven -density 0.60 -random_seed 1 -keep_resize_below_overflow 0

# Remove the regions
foreach {group region} $groups {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

write_stage 4_global_place
