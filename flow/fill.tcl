# Filler cells in every gap of the rows

source [file join [file dirname [info script]] setup.tcl]

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage
