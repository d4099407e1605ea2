# Router settings beyond OpenROAD's commands

# Keep repair from buffering nets against crosstalk
set_signoff_parts -noise_cures 0

# Bound the tree builder's skew, which it would otherwise spend on timing
set clock_tree_options {-max_skew 0.08}

# End detailed routing after 25 minutes with what is left
set detail_route_options {-droute_time_limit 1500}

# Keep nets on a range of layers, for the clock trunk
proc keep_to_layers {layers nets} {
    set_net_routing -layers $layers {*}$nets
}
