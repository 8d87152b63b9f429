# Signal wires off the M7 tracks reserved for the chip's buses

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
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

# M7 box of a via shape, from its definition placed at the shape's centre
proc via_m7_box {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set bbox [$via getBBox]
  set dx [expr {([$shape xMin] + [$shape xMax] - [$bbox xMin] - [$bbox xMax]) / 2}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      return [list [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]]
    }
  }
  return {}
}

# Wires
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
      set range [via_m7_box $shape]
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
if {$routed_nets == 0} {
  lappend failures "no signal net is routed in $stage"
}

puts [format "M7: pitch %.3f um, reserved centre lines at %.3f um plus multiples of %.3f um" \
  [ord::dbu_to_microns $pitch] [ord::dbu_to_microns $reserved_offset] [ord::dbu_to_microns $period]]
puts "$routed_nets routed signal nets, $m7_shapes wires and vias on M7, [llength $offenders] on a reserved track"
foreach offender [lrange $offenders 0 19] {
  puts "  $offender"
}
if {[llength $offenders] > 0} {
  lappend failures "[llength $offenders] signal wires or vias on reserved M7 tracks"
}
foreach failure $failures {
  puts "FAIL $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts "check-reserved-tracks $verdict: [llength $offenders] of $m7_shapes M7 shapes on a reserved track, $routed_nets routed nets, in $stage"
if {$verdict ne "PASS"} {
  exit 1
}
