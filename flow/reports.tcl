# Figures of a layout stage, written beside its database as STAGE.rpt

proc report_line {file text} {
  puts $file $text
  puts $text
}

# Worst and total slack by path group, which is the capturing clock
proc slack_table {file delay scene} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -scenes $scene] {
    set group [$path_end path_group_name]
    dict set worst $group [expr {[$path_end slack] * 1e12}]
    dict set total $group 0.0
    dict set failing $group 0
  }
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 0 -scenes $scene] {
    set group [$path_end path_group_name]
    dict set total $group [expr {[dict get $total $group] + [$path_end slack] * 1e12}]
    dict incr failing $group
  }
  report_line $file [format "%-14s %10s %12s %10s" group worst total failing]
  foreach group [lsort [dict keys $worst]] {
    report_line $file [format "%-14s %10.1f %12.1f %10d" $group [dict get $worst $group] \
      [dict get $total $group] [dict get $failing $group]]
  }
}

proc stage_report {{setup_scenes {}} {hold_scenes {}}} {
  set block [ord::get_db_block]
  set file [open $::env(STAGE_OUT).rpt w]

  # Size
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  report_line $file [format "Cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f %%, SLVT %.1f %%" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]

  # Slack
  if {$setup_scenes eq ""} {
    set setup_scenes [lmap scene [sta::scenes] {$scene name}]
    set hold_scenes $setup_scenes
  }
  foreach scene $setup_scenes {
    report_line $file "\nSetup, $scene (ps)"
    slack_table $file max $scene
  }
  foreach scene $hold_scenes {
    report_line $file "\nHold, $scene (ps)"
    slack_table $file min $scene
  }

  # Limits
  set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -max_fanout -violators \
    -scenes $hold_scenes; sta::redirect_string_end]
  report_line $file "\nSlew, capacitance and fanout limits, [join $hold_scenes {, }]: [expr {[string trim $text] eq {} ? {no violation} : {}}]\n$text"

  # Clock trees
  report_line $file "\nClock arrival at the registers, [lindex $setup_scenes 0] (ps)"
  clock_table $file [lindex $setup_scenes 0]
  close $file
}

# Rising arrival at a clock pin, midway between early and late, as the port budgets take it
proc pin_arrival {pin clock scene} {
  set text [sta::redirect_string_begin; report_arrival -digits 3 -scene $scene $pin; sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Insertion and skew of each clock at its registers, memories apart, and how far the port registers
# stand from the mean
proc clock_table {file scene} {
  set port_registers [dict create]
  set outputs [get_ports -quiet -filter "direction == output" $::mean_budget_ports]
  set inputs [get_ports -quiet -filter "direction == input" $::mean_budget_ports]
  foreach cell [concat [get_fanin -to $outputs -flat -startpoints_only -only_cells] \
                  [get_fanout -from $inputs -flat -endpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
  }
  report_line $file [format "%-12s %9s %9s %9s %7s %9s %9s %11s" clock registers first last skew \
    "memory first" last "port offset"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set memories {}
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [pin_arrival $pin $name $scene]
      if {$arrival eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend memories $arrival
      } else {
        lappend registers $arrival
        if {[dict exists $port_registers [get_full_name $cell]]} {
          lappend ports $arrival
        }
      }
    }
    if {[llength $registers] == 0} {
      report_line $file [format "%-12s %9d" $name 0]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set least [tcl::mathfunc::min {*}$registers]
    set most [tcl::mathfunc::max {*}$registers]
    set offset [expr {[llength $ports] ? max(abs([tcl::mathfunc::min {*}$ports] - $mean), \
      abs([tcl::mathfunc::max {*}$ports] - $mean)) : 0}]
    set memory_range [expr {[llength $memories] ? [format "%9.1f %9.1f" [tcl::mathfunc::min {*}$memories] \
      [tcl::mathfunc::max {*}$memories]] : [format "%9s %9s" - -]}]
    report_line $file [format "%-12s %9d %9.1f %9.1f %7.1f %s %11.1f" $name [llength $registers] $least $most \
      [expr {$most - $least}] $memory_range $offset]
  }
}

# worst setup and hold path of each group, beside the stage's database
proc write_paths {} {
  report_checks -path_delay max -group_path_count 1 -scenes {slow_func} -fields {slew cap fanout} -digits 1 \
    > $::env(STAGE_OUT).paths
  report_checks -path_delay min -group_path_count 1 -scenes {fast_func fast_shift} -digits 1 >> $::env(STAGE_OUT).paths
}
