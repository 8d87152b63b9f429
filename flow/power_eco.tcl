# Power recovery on the routed database: smaller clock leaf buffers, hold repair, and the router
#
# A leaf buffer of the register trees drives about twenty clock pins. The tree builder chose BUFx8 and
# BUFx12f for them, whose own energy each cycle exceeds what the clock pins need for a sharp edge: the
# registers' clock energy is flat in the kit's tables up to 40 ps of slew at the typical corner. Each
# leaf buffer takes the smallest size of the tree's list that keeps its output slew at SS within
# power_leaf_slew, never a larger one than it had. The feeds and leaves of the memories and the
# hand-placed scan_clk chains keep theirs, and so do the leaves below the switches that
# power_leaf_keep_switches names: the lane trees, whose clocks run at a third of core_clk's rate, so
# that their leaves would give back little, and whose registers the scan_clk chains align with the
# core's in shift as the clock tree stage built them. A smaller buffer stands where the larger one stood, so no
# other cell moves. Hold is then repaired at both corners, and setup by threshold swaps alone. The
# router redraws the nets whose pins changed.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl
source $flow_dir/power_settings.tcl
source_layout_settings

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set db [ord::get_db]
set setup_scenes {slow_func slow_shift}
set hold_scenes {fast_func fast_shift slow_func slow_shift}

proc worst_slack {delay scenes} {
  set worst 1.0
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return [expr {$worst * 1e12}]
}

# Output slew of a buffer, the largest over the scenes, which is the slow corner's, in ps
proc output_slew {inst} {
  return [get_property [get_pins [$inst getName]/Y] slew_max]
}

puts [format "Before: setup %.1f ps, hold %.1f ps" [worst_slack max $setup_scenes] [worst_slack min $hold_scenes]]

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [$inst getMaster]
  }
}
global_route -start_incremental

# Leaf buffers
# The clock switch above a clock buffer, through buffers and clock gates
proc switch_above {inst} {
  while {1} {
    if {[string match *u_clock_mux* [$inst getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach pin {A CLK A1} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set input [$term getNet]
        break
      }
    }
    if {$input eq "" || [$input getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$input getFirstOutput] getInst]
  }
}
set sizes [lmap name $power_leaf_buffers {$db findMaster $name}]
set touched [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match clkbuf* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set leaf 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    set load [[$term getInst] getMaster]
    if {[$term isInputSignal] && [$load isSequential] && ![string match ICG* [$load getName]]} {
      set leaf 1
      break
    }
  }
  set current [lsearch -exact $sizes $master]
  if {!$leaf || $current < 0 || [string match $power_leaf_keep_switches [switch_above $inst]]} {
    continue
  }
  set chosen $master
  foreach size [lrange $sizes 0 [expr {$current - 1}]] {
    $inst swapMaster $size
    if {[output_slew $inst] <= $power_leaf_slew} {
      set chosen $size
      break
    }
  }
  if {[$inst getMaster] ne $chosen} {
    $inst swapMaster $chosen
  }
  if {$chosen ne $master} {
    dict incr resized "[$master getName] > [$chosen getName]"
    foreach pin {A Y} {
      dict set touched [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
}
dict for {change count} $resized {
  puts "Leaf buffers $change: $count"
}
puts [format "After the leaf buffers: setup %.1f ps, hold %.1f ps" [worst_slack max $setup_scenes] \
  [worst_slack min $hold_scenes]]

# Hold cells that are no longer needed
# The threshold swaps slowed many paths that hold repair had padded at FF. Every hold cell whose hold
# slack, the worst at any corner, exceeds the margin by power_hold_spare, more than such a cell's delay
# at FF and its wire, is taken out, and its loads join its input net. In a chain of hold cells on one
# path, a cell's neighbours stay when it goes, and hold repair below puts back what a path then lacks.
proc is_hold_cell {inst} {
  return [expr {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]}]
}
set hold_cells {}
set next_to [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst] || [dict exists $next_to $inst]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {$slack eq "INF" || $slack < $power_hold_margin + $power_hold_spare} {
    continue
  }
  lappend hold_cells $inst
  # A chain's neighbours stay, so that no two cells side by side on a path go.
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} {
    dict set next_to [$driver getInst] 1
  }
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal] && [is_hold_cell [$term getInst]]} {
      dict set next_to [$term getInst] 1
    }
  }
}
set removed_hold 0
foreach inst $hold_cells {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    continue
  }
  set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  dict unset masters $inst
  odb::dbInst_destroy $inst
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
  odb::dbNet_destroy $output
  dict set touched [$input getName] 1
  incr removed_hold
}
puts [format "%d hold cells taken out, hold %.1f ps, setup %.1f ps" $removed_hold \
  [worst_slack min $hold_scenes] [worst_slack max $setup_scenes]]

# Drive strengths above what the slack needs
# Each logic cell or repair buffer whose setup slack exceeds power_downsize_slack takes the next smaller
# size of its kind, with the same pins and flavour, and stands where it stood. Those whose output slew
# then exceeds power_downsize_slew, or whose slack falls under power_downsize_keep, take their size back.
proc smaller_size {master} {
  global db
  if {![regexp {^([A-Z0-9a-z]+?)x([0-9]+)(f?)(_ASAP7_75t_(?:R|L|SL))$} [$master getName] -> stem drive tail suffix]} {
    return NULL
  }
  for {set size [expr {$drive - 1}]} {$size >= 1} {incr size -1} {
    foreach form [list "${stem}x$size$suffix" "${stem}x${size}f$suffix"] {
      set smaller [$db findMaster $form]
      if {$smaller ne "NULL" && [llength [$smaller getMTerms]] == [llength [$master getMTerms]]} {
        return $smaller
      }
    }
  }
  return NULL
}
set downsized [dict create]
if {$power_downsize_slack ne ""} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isFiller] || [$master isSequential] || [$inst isDoNotTouch] ||
        [string match clkbuf* $name] || [string match *u_clock_* $name] || [string match ICG* [$master getName]] ||
        [string match TAP* [$master getName]] || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set smaller [smaller_size $master]
    if {$smaller ne "NULL" && [get_property [get_pins $name/Y] slack_max] >= $power_downsize_slack} {
      dict set downsized $inst $master
    }
  }
  dict for {inst master} $downsized {
    $inst swapMaster [smaller_size $master]
  }
  set restored 0
  dict for {inst master} $downsized {
    set pin [get_pins [$inst getName]/Y]
    if {[get_property $pin slew_max] > $power_downsize_slew || [get_property $pin slack_max] < $power_downsize_keep} {
      $inst swapMaster $master
      dict unset downsized $inst
      incr restored
    }
  }
  dict for {inst master} $downsized {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  }
  puts "[expr {[dict size $downsized] + $restored}] cells one size smaller, $restored of them given their size back"
}
puts [format "%d cells smaller, setup %.1f ps, hold %.1f ps" [dict size $downsized] \
  [worst_slack max $setup_scenes] [worst_slack min $hold_scenes]]

# Hold at both corners, then setup by threshold swaps where the hold cells or the leaves took it
repair_timing -hold -hold_margin $power_hold_margin
if {[worst_slack max $setup_scenes] < $power_vt_keep} {
  repair_timing -setup -sequence vt_swap -setup_margin $power_vt_keep
}

# Only new cells move in legalization.
set kept {}
dict for {inst master} $masters {
  if {[$inst getMaster] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The resized buffers' pins moved, so their nets are drawn anew.
set rerouted 0
dict for {name one} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "$rerouted nets whose pins changed to be routed again"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "Routed: setup %.1f ps, hold %.1f ps" [worst_slack max $setup_scenes] [worst_slack min $hold_scenes]]
stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
write_paths
save_stage
