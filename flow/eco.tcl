# Last timing repairs on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Repairs
# Hold is repaired on extracted wires with a margin for the change that rerouting brings. Only new and
# resized cells may move in legalization, so that the routed neighbours keep their wires, and the
# router then mends the nets that the repairs touched.
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [$inst getMaster]
  }
}
# A layout that meets setup and hold everywhere is left as it is, because the repairs would still pad
# ends that meet hold narrowly.
proc worst_slack {delay} {
  set worst 1.0
  foreach scene [sta::scenes] {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -scenes [$scene name]] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return $worst
}
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
puts [format "Routed worst slack: setup %.1f ps, hold %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set kept {}
dict for {inst master} $masters {
  if {[$inst getMaster] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations -verbose 1
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
report_checks -path_delay min -group_path_count 1 -scenes {fast_func fast_shift} -digits 1 > $::env(STAGE_OUT).paths

save_stage
