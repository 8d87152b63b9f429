# Liberty timing model of the routed block at one corner

source [file join [file dirname [info script]] lefs.tcl]
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]

source [file join [file dirname [info script]] liberty.tcl]
read_corner_liberty $process
read_db $::env(STAGE_IN).odb
read_spef $::env(STAGE_IN)_$corner.spef

# Functional constraints with the tree built, and scan_mode free as in the flow
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
unset_case_analysis [get_ports scan_mode]

write_timing_model -library_name eggshell_cpr_$corner $::env(MODEL_OUT)
