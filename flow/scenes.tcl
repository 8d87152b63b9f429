# Both corners and both modes, for the stages behind the clock tree

# Libraries by corner
# setup.tcl has read the slow corner. The fast corner comes from the same groups; where the kit ships
# two releases of a library, the older one matches the slow corner's.
set corner_libraries [dict create slow {} fast {}]
foreach corner {slow fast} process {SS FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
      if {$corner eq "fast"} {
        read_liberty $lib
      }
      dict lappend corner_libraries $corner $lib
    }
  }
  foreach macro {fakeregfile_64x64 fakeram_32x46} {
    dict lappend corner_libraries $corner $platform/lib/NLDM/$macro.lib
  }
}

# Modes and scenes
# Setup counts at the slow corner and hold at both, in the functional and the shift mode.
set_mode func
set_mode shift
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${corner}_$mode -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}

# Constraints
# The port budgets count from the mean arrival of the tree, which needs wire estimates first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# A clock switch's functional gate has its enable held at 1 by scan_mode in the functional mode, and a
# stall gate its test enable by scan_en in shift. The timer passes no rising edge through such a gate,
# so both ports are left free here, in the layout flow alone, and every register is timed. scan_en
# stays at 0 in the functional mode, which keeps every scan gate closed, and scan_mode at 1 in shift.
set_mode func
unset_case_analysis [get_ports scan_mode]
set_mode shift
unset_case_analysis [get_ports scan_en]
set_mode func
