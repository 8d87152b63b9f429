# First global placement, which the scan chains are stitched by

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

global_placement -timing_driven -density $place_density

save_stage
