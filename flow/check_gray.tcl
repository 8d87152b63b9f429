# Delay and bit-to-bit skew of the Gray pointer buses at one corner

source [file join [file dirname [info script]] corner.tcl]

# Limits of the specification (Eggshell-CPR plan, section Timing budgets), in ps
set delay_limit 800.0
set skew_limit 300.0
set bits 7

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    return ""
  }
  return $cells
}

# Clock arrival at a register, zero while the clocks are ideal
proc clock_arrival {cell} {
  if {!$::tree_built} {
    return 0.0
  }
  return [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
}

# Buses
# The write pointer of lane k goes to the core, its read pointer back to lane k.
set buses {}
for {set lane 0} {$lane < 4} {incr lane} {
  set buffer "g_lane\\\[$lane\\\].u_elastic_buffer"
  lappend buses [list "lane$lane write" "$buffer.wr_gray" "$buffer.u_sync_wr_gray.stage1"]
  lappend buses [list "lane$lane read" "$buffer.rd_gray" "$buffer.u_sync_rd_gray.stage1"]
}

puts "Gray pointer buses at $corner, $stage, [expr {$tree_built ? {propagated clocks} : {ideal clocks}}], $parasitics (ps)"
puts "Delay runs from the launching clock pin to the first stage's D pin. Arrival adds the launch clock and"
puts "subtracts the capture clock at that stage, and skew is the largest less the smallest arrival of a bus."
puts [format "%-12s %3s %-60s %8s %8s" bus bit "first stage" delay arrival]

set failures {}
set summary {}
foreach bus $buses {
  lassign $bus name launch_prefix capture_prefix
  set arrivals {}
  set delays {}
  set width [llength [get_cells -quiet "$launch_prefix\\\[*"]]
  if {$width != $bits} {
    lappend failures "$name: $width launch flops, not $bits"
  }
  for {set bit 0} {$bit < $bits} {incr bit} {
    set launch [one_cell "$launch_prefix\\\[$bit\\\]*"]
    set capture [one_cell "$capture_prefix\\\[$bit\\\]*"]
    if {$launch eq "" || $capture eq ""} {
      lappend failures "$name bit $bit: no single launch flop and first stage"
      continue
    }
    set data_pin [get_pins -of_objects $capture -filter "name == D"]
    set ends [find_timing_paths -from $launch -to $data_pin -path_delay max]
    if {[llength $ends] != 1} {
      lappend failures "$name bit $bit: [llength $ends] timed paths to [get_full_name $capture]"
      continue
    }
    set points [get_property [lindex $ends 0] points]
    foreach point $points {
      if {[dict exists $unannotated [get_full_name [get_property $point pin]]]} {
        lappend failures "$name bit $bit: [get_full_name [get_property $point pin]] drives a net without parasitics"
      }
    }
    # The pointer paths carry set_max_delay -ignore_clock_latency, so their arrival counts from the clock pin.
    set delay [get_property [lindex $points end] arrival]
    set arrival [expr {[clock_arrival $launch] + $delay - [clock_arrival $capture]}]
    lappend delays $delay
    lappend arrivals $arrival
    puts [format "%-12s %3d %-60s %8.1f %8.1f" $name $bit [get_full_name $capture] $delay $arrival]
  }
  if {[llength $delays] == 0} {
    lappend failures "$name: bus not found"
    continue
  }
  set worst_delay [tcl::mathfunc::max {*}$delays]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  lappend summary [list $name [tcl::mathfunc::min {*}$delays] $worst_delay $skew]
  if {$worst_delay > $delay_limit} {
    lappend failures [format "%s: delay %.1f ps over %.0f" $name $worst_delay $delay_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.0f" $name $skew $skew_limit]
  }
}

puts ""
puts [format "Limits: delay %.0f ps, skew %.0f ps" $delay_limit $skew_limit]
puts [format "%-12s %10s %10s %10s  %s" bus "delay min" "delay max" skew verdict]
foreach row $summary {
  lassign $row name shortest longest skew
  set within [expr {$longest <= $delay_limit && $skew <= $skew_limit ? "within" : "OVER"}]
  puts [format "%-12s %10.1f %10.1f %10.1f  %s" $name $shortest $longest $skew $within]
}
foreach failure $failures {
  puts "FAIL $failure"
}

set worst_delay [tcl::mathfunc::max 0 {*}[lmap row $summary {lindex $row 2}]]
set worst_skew [tcl::mathfunc::max 0 {*}[lmap row $summary {lindex $row 3}]]
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts [format "check-gray %s %s: %d buses, worst delay %.1f ps, worst skew %.1f ps, %d failures, on %s with %s" \
  $verdict $corner [llength $summary] $worst_delay $worst_skew [llength $failures] $stage $parasitics]
if {$verdict ne "PASS"} {
  exit 1
}
