# Placement with the chains stitched: repair, legalization and reports

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
set report [open $::env(STAGE_OUT).rpt w]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "Die %.3f x %.3f um, core %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] \
  [microns [$core dx]] [microns [$core dy]]]
puts $report [format "Cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f %%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Setup slack by path group, which is the capturing clock
puts $report "\nSetup at the slow corner, ideal clocks (ps)"
puts $report [format "%-14s %10s %12s %10s" group WNS TNS failing]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  dict set worst [$path_end path_group_name] [expr {[$path_end slack] * 1e12}]
}
set total [dict map {group slack} $worst {expr 0.0}]
set failing [dict map {group slack} $worst {expr 0}]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set group [$path_end path_group_name]
  dict set total $group [expr {[dict get $total $group] + [$path_end slack] * 1e12}]
  dict incr failing $group
}
dict for {group slack} $worst {
  puts $report [format "%-14s %10.1f %12.1f %10d" $group $slack [dict get $total $group] \
    [dict get $failing $group]]
}

puts $report "\nHold at the slow corner, ideal clocks (ps)"
puts $report [format "%-14s %10s" group WHS]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  puts $report [format "%-14s %10.1f" [$path_end path_group_name] [expr {[$path_end slack] * 1e12}]]
}
close $report

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(STAGE_OUT).paths
report_checks -path_delay min -group_path_count 1 -digits 1 >> $::env(STAGE_OUT).paths
puts [exec cat $::env(STAGE_OUT).rpt]

write_verilog $::env(STAGE_OUT).v
save_stage
