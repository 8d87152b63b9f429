# Worst paths into the data pins of the search unit's estimate registers at one corner

source [file join [file dirname [info script]] corner.tcl]

set estimate {}
foreach cell [get_cells u_bps_search.est*] {
  if {![string match *est_valid* [get_full_name $cell]]} {
    lappend estimate $cell
  }
}
if {[llength $estimate] != 10} {
  puts "report-cone FAIL: [llength $estimate] estimate registers in $stage, expected 10"
  exit 1
}
set data_pins [get_pins -of_objects $estimate -filter "name == D"]
if {$corner eq "SS"} {
  set delay max
} else {
  set delay min
}
foreach path_end [find_timing_paths -path_delay $delay -to $data_pins -group_path_count 1] {
  puts [format "report-cone %s %s: worst %s slack %.1f ps into %s, %s" $stage $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end pin]] $parasitics]
}
report_checks -path_delay $delay -to $data_pins -digits 1
