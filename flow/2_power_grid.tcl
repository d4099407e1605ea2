# Power grid of cma_top

source flow/setup.tcl
read_stage 1_floorplan
source $flow_dir/regions.tcl
set block [ord::get_db_block]

# Supply nets
connect_supplies
set_voltage_domain -power VDD -ground VSS

# Core grid
# TopMetal1 straps of 6 um every 20 um per net, VSS 10 um east of VDD, carry
# the current south from the north taps and feed the Metal1 rails. The rail
# current next to a strap grows with the pitch. On the sign-off workload at
# 1.25 times peak, a 33.3 um pitch left the rails at the strip mouths with
# 0.46 mA/um against the 0.35 allowed, and 20 um cuts that to about 0.27.
# The pitch divides 100 um, so the chip's taps, 100 um apart per net and 50
# um from VDD to VSS, each stay on a strap of their own net. A tap strap
# carries its 23 mA down to the north Metal5 straps at under 4 mA/um. The
# layer is 60% covered.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 20.0 -offset 30.0 -extend_to_boundary

# Wide Metal5 straps in the north margin
# They spread the current of the five taps per net to every TopMetal1 strap,
# 26 um wide so that a tap's 25 mA stays within the Metal5 limit either way.
# The offset counts from the core's lower edge to the first strap's centre.
set strap_width 26.0
set north_offset [expr {[lindex $north_band 1] - [microns [[$block getCoreArea] yMin]] + 2.0 + $strap_width / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing 4.0 -pitch 60.0 \
    -offset $north_offset -number_of_straps 1 -allow_out_of_core

# Metal5 ties across the logic
# The SRAM grid ties the macro columns sideways, so they sit about 1.2 mV
# above the west logic, and the rails at the mouths of the strips between
# the macro rows carried the difference at up to 0.45 mA/um. These straps tie
# the TopMetal1 straps sideways over the west logic, the channel and the
# strips, and pdngen leaves them out over the macros. Each lies midway
# between two rails so that the other net's rail stacks pass beside it,
# which bounds the width to 2 um (1.4 mA within the limit, several times a
# rail's share). A pitch of 16 rows per net, VSS 8 rows above VDD, covers
# 6.6% of Metal5, the top signal layer. The first strap lies 30 um above the
# I/O band and the last below the north macro row.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing [expr {8 * $row_height - 2.0}] \
    -pitch [expr {16 * $row_height}] -offset [expr {34.5 * $row_height}] -number_of_straps 22

# Narrow the rail stacks to four cuts a layer
# A stack the width of the strap blocks every Metal2 and Metal4 track under
# it at each rail. Four cuts carry a rail's share of current within the
# Via1 to Via4 limit.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid
# Metal5 straps cross the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
# and join the TopMetal1 straps above them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build without pins at the strap ends
# The chip feeds each net at its five taps alone, which become the supply
# pins below, so no other strap end at the die edge becomes a pin.
pdngen -dont_add_pins

# Supply taps, five per net on the TopMetal1 straps at the north edge
# The chip's taps stand on a 100 um lattice per net, 50 um from VDD to VSS,
# so they are chosen among the straps that lie on it, every fifth strap.
# Each tap is also the net's supply pin, so the abstract and the GDS offer
# the chip these five points alone.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set lattice [expr {[microns [[$block getCoreArea] xMin]] + 30.0}]
set sources [open $flow_dir/power_sources.toml w]
puts $sources "# Supply taps of $flow_dir/2_power_grid.odb, written by flow/2_power_grid.tcl"
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            set off_lattice [expr {fmod($x - $lattice + 1000.0, 50.0)}]
            if {$off_lattice > 1.0 && $off_lattice < 49.0} continue
            lappend straps [list $x [microns [$wire yMax]]]
        }
    }
    set straps [lsort -real -index 0 $straps]
    if {[llength $straps] < 5} { error "$net_name has [llength $straps] TopMetal1 straps, fewer than its five taps" }
    set taps {}
    set net [$block findNet $net_name]
    set port [odb::dbBTerm_create $net $net_name]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    for {set tap 0} {$tap < 5} {incr tap} {
        lassign [lindex $straps [expr {int(($tap + 0.5) * [llength $straps] / 5)}]] x top
        lappend taps [format {["TopMetal1", %.2f, %.2f]} $x [expr {$top - 2.0}]]

        # Make the tap a pin, the strap's width and 6 um long at its north end
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $top_layer [dbu [expr {$x - 3.0}]] [dbu [expr {$top - 6.0}]] [dbu [expr {$x + 3.0}]] [dbu $top]
        $pin setPlacementStatus FIRM
    }
    puts $sources "sources.$net_name = \[[join $taps {, }]\]"
}
close $sources

write_stage 2_power_grid
