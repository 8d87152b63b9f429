# Liberty of one process corner: every Vt flavour of the cells, and the macros' typical views

proc read_corner_liberty {process} {
  set platform $::env(PLATFORM_DIR)
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform/lib/NLDM/fakeram_32x46.lib
}
