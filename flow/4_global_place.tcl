# Global placement

source flow/setup.tcl
read_stage 3_scan_swap

# Place for timing at a density that leaves each stage region room
# The target keeps local density well under the 65% that a stage region may
# reach at placement, since the clock tree and repair add cells later.
global_placement -timing_driven -density 0.60 -random_seed 1

write_stage 4_global_place
