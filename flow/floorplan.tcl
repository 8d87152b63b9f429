# Outline, rows and tracks

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan_rules.tcl

# Area after scan swap
# The core is sized for the scan flops that replace the functional ones, which are larger.
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
    incr swapped
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Cells after scan swap: %.1f um2 (%d flops swapped), macros: %.1f um2" $cell_area $swapped $macro_area]

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $core_width $core_height $die_width $die_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
# Every layer but M7 takes the kit's tracks. M7 gets two grids at three times its pitch, so that every
# third track stays free for the buses of the chip that cross the block.
rename make_tracks kit_make_tracks
proc make_tracks {layer args} {
  if {$layer ne "M7"} {
    kit_make_tracks $layer {*}$args
  }
}
source $platform/openRoad/make_tracks.tcl
rename make_tracks ""
rename kit_make_tracks make_tracks

set m7 [$tech findLayer M7]
set m7_track_pitch [microns [$m7 getPitch]]
set m7_offset 0.016
make_tracks M7 -x_offset $m7_offset -x_pitch [expr {$reserved_m7_period * $m7_track_pitch}] \
  -y_offset $m7_offset -y_pitch $m7_track_pitch
set m7_grid [$block findTrackGrid $m7]
set m7_count [expr {int(($die_width - $m7_offset - $m7_track_pitch) / ($reserved_m7_period * $m7_track_pitch)) + 1}]
$m7_grid addGridPatternX [dbu [expr {$m7_offset + $m7_track_pitch}]] $m7_count [dbu [expr {$reserved_m7_period * $m7_track_pitch}]]
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage
