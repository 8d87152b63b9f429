# Supply grid change on the routed database of release 1.4: metal alone
#
# The worst static drop of both nets sits at the memories, and most of it builds up in the single-track
# M7 stitches and their cuts between the M8 mesh and the M6 straps (run record Supply grid). More
# stitches share that current: each net gets stitches every grid_stitch_pitch in place of every 5.376 um,
# each one a copy of the net's first stitch moved along x, with the same M6-M7 and M7-M8 cut arrays
# where it crosses the net's M6 straps and M8 mesh. Every copy stands on the same track of its
# three-track period as the first, so none touches a reserved track. No cell is added, removed, moved
# or resized, fill included, and the M9 straps, which are the block's pins, keep their shapes. The new
# shapes may overlap signal wires here: the next stage (grid_route.tcl) routes those nets again.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/grid_settings.tcl

set m7 [$tech findLayer M7]
set track_pitch [$m7 getPitch]
set period [expr {$reserved_m7_period * $track_pitch}]
set pitch [dbu $grid_stitch_pitch]
if {$pitch % $period != 0} {
  error "grid_stitch_pitch $grid_stitch_pitch um is not a whole number of [microns $period] um periods"
}
set stitch_width [dbu $m7_stitch_width]

# Stitches of a net: the M7 wires of its grid, by their centre x, and the cut arrays on them
proc stitches {net} {
  global m7 stitch_width
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        if {"M7" in $layers} {
          lassign [$sbox getViaXY] x y
          dict lappend vias $x [list $via $y [$sbox getWireShapeType]]
        }
      } elseif {[$sbox getTechLayer] eq $m7 && [$sbox getDX] == $stitch_width} {
        dict set wires [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [list [$sbox yMin] [$sbox yMax] $swire]
      }
    }
  }
  return [list $wires $vias]
}

# New stitches of each net
set added {}
set shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  lassign [stitches $net] wires vias
  set xs [lsort -integer [dict keys $wires]]
  set first [lindex $xs 0]
  set last [lindex $xs end]
  lassign [dict get $wires $first] y_low y_high swire
  set template [dict get $vias $first]
  foreach x $xs {
    if {[dict get $wires $x] ne [list $y_low $y_high $swire] || [llength [dict get $vias $x]] != [llength $template]} {
      error "$net_name stitch at [microns $x] um differs from the one at [microns $first] um"
    }
  }
  set count 0
  for {set x [expr {$first + $pitch}]} {$x < $last} {incr x $pitch} {
    if {[dict exists $wires $x]} {
      continue
    }
    set half [expr {$stitch_width / 2}]
    odb::dbSBox_create $swire $m7 [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high STRIPE
    foreach cut $template {
      lassign $cut via y type
      odb::dbSBox_create $swire $via $x $y $type
      incr shapes
    }
    lappend added [list $x $y_low $y_high]
    incr count
    incr shapes
  }
  puts [format "%s: %d stitches from %.3f to %.3f um, %d added at a pitch of %.3f um, %d cut arrays each" \
    $net_name [llength $xs] [microns $first] [microns $last] $count $grid_stitch_pitch [llength $template]]
}
puts "$shapes supply shapes added"

save_stage
