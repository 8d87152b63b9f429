# Power estimate of a layout stage at the typical corner, with the workload's activity
#
# Reads a stage's DEF into OpenROAD with the typical libraries, extracts its wires, takes the switching
# activity of the sustained workload from a sign-off run's activity file (ACTIVITY), and prints the
# power by kind of cell. It is an estimate for comparing layouts: OpenROAD's extraction here gives less
# wire capacitance than the parasitics that sign-off reads, so the switching power comes out lower, and
# the cells that a stage adds have no activity in the file and take the timer's default. The sign-off's
# power check decides.
#
#   DEF=build/eggshell_cpr_power/7_2_power_eco.def ACTIVITY=build/signoff/eggshell_cpr_eco/activity/activity.tcl \
#   MACRO_LIBS="..." openroad -exit -no_init flow/power_estimate.tcl

source [file join [file dirname [file normalize [info script]]] lefs.tcl]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] end]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The output ports carry 10 fF, the load that the sign-off configuration gives them.
set_cmd_units -time ns -capacitance pF
foreach port [get_ports -filter "direction == output"] {
  set_load -pin_load 0.010 $port
}
namespace eval ::so {}
source $::env(ACTIVITY)
report_power

set kinds [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match fake* $cell]} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {[lindex $power 3] == 0} {
    continue
  }
  if {[string match SDFH* $cell] || [string match DFF* $cell]} {
    set kind registers
  } elseif {[string match clkbuf* $name]} {
    set kind "clock buffers"
  } elseif {[string match hold* $name]} {
    set kind "hold cells"
  } elseif {[regexp {^(rebuffer|split|input|output)} $name]} {
    set kind "repair and port buffers"
  } else {
    set kind "other logic"
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind {0 0.0 0.0 0.0}
  }
  lassign [dict get $kinds $kind] count internal switching leakage
  dict set kinds $kind [list [incr count] [expr {$internal + [lindex $power 0]}] \
    [expr {$switching + [lindex $power 1]}] [expr {$leakage + [lindex $power 2]}]]
}
set total 0.0
puts [format "%-24s %7s %9s %9s %9s %9s" kind cells internal switching leakage "total mW"]
dict for {kind values} $kinds {
  lassign $values count internal switching leakage
  set sum [expr {$internal + $switching + $leakage}]
  set total [expr {$total + $sum}]
  puts [format "%-24s %7d %9.3f %9.3f %9.3f %9.3f" $kind $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
puts [format "Logic power estimate: %.3f mW" [expr {$total * 1e3}]]
