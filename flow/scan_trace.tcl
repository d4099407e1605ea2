# Scan tracing for the stitch and the floorplan check

# Port that a clock pin hangs from, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        switch -glob [[[$driver getInst] getMaster] getName] {
            sg13g2_buf_* - sg13g2_inv_* { set pin A }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
            default { return "" }
        }
        set net [[[$driver getInst] findITerm $pin] getNet]
    }
    return ""
}

# Input pins that a net reaches, through buffers
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} { lappend loads {*}[net_loads $next] }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# A flip-flop whose Q feeds only the D pin of another flip-flop may be the
# first stage of a synchronizer, which must not drive a scan output.
proc feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set loads [lsearch -all -inline -not -glob [lmap iterm [net_loads $net] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? "scan" : $iterm}
    }] scan]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]}
}
