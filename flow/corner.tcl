# One corner of a saved stage, for the timing checks of our own

set flow_dir [file dirname [file normalize [info script]]]
set_thread_count 4
source $flow_dir/lefs.tcl

# Libraries
# One file of each group and threshold voltage. The macros have a typical view only, which both corners take.
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS FF}} {
  error "Corner $corner is neither SS nor FF"
}
source $flow_dir/liberty.tcl
read_corner_liberty $corner

# Design and constraints
read_db $::env(STAGE_IN).odb
set stage [file tail $::env(STAGE_IN)]
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Clock tree
# A built tree leaves no net that drives more than this many register clock pins. Before the tree the
# switch of a lane drives about 400 of them and that of the core several thousand.
set leaf_limit 100

proc largest_leaf {pins} {
  set counts [dict create]
  foreach pin $pins {
    dict incr counts [get_full_name [get_nets -of_objects $pin]]
  }
  return [tcl::mathfunc::max 0 {*}[dict values $counts]]
}

set tree_built 1
foreach clock [all_clocks] {
  if {[largest_leaf [all_registers -clock $clock -clock_pins]] > $leaf_limit} {
    set tree_built 0
  }
}
# The constraints propagate every clock behind a tree, as they do with clock_tree_built set.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
# Drivers that a SPEF file leaves without parasitics are kept, so that a check can refuse a path through one.
set unannotated [dict create]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "parasitics from [file tail $::env(SPEF)]"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [lrange [split [string trim [sta::redirect_string_end]] "\n"] 2 end] {
    dict set unannotated [string trim $line] 1
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
