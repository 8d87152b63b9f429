# Macro placement

source [file join [file dirname [info script]] setup.tcl]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Macros by function
# The elastic buffers are told apart by the lane number in their path, the symbol delay macros by
# their bank and slice numbers, which are the last two numbers of the path.
set lane_buffers [dict create]
set raw_samples {}
set symbol_delay [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "fakeregfile_64x64"} {
    if {![regexp -nocase {(?:lane|buffer)[^0-9]*([0-9]+)} $name -> lane]} {
      error "No lane number in the elastic buffer macro $name"
    }
    dict set lane_buffers $lane $inst
  } elseif {[$master getName] eq "fakeram_32x46" && [string match *u_adapt* $name]} {
    lappend raw_samples $inst
  } elseif {[$master getName] eq "fakeram_32x46" && [string match *u_symbol_delay* $name]} {
    lassign [lrange [regexp -all -inline {[0-9]+} $name] end-1 end] bank slice
    dict set symbol_delay $bank $slice $inst
  } else {
    error "Macro $name ([$master getName]) has no place in the floorplan"
  }
}
if {[lsort -integer [dict keys $lane_buffers]] ne {0 1 2 3}} {
  error "Elastic buffer macros found for lanes [dict keys $lane_buffers], not 0 to 3"
}
if {[llength $raw_samples] != 4} {
  error "[llength $raw_samples] raw-sample macros found, not 4"
}
foreach bank {0 1} {
  if {![dict exists $symbol_delay $bank] || [lsort -integer [dict keys [dict get $symbol_delay $bank]]] ne {0 1 2}} {
    error "Symbol delay bank $bank does not have slices 0 to 2"
  }
}

# Pin channels
# The placer packs logic up to a macro's pins, which crowds the wires leaving them. A soft blockage
# over the hold channel keeps it free of logic, and leaves it to the hold buffers and the pins' wires.
proc channel_blockage {inst} {
  global regfile_channel ram_channel
  set box [$inst getBBox]
  set channel [expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $regfile_channel : $ram_channel}]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[microns [$box xMin]] - $channel}]
    set x1 [microns [$box xMin]]
  } else {
    set x0 [microns [$box xMax]]
    set x1 [expr {[microns [$box xMax]] + $channel}]
  }
  create_blockage -region [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]] -soft
}

# Every macro pin is on M4, and the pins sit on M4 tracks when the macro stands on a multiple of the
# M4 pitch. A macro is moved onto that grid in the direction given.
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
proc place {inst x y orientation direction} {
  global m4_pitch
  if {$direction eq "up"} {
    set y [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]
  } else {
    set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  channel_blockage $inst
  return $y
}

# Elastic buffers
# One per lane band, lane 0 at the north, flush with the west edge and mirrored so that the pins face
# the lane logic. The macros of lanes 1 and 2 meet at the middle of the die, and the pins of each lane
# lie in the part of its band that the macro leaves free.
set band [expr {$core_height / 4}]
set regfile_height [microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
dict for {lane inst} $lane_buffers {
  set band_top [expr {$core_y1 - $lane * $band}]
  if {$lane < 2} {
    place $inst $core_x0 [expr {$band_top - $band + $macro_gap / 2}] MY up
  } else {
    place $inst $core_x0 [expr {$band_top - $regfile_height - $macro_gap / 2}] MY down
  }
}

# Raw samples
# A column at the middle of the die beside the corrector, pins facing east towards the corrector and
# its update logic.
set ram_width [microns [[[ord::get_db] findMaster fakeram_32x46] getWidth]]
set ram_height [microns [[[ord::get_db] findMaster fakeram_32x46] getHeight]]
set x [expr {$core_x0 + round($raw_column_x * $core_width / 0.054) * 0.054}]
set top [expr {$core_y0 + $core_height / 2 + 2 * $ram_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $raw_samples] {
  set top [expr {[place $inst $x [expr {$top - $ram_height}] MY down] - $macro_gap}]
}

# Symbol delay
# Two columns of three back to back, bank 0 facing west towards the search and bank 1 facing east
# towards the derotator, slicer and output registers along the east edge.
set east_x [expr {$core_x1 - round(($delay_east_strip + $ram_width) / 0.054) * 0.054}]
foreach bank {0 1} x [list [expr {$east_x - $ram_width}] $east_x] orientation {R0 MY} {
  set top [expr {$core_y0 + $core_height / 2 + 1.5 * $ram_height}]
  foreach slice {0 1 2} {
    set top [expr {[place [dict get $symbol_delay $bank $slice] $x [expr {$top - $ram_height}] $orientation down] \
      - $macro_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-60s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

save_stage
