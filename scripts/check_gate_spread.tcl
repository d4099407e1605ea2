# Clock gate register spread check

source scripts/verdict.tcl
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set reach $::env(GATE_REACH)
puts "checking $::env(CHECK_DB): every clock gate within $reach um of each of its registers"

# Centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register clock pins below a net, through clock buffers and inverters
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend found {*}[registers_below [$pin getNet]] }
            }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend found $inst
        } else {
            fail "[$inst getName] ([$master getName]) is below a clock gate and is neither a register nor a clock buffer"
        }
    }
    return $found
}

# Measure each gate
set gates 0
set far_gates 0
set worst {0.0 "" ""}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    incr gates
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} { fail "clock gate [$inst getName] drives nothing"; continue }
    set registers [registers_below [$output getNet]]
    if {![llength $registers]} { fail "clock gate [$inst getName] clocks no register"; continue }
    lassign [centre $inst] gate_x gate_y
    set farthest 0.0
    set farthest_register ""
    foreach register $registers {
        lassign [centre $register] x y
        set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        if {$distance > $farthest} { set farthest $distance; set farthest_register [$register getName] }
    }
    puts [format "gate %s: %d registers, farthest %.1f um" [$inst getName] [llength $registers] $farthest]
    if {$farthest > [lindex $worst 0]} { set worst [list $farthest [$inst getName] $farthest_register] }
    if {$farthest > $reach} { incr far_gates }
}
if {!$gates} { fail "$::env(CHECK_DB) holds no clock gate" }
puts [format "clock gates: %d, farthest register %.1f um from %s (%s)" $gates {*}$worst]
puts "gates with a register farther than $reach um: $far_gates"
if {$far_gates} { fail "$far_gates of $gates clock gates have a register farther than $reach um" }
report_verdict "clock gate register spread"
