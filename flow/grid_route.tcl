# Routing after the supply grid change: the signal nets in the way of the new supply shapes
#
# A signal net with a wire or via on M7 closer than the M7 spacing to a supply wire or cut of M7 loses
# its wires and is routed again. Before the change no such net existed (the router ended with no
# violation), so these are the nets that the new stitches block. Nothing else moves.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl
source $flow_dir/m7_shapes.tcl

set m7 [$tech findLayer M7]

# M7 boxes of the supply nets, wires and cut arrays, joined for each x at which they stand, and
# filed by the micron of x that they cover
set spans {}
proc add_span {x x1 y1 x2 y2} {
  global spans
  if {[dict exists $spans $x]} {
    lassign [dict get $spans $x] u1 v1 u2 v2
    set x1 [expr {min($x1, $u1)}]
    set y1 [expr {min($y1, $v1)}]
    set x2 [expr {max($x2, $u2)}]
    set y2 [expr {max($y2, $v2)}]
  }
  dict set spans $x [list $x1 $y1 $x2 $y2]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach box [sbox_m7_boxes $sbox] {
        lassign $box x1 y1 x2 y2
        add_span [expr {($x1 + $x2) / 2}] $x1 $y1 $x2 $y2
      }
    }
  }
}
set micron [dbu 1.0]
set files {}
dict for {x box} $spans {
  lassign $box x1 y1 x2 y2
  for {set bin [expr {$x1 / $micron - 1}]} {$bin <= $x2 / $micron + 1} {incr bin} {
    dict lappend files $bin $box
  }
}
puts "[dict size $spans] supply columns on M7"

# Signal nets in the way
set spacing [$m7 getSpacing]
set blocked {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set items [odb::dbWireShapeItr]
  $items begin [$net getWire]
  while {[$items next $shape]} {
    if {[$shape isVia]} {
      set box [via_m7_box $shape]
    } elseif {[[$shape getTechLayer] getName] eq "M7"} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      continue
    }
    if {[llength $box] == 0} {
      continue
    }
    lassign $box x1 y1 x2 y2
    set bin [expr {($x1 + $x2) / 2 / $micron}]
    if {![dict exists $files $bin]} {
      continue
    }
    foreach other [dict get $files $bin] {
      lassign $other u1 v1 u2 v2
      if {$x1 < $u2 + $spacing && $x2 > $u1 - $spacing && $y1 < $v2 + $spacing && $y2 > $v1 - $spacing} {
        dict set blocked [$net getName] 1
        break
      }
    }
    if {[dict exists $blocked [$net getName]]} {
      break
    }
  }
}
puts "[dict size $blocked] signal nets have M7 wires or vias in the way of the supply shapes"

# Routing
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach name [dict keys $blocked] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
write_paths
save_stage
