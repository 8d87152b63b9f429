# Detailed route

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations -verbose 1

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
write_paths

save_stage
