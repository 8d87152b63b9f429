# Insertion delay and skew of each functional clock tree at one corner

source [file join [file dirname [info script]] corner.tcl]

# Limits of the specification (Eggshell-CPR plan, section Clocks, resets and test), in ps
set insertion_limit 350.0
set skew_limit 80.0
set domains {core_clk lane0_rclk lane1_rclk lane2_rclk lane3_rclk}

puts "Clock trees at $corner, $stage, $parasitics (ps)"
puts "Latency is the late arrival at each register clock pin, derates included. Insertion is the largest"
puts "latency of a domain and skew the largest less the smallest, so the derate adds no spread of its own."
puts [format "%-11s %6s %6s %9s %9s %7s  %s" clock sinks leaf insertion earliest skew "latest and earliest sink"]

set failures {}
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend memory_clock_pins $pin
      }
    }
  }
}
set measured 0
set worst_insertion 0.0
set worst_skew 0.0
foreach name $domains {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    lappend failures "$name: no such clock"
    continue
  }
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    lappend failures "$name: reaches no register"
    continue
  }
  # The timer leaves out a macro clock pin whose register it cannot model, such as the write clock of the
  # two-clock elastic buffers, so the macros' clock pins are added by their clocks.
  foreach pin $memory_clock_pins {
    if {[lsearch -exact [get_property $pin clocks] $clock] >= 0 && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  set leaf [largest_leaf $pins]
  if {$leaf > $leaf_limit} {
    lappend failures "$name: no tree, one net drives $leaf register clock pins"
    continue
  }

  set latest ""
  set earliest ""
  foreach pin $pins {
    set latency [get_property $pin arrival_max_rise]
    if {$latency eq "" || ![string is double $latency]} {
      lappend failures "$name: no arrival at [get_full_name $pin]"
      continue
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
  }
  if {$latest eq ""} {
    continue
  }
  incr measured
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%-11s %6d %6d %9.1f %9.1f %7.1f  %s, %s" $name [llength $pins] $leaf $insertion \
    [lindex $earliest 0] $skew [lindex $latest 1] [lindex $earliest 1]]
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s: insertion %.1f ps over %.0f" $name $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.0f" $name $skew $skew_limit]
  }
}

# Clock nets that the SPEF file leaves without parasitics
dict for {name value} $unannotated {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set object [get_pins -quiet $pattern]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $pattern]
  }
  if {[llength $object] == 1 && [llength [get_property $object clocks]] > 0} {
    lappend failures "$name drives a clock net without parasitics"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts [format "check-clocks %s %s: %d of %d clocks measured, worst insertion %.1f ps, worst skew %.1f ps, %d failures, on %s with %s" \
  $verdict $corner $measured [llength $domains] $worst_insertion $worst_skew [llength $failures] $stage $parasitics]
if {$verdict ne "PASS"} {
  exit 1
}
