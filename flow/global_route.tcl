# Global route, with timing repair on its wire estimates

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl

# Routing resources
# Every layer keeps a share of its tracks for the detailed router's detours. M7's reserved tracks are
# no tracks at all, so the router never counts them.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt
check_placement -verbose

# Antennas
# The kit's technology LEF states no antenna rules and its library has no diode, so a violation here
# would stop the flow rather than be repaired.
set antenna_violations [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break the antenna rules"
}

estimate_parasitics -global_routing
stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
write_paths

save_stage
