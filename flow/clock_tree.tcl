# Scan enable tree and clock trees

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/reports.tcl

# The clock switches' functional gates have their enable held at 1 by scan_mode, and the timer passes no
# rising edge through such a gate. scan_mode is left free here so that the tree builder sees every
# register on its functional clock; scan_en still holds the scan gates closed.
unset_case_analysis [get_ports scan_mode]

# Scan enable
# Placement repair left scan_en a buffer tree that follows no plan, with inverters in pairs. It is taken
# out, and scan_en gets a tree by place: the loads are split in halves across the longer side until a
# group fits one buffer, the buffer goes to the middle of its group, and the buffer inputs are grouped
# the same way until the port drives few enough.
set scan_enable [[$block findBTerm scan_en] getNet]
set pending [list [list $scan_enable 0]]
set repeaters {}
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      lappend repeaters $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      error "[$inst getName]/[[$term getMTerm] getName] takes scan_en inverted"
    } elseif {$net ne $scan_enable} {
      $term disconnect
      $term connect $scan_enable
    }
  }
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "scan_en: [llength $repeaters] repair buffers and inverters taken out"

proc split_by_place {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_place [lrange $sorted $half end] $fanout]]
}

set scan_enable_buffers {}
set level 0
while {1} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
    lappend loads [list $x $y $pin]
  }
  if {$level > 0 && [llength $loads] <= $scan_enable_branch_fanout} {
    break
  }
  set fanout [expr {$level == 0 ? $scan_enable_leaf_fanout : $scan_enable_branch_fanout}]
  set groups [split_by_place $loads $fanout]
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins [lmap load $group {lindex $load 2}] \
      -location [list [microns $x] [microns $y]] -buffer_name scan_enable_${level}_$index \
      -net_name scan_enable_${level}_$index]
    lappend scan_enable_buffers $buffer
    incr index
  }
  puts "scan_en level $level: [llength $loads] loads in [llength $groups] groups"
  incr level
}
# Later repairs would take the hand-placed buffers out again.
set_dont_touch $scan_enable_buffers

# SRAM clock pins
# The tree builder would put the memories on a tree of their own, clocked well before the registers
# that feed them, which costs hold buffers at every memory input. Their clock pins are taken off before
# the tree and hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    lappend memory_clocks [list $term [[$term getNet] getFirstOutput]]
    $term disconnect
  }
}
puts "[llength $memory_clocks] memory clock pins taken off their nets"

# Clock trees
# Clock wires are estimated on M5, where the trunks run, not by the platform's average of all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options

# scan_clk
# In the functional mode scan_clk is held low, so no tree is built from it, and the port would drive the
# scan gates of the five clock switches directly. It gets a clock buffer at its pin, like every other port.
insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets scan_clk] -buffer_name scan_clk_port \
  -net_name scan_clk_port

# Trunks from the clock pins
# The core clock pin stands at the middle of the south edge and its clock switch near the middle of the
# die. The tree builder drives that wire from the buffer at the pin and adds a second buffer beside the
# switch, with nothing else on the wire. Such a repeater is taken out, so that the buffer at the pin drives
# the switch itself, which saves one cell delay on every register of the clock.
foreach clock [all_clocks] {
  set port [get_name [get_property $clock sources]]
  set pin_buffers [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $pin_buffers] != 1} {
    continue
  }
  set trunk [[[lindex $pin_buffers 0] getInst] findITerm Y]
  if {$trunk eq "NULL"} {
    continue
  }
  set trunk [$trunk getNet]
  set loads [lmap term [$trunk getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set repeater [[lindex $loads 0] getInst]
  set below [[$repeater findITerm Y] getNet]
  set moved 0
  foreach term [$below getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $trunk
      incr moved
    }
  }
  puts [format "%s: repeater %s (%s) taken off the trunk, %d loads moved up" $port \
    [$repeater getName] [[$repeater getMaster] getName] $moved]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $below
}

# Memories on the register tree
# A memory clock pin loads its driver like about fifty register clock pins, and most memories stand apart
# from their registers. Each memory therefore gets a copy of a register branch: a feed buffer beside a
# pre-leaf buffer, on the same input net, and a leaf buffer beside the memory clock pin. The feed alone
# drives the long wire, and the branch copied is the nearest one whose registers see about the median
# arrival. Memories that pick the same branch share one feed, so that its input net takes one load more.
proc leaf_buffers {net} {
  set leaves {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    foreach load [$below getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend leaves [list $inst $load]
        break
      }
    }
    set leaves [concat $leaves [leaf_buffers $below]]
  }
  return $leaves
}

# Rising arrival at a clock pin, midway between early and late
proc clock_arrival {term} {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set text [sta::redirect_string_begin; report_arrival -digits 3 $pin; sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "No rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

estimate_parasitics -placement
set candidates [dict create]
set middles [dict create]
foreach item $memory_clocks {
  set root [[lindex $item 1] getNet]
  if {[dict exists $candidates $root]} {
    continue
  }
  set found [dict create]
  foreach leaf [leaf_buffers $root] {
    lassign $leaf buffer register_clock
    set pre_leaf [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$pre_leaf eq "NULL" || ![string match BUF* [[[$pre_leaf getInst] getMaster] getName]]} {
      continue
    }
    dict lappend found [$pre_leaf getInst] [clock_arrival $register_clock]
  }
  set arrivals [lsort -real [concat {*}[dict values $found]]]
  set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set near_middle {}
  dict for {pre_leaf leaf_arrivals} $found {
    set mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
    if {abs($mean - $middle) <= $memory_arrival_window} {
      lappend near_middle $pre_leaf
    }
  }
  if {[llength $near_middle] == 0} {
    error "No pre-leaf buffer of [$root getName] has its leaves within $memory_arrival_window ps of the median"
  }
  dict set candidates $root $near_middle
  dict set middles $root $middle
  puts [format "%s: %d pre-leaf buffers over leaves from %.1f to %.1f ps, median %.1f ps, %d within %.0f ps of it" \
    [$root getName] [dict size $found] [lindex $arrivals 0] [lindex $arrivals end] $middle [llength $near_middle] \
    $memory_arrival_window]
}

set groups [dict create]
foreach item $memory_clocks {
  lassign $item term driver
  lassign [$term getAvgXY] placed x y
  set best ""
  foreach pre_leaf [dict get $candidates [$driver getNet]] {
    lassign [$pre_leaf getLocation] pre_leaf_x pre_leaf_y
    set distance [expr {abs($pre_leaf_x - $x) + abs($pre_leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $pre_leaf
      set best_distance $distance
    }
  }
  dict lappend groups $best [list $term $best_distance $driver]
}

set memory_buffers {}
set feed_master [[ord::get_db] findMaster $memory_feed_buffer]
set twin_master [[ord::get_db] findMaster $memory_clock_buffer]
set feed_groups [dict create]
set feeds 0
set index 0
dict for {pre_leaf members} $groups {
  set feed [odb::dbInst_create $block $feed_master clkbuf_memory_feed_$feeds]
  set feed_net [odb::dbNet_create $block clknet_memory_feed_$feeds]
  incr feeds
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect [[$pre_leaf findITerm A] getNet]
  [$feed findITerm Y] connect $feed_net
  $feed setLocation {*}[$pre_leaf getLocation]
  $feed setPlacementStatus PLACED
  lappend memory_buffers [get_cells [$feed getName]]
  foreach member $members {
    lassign $member term distance driver
    lassign [$term getAvgXY] placed x y
    set twin [odb::dbInst_create $block $twin_master clkbuf_memory_$index]
    set twin_net [odb::dbNet_create $block clknet_memory_$index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $feed_net
    [$twin findITerm Y] connect $twin_net
    $term connect $twin_net
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    lappend memory_buffers [get_cells [$twin getName]]
    puts [format "%s/%s on %s beside it, fed by %s beside %s, %.1f um away" [[$term getInst] getName] \
      [[$term getMTerm] getName] [$twin getName] [$feed getName] [$pre_leaf getName] [microns $distance]]
    incr index
  }
  dict set feed_groups $feed [list [$driver getNet] [lmap member $members {lindex $member 0}]]
}

# Early feeds
# A feed that drives several memories or a long wire can leave them later than the median register of
# its tree, and the latest memory then sets the insertion delay. Such a feed is moved up the tree one
# buffer at a time, beside the buffer that drove its input, until its memories arrive no later than
# that median. An early memory clock also gives the memories' long read paths more time.
dict for {feed group} $feed_groups {
  lassign $group root terms
  set middle [dict get $middles $root]
  while {1} {
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap term $terms {clock_arrival $term}]]
    set above [[[$feed findITerm A] getNet] getFirstOutput]
    if {$latest <= $middle || $above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
      break
    }
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect [[[$above getInst] findITerm A] getNet]
    $feed setLocation {*}[[$above getInst] getLocation]
    puts [format "%s: memories at %.1f ps against a median of %.1f ps, moved up beside %s" [$feed getName] \
      $latest $middle [[$above getInst] getName]]
  }
}

# Later repairs would resize or take out the hand-placed buffers.
set_dont_touch $memory_buffers
global_connect

detailed_placement
check_placement -verbose

# Reports
set ::clock_tree_built 1
source $flow_dir/timing.tcl
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
stage_report

save_stage
