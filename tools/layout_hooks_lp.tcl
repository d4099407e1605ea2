# Router settings of release 2.0 beyond OpenROAD's commands

source tools/layout_hooks.tcl

# Aim the small-buffer clock trees at 0.22 ns of slew at the slow corner, and
# build them from buffers alone
set lp_clock_tree_options {-max_slew 0.22 -no_inverters}
