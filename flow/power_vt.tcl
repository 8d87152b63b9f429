# Power recovery on the routed database: threshold-voltage swaps by setup slack
#
# An LVT or SLVT cell, register or logic, becomes its RVT twin where the setup slack through it allows.
# The flavours of a cell share its footprint and pins, so no cell moves and no wire changes. The cells
# of the clock network (tree buffers, clock gates, the clock switches' gates) keep their flavour, since
# a slower clock cell moves the arrival of every register below it: a first version matched them by
# name, missed the switches' OR gates, which synthesis named, and made each lane tree 12 ps later in
# every mode. The cells that the flow holds (scan enable tree, memory feeds, scan_clk chains) keep
# theirs too. Cells are swapped in falling bands of slack, with the timing updated between the bands, and
# any path that ends under the slack kept in hand gets its swapped cells back, worst path first.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl
source $flow_dir/power_settings.tcl
source_layout_settings

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set db [ord::get_db]
set setup_scenes {slow_func slow_shift}

proc worst_slack {delay scenes} {
  set worst 1.0
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return [expr {$worst * 1e12}]
}

# Worst setup slack over the pins of an instance, in ps
proc instance_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup_before [worst_slack max $setup_scenes]
set hold_before [worst_slack min {fast_func fast_shift slow_func slow_shift}]
puts [format "Before the swaps: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# The clock network: every cell from a register's or memory's clock pin (CLK on the kit's cells; clk,
# rclk and wclk on the memories) back to the clock ports,
# through buffers, the clock gates' clock inputs and the clock switches' gates. Synthesis named the
# switches' OR gates, so the network is traced, not matched by name.
set clock_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" &&
        [lsearch -exact {CLK clk rclk wclk} [[$term getMTerm] getName]] >= 0} {
      lappend pending [$term getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dict exists $clock_cells $inst] || [$master isSequential] && ![string match ICG* [$master getName]] ||
      [$master isBlock]} {
    continue
  }
  dict set clock_cells $inst 1
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" &&
        (![string match ICG* [$master getName]] || [[$term getMTerm] getName] eq "CLK")} {
      lappend pending [$term getNet]
    }
  }
}
puts "[dict size $clock_cells] cells in the clock network keep their flavour"

# Candidates and their RVT twins
set twins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch] ||
      ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem flavour]} {
    continue
  }
  if {[dict exists $clock_cells $inst] || [string match ICG* $name]} {
    continue
  }
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL"} {
    continue
  }
  dict set twins $inst [list $master $twin]
}
puts "[dict size $twins] LVT and SLVT cells may take RVT"

# Bands of slack
set swapped [dict create]
foreach band $power_vt_bands {
  set chosen {}
  dict for {inst pair} $twins {
    if {[dict exists $swapped $inst]} {
      continue
    }
    if {[instance_slack $inst] >= $band} {
      lappend chosen $inst
    }
  }
  foreach inst $chosen {
    $inst swapMaster [lindex [dict get $twins $inst] 1]
    dict set swapped $inst 1
  }
  puts [format "Band %4.0f ps: %5d cells to RVT, %5d in all, worst setup %.1f ps" $band [llength $chosen] \
    [dict size $swapped] [worst_slack max $setup_scenes]]
}

# Paths under the slack kept in hand are mended by threshold swaps alone, which the repair makes where they
# gain most, and any path still short gets its swapped cells back, worst path first.
set repair_before [worst_slack max $setup_scenes]
repair_timing -setup -sequence vt_swap -setup_margin $power_vt_keep
puts [format "Setup repair by threshold swaps: worst setup %.1f ps before, %.1f ps after" $repair_before \
  [worst_slack max $setup_scenes]]

set restored 0
for {set round 0} {$round < 2000} {incr round} {
  set worst_end ""
  foreach scene $setup_scenes {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -scenes $scene] {
      if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
        set worst_end $path_end
      }
    }
  }
  if {$worst_end eq "" || [$worst_end slack] * 1e12 >= $power_vt_keep} {
    break
  }
  set back 0
  foreach pin [[$worst_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [catch {$iterm getInst} inst]} {
      continue
    }
    if {[dict exists $swapped $inst]} {
      $inst swapMaster [lindex [dict get $twins $inst] 0]
      dict unset swapped $inst
      incr back
      incr restored
    }
  }
  # A path without swapped cells can still be slowed by swapped cells whose input capacitance, which
  # differs between flavours, loads its nets or the clock leaves of its two registers.
  if {$back == 0} {
    set nets {}
    foreach pin [[$worst_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [catch {$iterm getNet} net] || $net eq "NULL"} {
        continue
      }
      lappend nets $net
      set clock_pin [[$iterm getInst] findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        lappend nets [$clock_pin getNet]
      }
    }
    foreach net [lsort -unique $nets] {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[dict exists $swapped $inst]} {
          $inst swapMaster [lindex [dict get $twins $inst] 0]
          dict unset swapped $inst
          incr back
          incr restored
        }
      }
    }
  }
  if {$back == 0} {
    break
  }
}
puts [format "%d cells given back their flavour on paths under %.0f ps" $restored $power_vt_keep]

# The give-back stops at a path with no swapped cell on it or among its nets' loads. On release 2.1's
# layout such a path ended 1.8 ps short, with its capture clock 51 ps ahead of its launch clock. Its own
# cells then take a faster flavour instead, aimed 2 ps above the slack kept in hand, since the repair
# stopped 0.1 ps short of its margin there.
if {[worst_slack max $setup_scenes] < $power_vt_keep} {
  set mend_before [worst_slack max $setup_scenes]
  repair_timing -setup -sequence vt_swap -setup_margin [expr {$power_vt_keep + 2.0}]
  puts [format "Setup repair by threshold swaps on the paths left short: worst setup %.1f ps before, %.1f ps after" \
    $mend_before [worst_slack max $setup_scenes]]
}

set setup_after [worst_slack max $setup_scenes]
set hold_after [worst_slack min {fast_func fast_shift slow_func slow_shift}]
set counts [dict create]
dict for {inst one} $swapped {
  set from [lindex [regexp -inline {_(L|SL)$} [[lindex [dict get $twins $inst] 0] getName]] 1]
  dict incr counts [expr {[[$inst getMaster] isSequential] ? "register $from" : "logic $from"}]
}
puts [format "After the swaps: %d cells to RVT (%s), setup %.1f ps, hold %.1f ps" [dict size $swapped] \
  [join [lmap {key value} $counts {format "%s %d" $key $value}] ", "] $setup_after $hold_after]
if {$setup_after < min($setup_before, $power_vt_keep) - 0.05} {
  foreach scene $setup_scenes {
    report_checks -path_delay max -group_path_count 1 -scenes $scene -fields {slew cap fanout} -digits 1
  }
  error [format "setup slack %.1f ps after the swaps is under the %.1f ps kept in hand" $setup_after $power_vt_keep]
}

stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
write_paths
save_stage
