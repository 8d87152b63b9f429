# Timing repair behind the clock tree, at both corners and in both modes

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl

# Port buffers
# Every port that switches gets a buffer of its own, so that the chip sees one cell's pin at the edge and
# the block's timing does not change with the wire outside.
buffer_ports

# Slew, capacitance and fanout
repair_design

# Setup at the slow corner, then hold at both
# The setup margin is kept for what routing adds to the placement's wire estimates, and the hold margin
# for the difference between these estimates and extraction, which was 7 ps on the first routed layout.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
write_paths

save_stage
