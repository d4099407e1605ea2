# Floorplan and scan check of the placed design

source flow/setup.tcl
source flow/pin_file.tcl
source flow/scan_trace.tcl
source scripts/verdict.tcl

# Read the placed design
foreach lef $lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
source $::env(CHECK_REGIONS)
puts "checking $::env(CHECK_DEF)"

proc box_area {box} { lassign $box lx ly ux uy; expr {max(0.0, $ux - $lx) * max(0.0, $uy - $ly)} }
proc overlap {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    box_area [list [expr {max($alx, $blx)}] [expr {max($aly, $bly)}] [expr {min($aux, $bux)}] [expr {min($auy, $buy)}]]
}
proc bbox {object} {
    set box [expr {[catch {$object getBBox} inner] ? $object : $inner}]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
set core [bbox [$block getCoreArea]]
set die [bbox [$block getDieArea]]
set core_area [box_area $core]

# Outline: 1.4 to 1 with the long side south
set aspect [expr {([lindex $die 2] - [lindex $die 0]) / ([lindex $die 3] - [lindex $die 1])}]
puts [format "outline aspect %.3f" $aspect]
if {abs($aspect - 1.4) > 0.014} { fail [format "outline aspect %.3f is not 1.4" $aspect] }

# Starting utilization of the scan-inserted netlist
set start_area 0.0
set file [open $::env(CHECK_START_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $file
set start_utilization [expr {100.0 * $start_area / $core_area}]
puts [format "starting utilization %.2f%%" $start_utilization]
# A release laid out again in an earlier footprint keeps that core, so its
# own netlist starts where it falls, and the core is checked instead
if {[info exists ::env(CHECK_KEPT_CORE)]} {
    set kept $::env(CHECK_KEPT_CORE)
    puts [format "core area %.2f um2, kept from %.2f um2" $core_area $kept]
    if {abs($core_area - $kept) > 1.0} { fail [format "core area %.2f um2 is not the kept %.2f um2" $core_area $kept] }
} elseif {abs($start_utilization - 52.0) > 0.5} {
    fail [format "starting utilization %.2f%% is not 52%%" $start_utilization]
}

# Macros: bank A at the top of its band upright, bank B at the bottom mirrored
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [bbox $inst]
    lappend macro_boxes $box
    if {![regexp {u_stage([123])\.u_bank_([ab])_(lo|hi)\.} $name -> stage bank half]} {
        fail "macro $name belongs to no stage bank"
        continue
    }
    set band [set stage$stage]
    set middle [expr {([lindex $band 1] + [lindex $band 3]) / 2}]
    set orient [$inst getOrient]
    if {$bank eq "a" && ($orient ne "R0" || [lindex $box 1] < $middle || [lindex $box 3] > [lindex $band 3])} {
        fail "macro $name ($orient) is not upright at the top of stage $stage"
    }
    if {$bank eq "b" && ($orient ne "MX" || [lindex $box 3] > $middle || [lindex $box 1] < [lindex $band 1])} {
        fail "macro $name ($orient) is not mirrored at the bottom of stage $stage"
    }
    if {$half eq "hi" && [lindex $core 2] - [lindex $box 2] > 0.48} {
        fail "macro $name is not flush with the east edge"
    }
    if {[overlap $box $channel] > 0 || [overlap $box $io_band] > 0} {
        fail "macro $name reaches into the west channel or the I/O band"
    }
}
puts "macros checked: [llength $macro_boxes]"
if {[llength $macro_boxes] != 12} { fail "[llength $macro_boxes] macros, expected 12" }

# Keep-outs: a placement blockage of at least 5 um round each macro
set blockages [lmap blockage [$block getBlockages] { bbox [$blockage getBBox] }]
foreach box $macro_boxes {
    lassign $box lx ly ux uy
    set halo [list [expr {$lx - 5}] [expr {$ly - 5}] [expr {min($ux + 5, [lindex $core 2])}] [expr {$uy + 5}]]
    set covered 0
    foreach blockage $blockages {
        if {[overlap $blockage $halo] >= [box_area $halo] - 0.01} { set covered 1 }
    }
    if {!$covered} { fail "macro at $box has no 5 um keep-out" }
}

# Standard cells: none in a keep-out, and stage regions at most 65%
set region_names {stage1 stage2 stage3}
foreach region $region_names { set cell_area($region) 0.0 }
set misplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
    set box [bbox $inst]
    foreach blockage $blockages {
        if {[overlap $box $blockage] > 0} { incr misplaced }
    }
    foreach region $region_names {
        set cell_area($region) [expr {$cell_area($region) + [overlap $box [set $region]]}]
    }
}
if {$misplaced} { fail "$misplaced cells lie in a keep-out" }
foreach region $region_names {
    set free [box_area [set $region]]
    foreach blockage $blockages { set free [expr {$free - [overlap $blockage [set $region]]}] }
    set density [expr {100.0 * $cell_area($region) / $free}]
    puts [format "%s region density %.1f%%" $region $density]
    if {$density > 65.0} { fail [format "%s region is %.1f%% full, over 65%%" $region $density] }
}

# Supply straps: no Metal5 in the I/O band
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
            if {[$wire getWireShapeType] ne "STRIPE"} continue
            if {[overlap [bbox $wire] $io_band] > 0} { fail "$net_name has a Metal5 strap in the I/O band" }
        }
    }
}

# Pins against the pin file: side, layer and order
set expected [read_pin_file $::env(FLOW_PINS)]
set signal_ports [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]
if {[llength $expected] != [llength $signal_ports]} {
    fail "pin file lists [llength $expected] ports, the design has [llength $signal_ports]"
}
set last(south) -1
set last(west) -1
foreach entry $expected {
    lassign $entry edge layer port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "pin $port is not in the design"; continue }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set pin_box [bbox $box]
    set pin_layer [[$box getTechLayer] getName]
    if {$pin_layer ne $layer} { fail "pin $port is on $pin_layer, not $layer" }
    switch $edge {
        south { set on_edge [expr {[lindex $pin_box 1] == [lindex $die 1]}]; set place [lindex $pin_box 0] }
        west { set on_edge [expr {[lindex $pin_box 0] == [lindex $die 0]}]; set place [lindex $pin_box 1] }
        default { set on_edge 0; set place 0 }
    }
    if {!$on_edge} { fail "pin $port is not on the $edge edge" }
    if {$place <= $last($edge)} { fail "pin $port is out of order on the $edge edge" }
    set last($edge) $place
}
set clock_box [bbox [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]]
if {abs(([lindex $clock_box 1] + [lindex $clock_box 3]) / 2 - [lindex $die 3] / 2) > 5.0} {
    fail "clk is not at the middle of the west edge"
}
puts "pins checked: [llength $expected]"

# Whether a net reaches a port, through buffers
proc drives_port {net port} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
            [drives_port [[$inst findITerm X] getNet] $port]} { return 1 }
    }
    return 0
}

# Input pins that a scan net reaches, through the buffers, delay cells and
# inverter pairs that hold repair puts on a routed design
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_dlygate* { set next [[$inst findITerm X] getNet] }
            sg13g2_inv_* { set next [[$inst findITerm Y] getNet] }
            default { set next "" }
        }
        if {$next eq ""} {
            lappend loads $iterm
        } elseif {$next ne "NULL"} {
            lappend loads {*}[scan_loads $next]
        }
    }
    return $loads
}

# Scan chains: eight on clk and one on ring_clk, each from its scan_in to its scan_out
set chain_domains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk}
set chained 0
set chain_members {}
set core_lengths {}
dict for {bit domain} $chain_domains {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set tail ""
    while 1 {
        set links [lsearch -all -inline -not -exact [lmap iterm [scan_loads $net] {
            expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : ""}
        }] ""]
        if {[llength $links] != 1} break
        set inst [[lindex $links 0] getInst]
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne $domain} { fail "chain $bit on $domain holds [$inst getName] clocked from $root" }
        incr length
        dict set chain_members [$inst getName] 1
        set tail $inst
        set net [[$inst findITerm Q] getNet]
    }
    set reaches_port 0
    foreach iterm [scan_loads $net] {
        set gate [$iterm getInst]
        if {[string match sg13g2_and2_* [[$gate getMaster] getName]] && [drives_port [[$gate findITerm X] getNet] "scan_out\[$bit\]"]} {
            set reaches_port 1
        }
    }
    if {!$reaches_port} { fail "chain $bit does not end on scan_out\[$bit\]" }
    if {$tail ne "" && [feeds_one_flop $tail]} { fail "chain $bit ends on [$tail getName], which may be a synchronizer's first stage" }
    puts "chain $bit on $domain: $length flip-flops"
    incr chained $length
    if {$domain eq "clk"} { lappend core_lengths $length }
}

# Whether a clock pin hangs on a tie cell
# The kit's LEF gives the tie outputs of sg13g2_tielo no direction, so the
# driver is found by its master rather than by its pin.
proc tied_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Count the scan flip-flops that a chain must hold
# Spare flip-flops have their clock tied off and stay out of the chains.
set scan_flops 0
set tied_flops 0
set unchained {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[tied_clock $inst]} { incr tied_flops; continue }
    incr scan_flops
    if {![dict exists $chain_members [$inst getName]]} { lappend unchained [$inst getName] }
}
puts "scan flip-flops with a tied clock, left out: $tied_flops"
if {$chained != $scan_flops} {
    set missing [expr {[llength $unchained] ? ", missing [join [lrange $unchained 0 2] {, }]" : ""}]
    fail "chains hold $chained of $scan_flops scan flip-flops$missing"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "clk chains are not balanced: $core_lengths"
}

# Routing layers of the flow
if {$min_signal_layer ne "Metal1" || $max_signal_layer ne "Metal5"} {
    fail "signals are set to route on $min_signal_layer to $max_signal_layer, not Metal1 to Metal5"
}

report_verdict "floorplan"
