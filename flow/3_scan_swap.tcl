# Scan flip-flop swap

source flow/setup.tcl
read_stage 2_power_grid
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flip-flop for its scan twin
# The twin has the same pins plus SCD and SCE, so each connection is carried
# over by name. SCE joins scan_en now and SCD stays open until the stitch.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
connect_supplies

# Report what is left unswapped
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && ![string match *gcp* [$master getName]]} {
        puts "not swapped: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "swapped $swapped flip-flops to scan flip-flops, $plain left plain"
if {$plain} { error "$plain sequential cells have no scan twin" }

write_stage 3_scan_swap
