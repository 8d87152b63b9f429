# Row cuts, endcaps and well taps

source [file join [file dirname [info script]] setup.tcl]

# The endcaps are tap cells too, so every row piece beside a macro, however short, gets a tap at
# each end.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo_x \
  -halo_width_y $macro_row_halo_y

# Row pieces without a tap
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
    puts "Row [$row getName] has no tap"
  }
}
if {$untapped > 0} {
  error "$untapped row pieces have no tap"
}

save_stage
