# Functional ECO: the estimate's logic cone swapped on the routed database, placed and globally routed

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl
source $::env(ECO_SWAP)

set db [ord::get_db]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every cell but the new ones keeps its place.
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
}
global_route -start_incremental

# Old cone out
# A net that keeps other pins once the cone is gone is a source of the cone, and its wires go too, so
# that the router draws it anew for its new loads.
set x_sum 0
set y_sum 0
set touched [dict create]
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cone cell $name is not in the layout"
  }
  set box [$inst getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
  set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  dict unset statuses $inst
  odb::dbInst_destroy $inst
}
set centre_x [expr {$x_sum / [llength $eco_removed]}]
set centre_y [expr {$y_sum / [llength $eco_removed]}]
set removed_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed_nets
  }
}

# New cone in
# The cone's inputs are the stage-15 registers' outputs, which keep their nets.
set nets [dict create]
foreach entry $eco_sources {
  lassign $entry key register pin
  set iterm [[$block findInst $register] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$register/$pin drives no net"
  }
  dict set nets $key $net
  dict set touched [$net getName] 1
}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the layout"
  }
  dict set nets $name [odb::dbNet_create $block $name]
}
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot add $name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin key} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [dict get $nets $key]
  }
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}
foreach entry $eco_ends {
  lassign $entry register key
  set iterm [[$block findInst $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $iterm connect [dict get $nets $key]
}
global_connect
puts "ECO swap: [llength $eco_removed] cells and $removed_nets nets removed, [llength $new_insts] cells and\
  [llength $eco_nets] nets added, [dict size $touched] source nets rewired"

# Placement
# Each new cell starts at the mean of the pins that it shares nets with, repeated so that the cone
# settles between its registers. Legalization then moves only the new cells.
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set box [[$other getInst] getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
dict for {inst status} $statuses {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
set moved 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, abs($x - $centre_x) + abs($y - $centre_y))}]
}
puts [format "ECO placement: new cells up to %.1f um from the old cone's centre" [microns $moved]]

# Routes
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Timing on the global routes, with the paths into the estimate
proc report_cone {file} {
  report_checks -path_delay max -to [get_cells u_bps_search.est*] -group_path_count 5 -scenes {slow_func} \
    -digits 1 > $file
  report_checks -path_delay min -to [get_cells u_bps_search.est*] -group_path_count 5 \
    -scenes {fast_func fast_shift} -digits 1 >> $file
}
estimate_parasitics -global_routing
report_cone $::env(STAGE_OUT).swap.paths

# Repairs within the ECO
# Every cell and net of the start layout is held, so that sizing and buffering reach only the new
# cells, their nets and the nets that feed the cone. Held marks set here are cleared afterwards, and
# those of the start layout stay.
set free_nets [dict create]
foreach name [concat $eco_nets [dict keys $touched]] {
  dict set free_nets $name 1
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
dict for {inst status} $statuses {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
write_paths
report_cone $::env(STAGE_OUT).cone.paths

save_stage
