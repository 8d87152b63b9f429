# Liberty of one process corner: every Vt flavour of the cells, and the macros' typical views
# With a folder of mended copies, the sequential cells are read from there (see the Makefile's
# hand-off views).

proc read_corner_liberty {process {mended ""}} {
  set platform $::env(PLATFORM_DIR)
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
      if {$group eq "SEQ" && $mended ne ""} {
        set lib [file join $mended [file tail $lib]]
      }
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform/lib/NLDM/fakeram_32x46.lib
}
