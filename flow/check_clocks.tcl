# Insertion delay and skew of each clock tree at one corner, in one mode
# CLOCK_MODE func (the default) measures the functional clocks with the functional constraints, and
# CLOCK_MODE shift measures scan_clk with the shift constraints, where it clocks every register and
# memory behind the five clock switches.

source [file join [file dirname [info script]] corner.tcl]

# Limits of the specification (Eggshell-CPR plan, section Clocks, resets and test), in ps
# Skew is limited in every domain, insertion on core_clk and the lane clocks only.
set insertion_limit 350.0
set skew_limit 80.0
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
switch $mode {
  func {
    set domains {core_clk lane0_rclk lane1_rclk lane2_rclk lane3_rclk}
    set insertion_limited $domains
  }
  shift {
    set domains {scan_clk}
    set insertion_limited {}
  }
  default {
    error "Clock mode $mode is neither func nor shift"
  }
}

puts "Clock trees at $corner in $mode mode, $stage, $parasitics (ps)"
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

# The clock switch that a clock pin sits behind, found by walking up the drivers of its net through
# buffers, inverters, clock gates and the switch's OR gate, for the spread of each tree in a domain
set switch_of_net [dict create]
proc clock_switch {net} {
  global switch_of_net
  set name [$net getName]
  if {[dict exists $switch_of_net $name]} {
    return [dict get $switch_of_net $name]
  }
  set driver [$net getFirstOutput]
  set switch "none"
  if {$driver eq "NULL" && [llength [$net getBTerms]] > 0} {
    set switch "pin [[lindex [$net getBTerms] 0] getName]"
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(.*u_clock_mux[^.]*)\.} [$inst getName] -> prefix]} {
      set switch $prefix
    } else {
      foreach pin {A CLK A1} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set switch [clock_switch [$input getNet]]
          break
        }
      }
    }
  }
  dict set switch_of_net $name $switch
  return $switch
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
  # Spread behind each clock switch, where the domain passes several
  set trees [dict create]
  foreach pin $pins {
    set latency [get_property $pin arrival_max_rise]
    if {$latency eq "" || ![string is double $latency]} {
      continue
    }
    set switch [string map {\\ {}} [clock_switch [[sta::sta_to_db_pin $pin] getNet]]]
    if {![dict exists $trees $switch]} {
      dict set trees $switch [list 0 $latency $latency]
    }
    lassign [dict get $trees $switch] count low high
    dict set trees $switch [list [incr count] [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
  }
  if {[dict size $trees] > 1} {
    dict for {switch figures} $trees {
      lassign $figures count low high
      puts [format "  behind %-26s %6d sinks from %7.1f to %7.1f, %5.1f apart" $switch $count $low $high \
        [expr {$high - $low}]]
    }
  }
  incr measured
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%-11s %6d %6d %9.1f %9.1f %7.1f  %s, %s" $name [llength $pins] $leaf $insertion \
    [lindex $earliest 0] $skew [lindex $latest 1] [lindex $earliest 1]]
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  if {$name in $insertion_limited && $insertion > $insertion_limit} {
    lappend failures [format "%s: insertion %.1f ps over %.0f" $name $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.0f" $name $skew $skew_limit]
  }
}

# In shift, scan_clk must reach every register and memory clock pin but those of the switches' own
# capture controllers, which stay on the raw functional clocks.
if {$mode eq "shift" && [llength [get_clocks -quiet scan_clk]] == 1} {
  set reached [dict create]
  foreach pin [all_registers -clock [get_clocks scan_clk] -clock_pins] {
    dict set reached [get_full_name $pin] 1
  }
  foreach pin $memory_clock_pins {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks scan_clk]] >= 0} {
      dict set reached [get_full_name $pin] 1
    }
  }
  set missed {}
  foreach pin [concat [all_registers -clock_pins] $memory_clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $reached $name] && ![string match *u_clock_mux* $name]} {
      lappend missed $name
    }
  }
  puts [format "scan_clk reaches %d clock pins, misses %d outside the clock switches" [dict size $reached] \
    [llength $missed]]
  foreach name [lrange $missed 0 9] {
    lappend failures "scan_clk does not reach $name"
  }
  if {[llength $missed] > 10} {
    lappend failures "scan_clk misses [expr {[llength $missed] - 10}] more clock pins"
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
puts [format "check-clocks %s %s %s: %d of %d clocks measured, worst insertion %.1f ps, worst skew %.1f ps, %d failures, on %s with %s" \
  $verdict $corner $mode $measured [llength $domains] $worst_insertion $worst_skew [llength $failures] $stage $parasitics]
if {$verdict ne "PASS"} {
  exit 1
}
