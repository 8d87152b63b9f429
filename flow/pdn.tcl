# Power grid

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6 across the whole core, macros included, and a mesh on M8 and
# M9 whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 1.0

# M7 stitches
# M6 and M8 both run east to west, so single M7 tracks join them. Each stitch is one minimum-width wire
# on a routing track, beside no reserved track, because a wider strap would need the reserved tracks'
# spacing. The core and the stitch pitch are whole numbers of three-track periods, so the offset puts VDD
# and VSS on the first two tracks of every period they use and leaves the third free. The stitch pitch
# bounds the static drop most: at 6 W/mm2, 10.75 um gave 2.9 % and 5.38 um 1.9 % (ir_drop.tcl on the
# first synthesized netlist).
set m7_track_offset 0.016
set m7_track_pitch [microns [[$tech findLayer M7] getPitch]]
set period [dbu [expr {$reserved_m7_period * $m7_track_pitch}]]
if {[dbu $m7_stitch_pitch] % $period != 0 || [[$block getCoreArea] xMin] % $period != 0} {
  error "The M7 stitches would not stay off the reserved tracks"
}
add_pdn_stripe -grid core -layer M7 -width $m7_stitch_width -spacing [expr {$m7_track_pitch - $m7_stitch_width}] \
  -pitch $m7_stitch_pitch -offset $m7_track_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 and V8 rules need wider cut pitches than pdngen draws by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The M4 supply stripes of each memory join M5 straps five times denser than the core's, because one
# core strap across a 6 um wide memory carried all of its current and left the memories 1.9 points of
# drop below the cells beside them (sign-off ir on the first routed layout).
define_pdn_grid -name memories -macro -default -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Stitch ends
# A stitch that ends on the outer edge of its net's outermost M8 strap gives that strap's last cut less
# M7 enclosure than V7.M7.EN.1 asks, so a derivative may run every stitch to the core's edges.
if {$m7_stitches_to_core_edge} {
  set core [$block getCoreArea]
  set m7 [$tech findLayer M7]
  set stitch_width [dbu $m7_stitch_width]
  set extended 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set stitches {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m7 && [$sbox getDX] == $stitch_width} {
          lappend stitches $sbox
        }
      }
      foreach sbox $stitches {
        set box [list [$sbox xMin] [expr {min([$sbox yMin], [$core yMin])}] [$sbox xMax] \
          [expr {max([$sbox yMax], [$core yMax])}]]
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $m7 {*}$box $type
        incr extended
      }
    }
  }
  puts "$extended stitches run from the core's south edge to its north edge"
}

save_stage
