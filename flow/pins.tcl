# Pin placement

source [file join [file dirname [info script]] setup.tcl]

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# x ranges of the M5 straps, which pins on M5 must keep clear of
set m5_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5_straps [list [expr {[microns [$box xMin]] - 0.06}] [expr {[microns [$box xMax]] + 0.06}]]
      }
    }
  }
}

lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [microns $m5_origin]
set m5_step [microns $m5_step]

# Pins are spread evenly over a stretch of an edge, in the order given: north to south on the west and
# east edges, west to east on the north and south edges.
proc place_pin_row {pins edge from to} {
  global die_width die_height m5_straps m5_origin m5_step
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$edge in {west east} ? $to - $step / 2 : $from + $step / 2}]
  foreach pin $pins {
    switch $edge {
      west {
        place_pin -pin_name $pin -layer M4 -location [list 0 $position] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $pin -layer M4 -location [list $die_width $position] -force_to_die_boundary
      }
      north - south {
        set x [expr {$m5_origin + round(($position - $m5_origin) / $m5_step) * $m5_step}]
        set moved 1
        while {$moved} {
          set moved 0
          foreach strap $m5_straps {
            lassign $strap low high
            if {$x > $low && $x < $high} {
              set x [expr {$m5_origin + ceil(($high - $m5_origin) / $m5_step) * $m5_step}]
              set moved 1
            }
          }
        }
        set y [expr {$edge eq "north" ? $die_height : 0}]
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
      }
    }
    set position [expr {$edge in {west east} ? $position - $step : $position + $step}]
  }
}

proc bus {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Lanes
# Each lane's pins take the part of its band that its elastic buffer leaves free on the west edge,
# with the lane clock in the middle of the data pins.
set band [expr {$core_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$core_y1 - $lane * $band}]
  set bottom [expr {$top - $band}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [microns [$box xMin]] == $core_x0
        && [microns [$box yMax]] > $bottom && [microns [$box yMin]] < $top} {
      if {[microns [$box yMin]] - $bottom > $top - [microns [$box yMax]]} {
        set top [microns [$box yMin]]
      } else {
        set bottom [microns [$box yMax]]
      }
    }
  }
  set pins [concat lane${lane}_rst_n lane${lane}_rx_valid [bus lane${lane}_rx_data 65 33] \
    lane${lane}_rclk [bus lane${lane}_rx_data 32 0]]
  place_pin_row $pins west [expr {$bottom + 0.5}] [expr {$top - 0.5}]
}

# Symbol output
set pins [concat [bus sym_out_data 95 48] sym_out_valid sym_out_start [bus sym_out_data 47 0]]
place_pin_row $pins east [expr {$core_y0 + 0.25 * $core_height}] [expr {$core_y0 + 0.75 * $core_height}]

# Control streams
set pins [concat [bus ctrl_in_data 0 31] ctrl_in_valid ctrl_in_last ctrl_in_ready \
  ctrl_out_ready ctrl_out_valid ctrl_out_last [bus ctrl_out_data 0 31]]
set middle [expr {$core_x0 + $core_width / 2}]
place_pin_row $pins north [expr {$middle - 0.25 * $core_width}] [expr {$middle + 0.25 * $core_width}]

# Clock, reset and test
# core_clk stands at the middle of the south edge, each chain's scan input beside its output.
set pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend pins scan_mode core_rst_n core_clk scan_clk scan_en
for {set chain 8} {$chain < 16} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $pins south [expr {$middle - 0.2 * $core_width}] [expr {$middle + 0.2 * $core_width}]

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}
      && ([llength [$port getBPins]] == 0 || [$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER})} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Ports without a place: $unplaced"
}

save_stage
