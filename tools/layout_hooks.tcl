# Router settings beyond OpenROAD's commands

# Keep repair from buffering nets against crosstalk
set_signoff_parts -noise_cures 0

# Pad no hold end that meets the margin: the repair would otherwise add
# buffers at such ends for coupling and variation, which no limit asks for
set hold_repair_options {-hold_missed_only}

# Bound the tree builder's skew, which it would otherwise spend on timing
set clock_tree_options {-max_skew 0.08}

# End detailed routing after 25 minutes with what is left
set detail_route_options {-droute_time_limit 1500}

# Keep nets on a range of layers, for the clock trunk
proc keep_to_layers {layers nets} {
    set_net_routing -layers $layers {*}$nets
}

# Route nets first and on a range of layers, for the clock trunk
# A length bound has the global router take the nets ahead of the others and
# give way last, so that congestion no longer strips their rule (GRT-0273).
proc route_ahead {layers net_lengths} {
    dict for {net length} $net_lengths {
        set_net_routing -layers $layers -max_length $length $net
    }
}

# Drop the router's own stamp from a written view, whose header the flow
# writes itself
proc drop_tool_stamp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines [lsearch -all -inline -not -regexp [split $text \n] {generated-by: }]
    set file [open $path w]
    puts -nonewline $file [join $lines \n]
    close $file
}
