# Supply current density and IR drop at 1.25 times peak

source flow/setup.tcl
package require json
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Peak load and the share of the DC limit
# The specification holds every rail, strap and via to 70% of half the
# technology LEF's DC limit, and IR drop to 2% per rail, both at 1.25 times
# the workload's peak current.
set load_scale 1.25
set limit_share [expr {0.7 * 0.5}]
set drop_limit_pct 2.0
set nets {VDD VSS}

# Read the DC limits of the technology LEF
set tech_lef [lindex $lefs 0]
puts "reading DC current limits from $tech_lef"
set lef [open $tech_lef]
set layer_name ""
while {[gets $lef line] >= 0} {
    set line [regsub {#.*} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {$layer_name ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        set layer_type($layer_name) $type
    } elseif {$layer_name ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+(.*);\s*$} $line -> value]} {
        if {![string is double -strict [string trim $value]]} {
            fail "DCCURRENTDENSITY of $layer_name is not a single value: $line"
            continue
        }
        set lef_limit($layer_name) [string trim $value]
    } elseif {$layer_name ne "" && [regexp "^\\s*END\\s+$layer_name\\s*\$" $line]} {
        set layer_name ""
    }
}
close $lef
# Cut layers are taken in mA per cut, which is what the kit's values mean,
# although LEF states a cut layer's density per square micron.
foreach name [lsort [array names lef_limit]] {
    set unit [expr {$layer_type($name) eq "CUT" ? "mA per cut" : "mA/um"}]
    puts [format "  %-10s %6.2f %s, held to %.3f" $name $lef_limit($name) $unit [expr {$lef_limit($name) * $limit_share}]]
}

# Read the layout that the currents were solved on
foreach file $lefs { read_lef $file }
read_def $::env(EM_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
puts "read $::env(EM_DEF)"

# Cut layer between each pair of adjacent routing layers
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set cut [$layer getUpperLayer]
    if {$cut eq "NULL"} continue
    set upper [$cut getUpperLayer]
    if {$upper eq "NULL"} continue
    set cut_between([$layer getName],[$upper getName]) [$cut getName]
}

# Index the supply shapes of a net in 10 um buckets
set bucket_size [expr {10 * $units}]
proc add_to_buckets {table layer box id} {
    upvar #0 $table buckets
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bucket_size}]} {$bx <= $x1 / $::bucket_size} {incr bx} {
        for {set by [expr {$y0 / $::bucket_size}]} {$by <= $y1 / $::bucket_size} {incr by} {
            lappend buckets($layer,$bx,$by) $id
        }
    }
}

proc add_shape {layer box kind} {
    set id [incr ::shape_count]
    lassign $box x0 y0 x1 y1
    set ::shape_box($id) $box
    set ::shape_width($id) [expr {min($x1 - $x0, $y1 - $y0)}]
    set ::shape_kind($id) $kind
    set ::shape_layers($layer) 1
    add_to_buckets shape_buckets $layer $box $id
}

proc index_net {net} {
    foreach table {shape_buckets via_buckets shape_box shape_width shape_kind shape_layers
                   via_box via_cuts via_name via_sum via_rows via_cut via_layers} {
        global $table
        array unset $table
    }
    set ::shape_count 0
    set ::via_count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                add_shape [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] \
                    [string map {FOLLOWPIN rail STRIPE strap DRCFILL fill RING ring} [$wire getWireShapeType]]
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} { set via [$wire getTechVia] }
            lassign [$wire getViaXY] origin_x origin_y
            set cuts 0
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                set placed [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                                 [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                } else {
                    add_shape [$layer getName] $placed "via pad"
                }
            }
            if {$cuts == 0} { fail "via [$via getName] of [$net getName] has no cut"; continue }
            set id [incr ::via_count]
            set ::via_box($id) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            set ::via_cuts($id) $cuts
            set ::via_name($id) [$via getName]
            set ::via_sum($id) 0.0
            set ::via_rows($id) 0
            set ::via_cut($id) $cut_layer
            set ::via_layers($cut_layer) 1
            add_to_buckets via_buckets $cut_layer $::via_box($id) $id
        }
    }

    # Supply pins of macros and cells
    foreach iterm [$net getITerms] {
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro pin" : "cell pin"}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            add_shape [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $kind
        }
    }
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Widest shape of a layer under a point, or 0
# Grid shapes come before the pins of standard cells, which are only taken
# where no rail, strap or pad holds the segment.
proc width_at {layer x y {other_x ""} {other_y ""}} {
    set key "$layer,[expr {$x / $::bucket_size}],[expr {$y / $::bucket_size}]"
    if {![info exists ::shape_buckets($key)]} { return {0 ""} }
    set best(grid) {0 ""}
    set best(cell) {0 ""}
    foreach id $::shape_buckets($key) {
        if {![inside $::shape_box($id) $x $y]} continue
        if {$other_x ne "" && ![inside $::shape_box($id) $other_x $other_y]} continue
        set group [expr {$::shape_kind($id) eq "cell pin" ? "cell" : "grid"}]
        if {$::shape_width($id) > [lindex $best($group) 0]} {
            set best($group) [list $::shape_width($id) $::shape_kind($id)]
        }
    }
    expr {[lindex $best(grid) 0] > 0 ? $best(grid) : $best(cell)}
}

proc via_at {cut_layer x y} {
    set key "$cut_layer,[expr {$x / $::bucket_size}],[expr {$y / $::bucket_size}]"
    if {![info exists ::via_buckets($key)]} { return "" }
    foreach id $::via_buckets($key) {
        if {[inside $::via_box($id) $x $y]} { return $id }
    }
    return ""
}

# Via between two nodes that lie outside it
# The solver's nodes of two straps sit on each strap's own centre line, so a
# narrow via where the straps overlap can lie between them and hold neither.
# The via is then the one that the box spanned by the two nodes overlaps.
proc via_between {cut_layer x0 y0 x1 y1} {
    set span [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    lassign $span sx0 sy0 sx1 sy1
    set found {}
    for {set bx [expr {$sx0 / $::bucket_size}]} {$bx <= $sx1 / $::bucket_size} {incr bx} {
        for {set by [expr {$sy0 / $::bucket_size}]} {$by <= $sy1 / $::bucket_size} {incr by} {
            if {![info exists ::via_buckets($cut_layer,$bx,$by)]} continue
            foreach id $::via_buckets($cut_layer,$bx,$by) {
                lassign $::via_box($id) vx0 vy0 vx1 vy1
                if {$vx0 <= $sx1 && $vx1 >= $sx0 && $vy0 <= $sy1 && $vy1 >= $sy0 && $id ni $found} { lappend found $id }
            }
        }
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
    return ""
}

proc keep_worst {net layer value text} {
    if {![info exists ::worst($net,$layer)] || $value > [lindex $::worst($net,$layer) 0]} {
        set ::worst($net,$layer) [list $value {*}$text]
    }
}

# Read each net's segment currents
set current_dir $::env(EM_CURRENTS)
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "the layout has no net $net_name"; continue }
    index_net $net
    puts "indexed $net_name: $::shape_count shapes, $::via_count vias"

    set path $current_dir/$net_name.current.csv
    if {[catch {open $path} stream]} { fail "cannot read $path"; continue }
    puts "reading $path"
    gets $stream first
    if {$first ne $header} { fail "$path does not start with the segment header: $first"; close $stream; continue }

    set line_number 1
    set unparsed 0
    set unmatched 0
    array unset rows
    array unset carried
    while {[gets $stream line] >= 0} {
        if {[incr line_number] % 200000 == 0} { puts "  line $line_number" }
        set fields [split $line ,]
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        if {[llength $fields] != 7 || ![string is double -strict $x0] || ![string is double -strict $y0] ||
            ![string is double -strict $x1] || ![string is double -strict $y1] || ![string is double -strict $amperes] ||
            [$tech findLayer $layer0] eq "NULL" || [$tech findLayer $layer1] eq "NULL"} {
            if {[incr unparsed] <= 3} { fail "unparsed line $line_number of $path: $line" }
            continue
        }
        set x0 [expr {round($x0 * $units)}]
        set y0 [expr {round($y0 * $units)}]
        set x1 [expr {round($x1 * $units)}]
        set y1 [expr {round($y1 * $units)}]
        set milliamperes [expr {abs($amperes) * 1000.0 * $load_scale}]

        # Metal segment: current over the width of the shape that carries it
        if {$layer0 eq $layer1} {
            lassign [width_at $layer0 $x0 $y0 $x1 $y1] width kind
            if {$width == 0} {
                lassign [width_at $layer0 $x0 $y0] width0 kind0
                lassign [width_at $layer0 $x1 $y1] width1 kind1
                lassign [expr {$width0 < $width1 ? [list $width0 $kind0] : [list $width1 $kind1]}] width kind
                if {"cell pin" in [list $kind0 $kind1]} { set kind "cell pin" }
            }
            if {$width == 0} {
                if {[incr unmatched] <= 3} { fail "segment on line $line_number of $path lies on no $net_name shape" }
                continue
            }
            incr rows($layer0)
            set microns [expr {double($width) / $units}]
            set judged [expr {$kind eq "cell pin" ? "$layer0 cell pins" : $layer0}]
            keep_worst $net_name $judged [expr {$milliamperes / $microns}] \
                [list [format "%.2f %.2f" [expr {double($x0) / $units}] [expr {double($y0) / $units}]] $kind \
                     [format "%.2f um" $microns] $milliamperes]
            continue
        }

        # Via segment: summed over its array
        if {[info exists cut_between($layer0,$layer1)]} {
            set cut $cut_between($layer0,$layer1)
        } elseif {[info exists cut_between($layer1,$layer0)]} {
            set cut $cut_between($layer1,$layer0)
        } else {
            if {[incr unparsed] <= 3} { fail "line $line_number of $path joins $layer0 to $layer1, which are not adjacent" }
            continue
        }
        set id [via_at $cut $x0 $y0]
        if {$id eq ""} { set id [via_at $cut $x1 $y1] }
        if {$id eq ""} { set id [via_between $cut $x0 $y0 $x1 $y1] }
        if {$id eq ""} {
            if {[incr unmatched] <= 3} { fail "via segment on line $line_number of $path lies in no $cut via of $net_name" }
            continue
        }
        incr rows($cut)
        set carried($layer0) 1
        set carried($layer1) 1
        set via_sum($id) [expr {$via_sum($id) + $milliamperes}]
        incr via_rows($id)
    }
    close $stream
    puts "read [expr {$line_number - 1}] segments of $net_name"
    if {$unparsed} { fail "$unparsed lines of $path were not parsed" }
    if {$unmatched} { fail "$unmatched segments of $path lie on no shape of $net_name" }

    # Current per cut of each via array
    # The connections of one array may circulate current between its pads,
    # so their summed magnitude is an upper bound of the array's current.
    foreach id [array names via_sum] {
        if {!$via_rows($id)} continue
        lassign $via_box($id) vx0 vy0 vx1 vy1
        set centre [format "%.2f %.2f" [expr {($vx0 + $vx1) / 2.0 / $units}] [expr {($vy0 + $vy1) / 2.0 / $units}]]
        keep_worst $net_name $via_cut($id) [expr {$via_sum($id) / $via_cuts($id)}] \
            [list $centre $via_name($id) "$via_cuts($id) cuts" $via_sum($id)]
    }

    # Every supply layer must have carried current
    # A layer that holds only the pads of via stacks carries it through the
    # vias that join it.
    foreach layer [concat [array names shape_layers] [array names via_layers]] {
        if {(![info exists rows($layer)] || $rows($layer) == 0) && ![info exists carried($layer)]} {
            fail "$net_name has shapes on $layer but no segment of $path lies there"
        }
        set layer_rows($net_name,$layer) [expr {[info exists rows($layer)] ? $rows($layer) : 0}]
    }
}

# Judge the worst segment of each layer
set table {}
set cell_rows {}
foreach key [lsort [array names worst]] {
    lassign [split $key ,] net_name layer
    lassign $worst($key) density where kind size milliamperes
    if {[string match "* cell pins" $layer]} {
        lappend cell_rows [format "%-4s %-10s %-18s %-10s %9.4f %9.4f mA/um" \
            $net_name [lindex $layer 0] $where $size $milliamperes $density]
        continue
    }
    if {![info exists lef_limit($layer)]} {
        fail "$layer has no DCCURRENTDENSITY in $tech_lef"
        continue
    }
    set limit [expr {$lef_limit($layer) * $limit_share}]
    set margin [expr {100.0 * ($limit - $density) / $limit}]
    set unit [expr {$layer_type($layer) eq "CUT" ? "mA/cut" : "mA/um"}]
    lappend table [format "%-4s %-10s %8d  %-18s %-34s %-10s %9.4f %9.4f %9.4f %-6s %7.1f%%" \
        $net_name $layer $layer_rows($net_name,$layer) $where $kind $size $milliamperes $density $limit $unit $margin]
    if {$density > $limit} {
        fail [format "%s %s at (%s) carries %.4f %s, over %.4f" $net_name $layer $where $density $unit $limit]
    }
}

# Static IR drop of the sign-off run
set drops {}
set report_json $::env(EM_REPORT_JSON)
if {[catch {open $report_json} stream]} {
    fail "cannot read $report_json, so the IR drop is not judged"
} else {
    set report [json::json2dict [read $stream]]
    close $stream
    if {![dict exists $report checks ir items]} {
        fail "$report_json has no ir check"
    } else {
        foreach net_name $nets {
            set found 0
            foreach item [dict get $report checks ir items] {
                if {[dict get $item name] ne "drop/$net_name"} continue
                if {![regexp {^([0-9.eE+-]+) % } [dict get $item text] -> drop]} {
                    fail "drop/$net_name of $report_json has no figure: [dict get $item text]"
                    continue
                }
                set found 1
                set scaled [expr {$drop * $load_scale}]
                set margin [expr {100.0 * ($drop_limit_pct - $scaled) / $drop_limit_pct}]
                lappend drops [format "%-4s %10.3f%% %10.3f%% %8.1f%% %7.1f%%" $net_name $drop $scaled $drop_limit_pct $margin]
                if {$scaled > $drop_limit_pct} { fail [format "%s drops %.3f%% at 1.25 times peak, over %.1f%%" $net_name $scaled $drop_limit_pct] }
            }
            if {!$found} { fail "$report_json has no drop figure for $net_name" }
        }
    }
}

# Write the report
set lines [list "Supply current density and IR drop at 1.25 times peak load" "" \
    "Layout: $::env(EM_DEF)" \
    "Segment currents: [join [lmap net_name $nets { string cat $current_dir/$net_name.current.csv }] {, }]" \
    "IR drop: $report_json" \
    "Limits: [format %.0f [expr {$limit_share * 100}]]% of DCCURRENTDENSITY in [string map [list $::env(PDK_ROOT) {$PDK_ROOT}] $tech_lef], currents scaled by $load_scale" "" \
    [format "%-4s %-10s %8s  %-18s %-34s %-10s %9s %9s %9s %-6s %8s" \
        net layer segments "worst at (um)" shape "width" "current mA" density limit unit margin]]
lappend lines {*}$table "" \
    "Segments inside the supply pins of standard cells are the cells' own metal and are not judged." \
    [format "%-4s %-10s %-18s %-10s %9s %9s" net layer "worst at (um)" width mA density] {*}$cell_rows "" [format "%-4s %11s %11s %9s %8s" net "drop" "x 1.25" limit margin] {*}$drops ""
foreach failure $failures { lappend lines "FAIL $failure" }
set count [llength $failures]
if {$count == 0} {
    lappend lines PASS
} else {
    lappend lines FAIL
}
set out [open $::env(EM_REPORT) w]
puts $out [join $lines \n]
close $out
puts "wrote $::env(EM_REPORT)"
puts [join $lines \n]

# Verdict
if {$count} {
    puts "current density check failed"
    exit 1
}
puts "current density check passed"
