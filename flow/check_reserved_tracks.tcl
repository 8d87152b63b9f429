# Wires off the M7 tracks reserved for the chip's buses: signal wires and vias, and the supply nets'
# special wires and vias. With RESERVED_FAULT=supply, a VDD wire is first drawn on a reserved track of
# the database in memory, so that the check is seen to fail on it; nothing is written back.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A derivative's settings, read after the frozen design's and overriding them
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  foreach settings $::env(LAYOUT_SETTINGS) {
    source $settings
  }
}
set_thread_count 4
source $flow_dir/lefs.tcl
read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stage [file tail $::env(STAGE_IN)]
set failures {}

# Reserved tracks
# The floorplan lays M7 as two grids of three pitches, one pitch apart, so the third track of each
# period has no track. Those centre lines are what a signal wire must keep off.
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
set grid [$block findTrackGrid $m7]
set period [expr {$reserved_m7_period * $pitch}]
set used {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
  lassign [$grid getGridPatternX $i] origin count step
  if {$step != $period} {
    lappend failures "M7 grid $i has a step of $step, not $period"
  }
  lappend used [expr {$origin % $period}]
}
set reserved {}
foreach offset $used {
  for {set n 1} {$n < $reserved_m7_period} {incr n} {
    set candidate [expr {($offset + $n * $pitch) % $period}]
    if {$candidate ni $used && $candidate ni $reserved} {
      lappend reserved $candidate
    }
  }
}
if {[llength $used] != $reserved_m7_period - 1 || [llength $reserved] != 1} {
  lappend failures "M7 grids at offsets $used leave [llength $reserved] free tracks in a period, not one"
}
set reserved_offset [lindex $reserved 0]

# Whether an x range covers a reserved centre line
proc covers_reserved {low high} {
  global period reserved_offset
  set first [expr {$reserved_offset + int(ceil(double($low - $reserved_offset) / $period)) * $period}]
  return [expr {$first > $low && $first < $high}]
}

source $flow_dir/m7_shapes.tcl

# A supply wire on a reserved track, drawn only to see the check fail
if {[info exists ::env(RESERVED_FAULT)] && $::env(RESERVED_FAULT) ne ""} {
  if {$::env(RESERVED_FAULT) ne "supply"} {
    error "RESERVED_FAULT is supply or unset, not $::env(RESERVED_FAULT)"
  }
  set core [$block getCoreArea]
  set centre [expr {$reserved_offset + (([$core xMin] + [$core dx] / 2 - $reserved_offset) / $period) * $period}]
  set half [expr {[$m7 getWidth] / 2}]
  set fault_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $fault_wire $m7 [expr {$centre - $half}] [$core yMin] [expr {$centre + $half}] [$core yMax] STRIPE
  puts [format "Fault: a VDD wire drawn on the reserved M7 track at x %.3f um" [ord::dbu_to_microns $centre]]
}

# Signal wires
set routed_nets 0
set m7_shapes 0
set offenders {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set box [via_m7_box $shape]
      set range [expr {[llength $box] ? [list [lindex $box 0] [lindex $box 2]] : {}}]
    } elseif {[[$shape getTechLayer] getName] eq "M7"} {
      set range [list [$shape xMin] [$shape xMax]]
    } else {
      set range {}
    }
    if {[llength $range] == 0} {
      continue
    }
    incr m7_shapes
    if {[covers_reserved {*}$range]} {
      lappend offenders [format "%s at x %.3f to %.3f um, y %.3f um" [$net getName] \
        [ord::dbu_to_microns [lindex $range 0]] [ord::dbu_to_microns [lindex $range 1]] [ord::dbu_to_microns [$shape yMin]]]
    }
  }
}
# Supply wires
# Special wires on M7 and the M7 part of each special via, placed at the via's origin.
set supply_nets 0
set supply_m7_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set ranges {}
      foreach box [sbox_m7_boxes $sbox] {
        lappend ranges [list [lindex $box 0] [lindex $box 2]]
      }
      foreach range $ranges {
        incr supply_m7_shapes
        if {[covers_reserved {*}$range]} {
          lappend offenders [format "%s supply at x %.3f to %.3f um, y %.3f um" [$net getName] \
            [ord::dbu_to_microns [lindex $range 0]] [ord::dbu_to_microns [lindex $range 1]] [ord::dbu_to_microns [$sbox yMin]]]
        }
      }
    }
  }
}
if {$supply_m7_shapes == 0} {
  lappend failures "no supply wire or via on M7 in $stage"
}
incr m7_shapes $supply_m7_shapes

if {$routed_nets == 0} {
  lappend failures "no signal net is routed in $stage"
}

puts [format "M7: pitch %.3f um, reserved centre lines at %.3f um plus multiples of %.3f um" \
  [ord::dbu_to_microns $pitch] [ord::dbu_to_microns $reserved_offset] [ord::dbu_to_microns $period]]
puts "$routed_nets routed signal nets and $supply_nets supply nets, $m7_shapes wires and vias on M7 ($supply_m7_shapes of the supply), [llength $offenders] on a reserved track"
foreach offender [lrange $offenders 0 19] {
  puts "  $offender"
}
if {[llength $offenders] > 0} {
  lappend failures "[llength $offenders] wires or vias on reserved M7 tracks"
}
foreach failure $failures {
  puts "FAIL $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts "check-reserved-tracks $verdict: [llength $offenders] of $m7_shapes M7 shapes on a reserved track, $routed_nets routed signal nets and $supply_nets supply nets, in $stage"
if {$verdict ne "PASS"} {
  exit 1
}
