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
# scan gates of the five clock switches directly. It gets the root buffer of a clock tree at its pin,
# which drives the trunk to the core switch's scan gate; the lane switches' feeds are added below.
insert_buffer -buffer_cell $clock_root_buffer -net [get_nets scan_clk] -buffer_name scan_clk_port \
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

# Scan gates beside their switches
# Each clock switch ORs a functional and a scan clock gate. The tree builder moves the functional gate
# and the OR gate to the root of the tree, beside the clock pin for a lane and near the middle of the die
# for the core, but leaves the scan gate where placement put it. On the first layouts the core switch's
# scan gate stood 70 um from its OR gate, and its ICGx1 drove that wire. Each scan gate is set beside
# its OR gate, so that scan_clk, like the functional clock, reaches the switch on a buffered trunk.
set scan_gates {}
foreach inst [$block getInsts] {
  if {![string match {*u_clock_mux*.u_scan_gate.u_icg} [$inst getName]]} {
    continue
  }
  set joins {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend joins [$term getInst]
    }
  }
  if {[llength $joins] != 1} {
    error "[$inst getName] drives [llength $joins] pins, not its switch's OR gate alone"
  }
  lassign [$inst getLocation] x y
  lassign [[lindex $joins 0] getLocation] or_x or_y
  $inst setLocation $or_x $or_y
  lappend scan_gates $inst
  puts [format "%s: moved from %.1f, %.1f um beside %s at %.1f, %.1f um" [$inst getName] [microns $x] [microns $y] \
    [[lindex $joins 0] getName] [microns $or_x] [microns $or_y]]
}
if {[llength $scan_gates] != 5} {
  error "[llength $scan_gates] scan gates found, not one in each of the five clock switches"
}
detailed_placement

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

# scan_clk feeds of the lane switches
# In shift scan_clk clocks every register and memory through the five switches. A register behind the
# core switch is 8 to 10 cells below it and one behind a lane switch 5 or 6, so with every scan gate fed
# from the root the lane registers come first: at SS, with placement estimates, the spread over all five
# trees was 126 ps where this was first tried. Each lane switch's scan gate is fed instead by a chain of buffers from the root, spread
# along the line from the root buffer to the gate. Its length is chosen from the late arrivals in the
# shift mode at both corners: the chain that puts the lane's registers nearest the middle of the core
# switch's registers, judged by the larger of the two corners' spreads over both trees, since a chain of
# cells and the core's long wires do not slow alike from FF to SS.
source $flow_dir/scenes.tcl
set_mode shift
set scan_clock [get_clocks scan_clk]
set shift_scenes {slow_shift fast_shift}

proc late_arrival {pin scene} {
  set text [sta::redirect_string_begin; report_arrival -digits 3 -scene $scene $pin; sta::redirect_string_end]
  if {![regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "No rising scan_clk arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# Lowest and highest late arrival over some pins in each shift scene
proc arrival_window {pins} {
  global shift_scenes
  set window {}
  foreach scene $shift_scenes {
    set arrivals [lmap pin $pins {late_arrival $pin $scene}]
    lappend window [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $window
}

# The scan gate above a clock pin, through buffers, clock gates and the switch's OR gate
proc scan_gate_above {term} {
  set net [$term getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(.*u_clock_mux[^.]*)\.u_(func|scan)_gate\.u_icg$} [$inst getName] -> switch]} {
      return "$switch.u_scan_gate.u_icg"
    }
    set next ""
    foreach pin {A CLK A1} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
}

# Register and memory clock pins behind each scan gate, every tenth kept for the measurement
set sinks [dict create]
set count 0
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact [get_property $pin clocks] $scan_clock] >= 0} {
        lappend macro_pins $pin
      }
    }
  }
}
foreach pin [concat [all_registers -clock $scan_clock -clock_pins] $macro_pins] {
  set gate [scan_gate_above [sta::sta_to_db_pin $pin]]
  if {$gate eq ""} {
    error "No scan gate above [get_full_name $pin]"
  }
  if {[incr count] % 10 == 0 || [lsearch -exact $macro_pins $pin] >= 0} {
    dict lappend sinks $gate $pin
  }
}
set core_gate [lsearch -inline -all [dict keys $sinks] u_clock_mux_core.*]
if {[llength $core_gate] != 1 || [dict size $sinks] != 5} {
  error "scan_clk sinks found behind [dict size $sinks] scan gates: [dict keys $sinks]"
}
set core_window [arrival_window [dict get $sinks $core_gate]]
foreach scene $shift_scenes corner_window $core_window {
  puts [format "scan_clk, %s: core registers from %.1f to %.1f ps" $scene {*}$corner_window]
}

set root_inst [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set root_net [[$root_inst findITerm Y] getNet]
lassign [$root_inst getLocation] root_x root_y
set feed_master [[ord::get_db] findMaster $scan_feed_buffer]

# Chain of length buffers from the root to one gate, spread evenly along the line between them
proc build_feed {gate length} {
  global block root_net root_x root_y feed_master
  set gate_clock [$gate findITerm CLK]
  set old [$gate_clock getNet]
  $gate_clock disconnect
  while {$old ne $root_net} {
    set driver [[$old getFirstOutput] getInst]
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $above
  }
  lassign [$gate getLocation] gate_x gate_y
  if {![regexp {lane\\?\[([0-9]+)\\?\]} [$gate getName] -> lane]} {
    error "[$gate getName] is not a lane switch's scan gate"
  }
  set net $root_net
  for {set stage 1} {$stage <= $length} {incr stage} {
    # The instance and its output net take different names, which the parasitics files need.
    set buffer [odb::dbInst_create $block $feed_master clkbuf_scan_lane${lane}_$stage]
    set output [odb::dbNet_create $block clknet_scan_lane${lane}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($root_x + ($gate_x - $root_x) * $stage / double($length))}] \
      [expr {round($root_y + ($gate_y - $root_y) * $stage / double($length))}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $gate_clock connect $net
}

# A score is less than another by its spread, and at equal spreads by the distance of the middles.
proc better {score than} {
  lassign $score spread apart
  lassign $than than_spread than_apart
  return [expr {$spread < $than_spread - 0.05 || (abs($spread - $than_spread) <= 0.05 && $apart < $than_apart)}]
}

# Spread of a lane's window and the core's together at the worse corner, and how far the middles lie apart
proc joint_spread {window} {
  global core_window
  set spread 0.0
  set apart 0.0
  foreach corner_window $window core $core_window {
    lassign $corner_window low high
    lassign $core core_low core_high
    set spread [expr {max($spread, max($high, $core_high) - min($low, $core_low))}]
    set apart [expr {$apart + abs(($low + $high - $core_low - $core_high) / 2.0)}]
  }
  return [list $spread $apart]
}

proc measure_lanes {lengths} {
  global sinks
  dict for {gate length} $lengths {
    build_feed [odb::dbBlock_findInst [ord::get_db_block] $gate] $length
  }
  estimate_parasitics -placement
  set windows [dict create]
  dict for {gate length} $lengths {
    set window [arrival_window [dict get $sinks $gate]]
    dict set windows $gate $window
    puts [format "scan_clk, %s on %d buffers: registers from %.1f to %.1f ps (SS), %.1f to %.1f ps (FF), %.1f ps together with the core at the worse corner" \
      $gate $length {*}[join $window] [lindex [joint_spread $window] 0]]
  }
  return $windows
}

# Two trial lengths give each lane's delay a stage at each corner, and with it a first guess. The chain
# does not add delay evenly, since a longer chain has shorter wires between its buffers, so each lane's
# length then moves one buffer at a time towards the better score until both neighbours of the best
# have been measured.
set lane_gates [lsearch -inline -all -not [dict keys $sinks] u_clock_mux_core.*]
set trial 4
set results [dict create]
foreach length [list 0 $trial] {
  set windows [measure_lanes [dict create {*}[concat {*}[lmap gate $lane_gates {list $gate $length}]]]]
  foreach gate $lane_gates {
    dict set results $gate $length [dict get $windows $gate]
  }
}
# Shortest chain of a lane with no wire longer than scan_feed_span. The buffers of a chain of n stand
# n equal steps apart on the way from the root, the last one at the gate.
proc shortest_feed {gate} {
  global root_x root_y scan_feed_span
  if {$scan_feed_span <= 0} {
    return 0
  }
  lassign [[odb::dbBlock_findInst [ord::get_db_block] $gate] getLocation] gate_x gate_y
  set distance [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [expr {int(ceil($distance / $scan_feed_span))}]
}
proc best_length {gate measured} {
  set best ""
  set shortest [shortest_feed $gate]
  dict for {length window} $measured {
    if {$length < $shortest} {
      continue
    }
    set score [joint_spread $window]
    if {$best eq "" || [better $score $best_score]} {
      set best $length
      set best_score $score
    }
  }
  return $best
}
set next [dict create]
foreach gate $lane_gates {
  set best ""
  for {set length [shortest_feed $gate]} {$length <= $scan_feed_longest} {incr length} {
    set window {}
    foreach w0 [dict get $results $gate 0] w1 [dict get $results $gate $trial] {
      set stage [expr {([lindex $w1 0] + [lindex $w1 1] - [lindex $w0 0] - [lindex $w0 1]) / 2.0 / $trial}]
      lappend window [list [expr {[lindex $w0 0] + $stage * $length}] [expr {[lindex $w0 1] + $stage * $length}]]
    }
    set score [joint_spread $window]
    if {$best eq "" || [better $score $best_score]} {
      set best $length
      set best_score $score
    }
  }
  dict set next $gate $best
}
for {set round 0} {[dict size $next] > 0} {incr round} {
  if {$round == $scan_feed_longest} {
    error "scan_clk feeds: no best chain length found in $round rounds"
  }
  set lengths [dict create]
  foreach gate $lane_gates {
    dict set lengths $gate [expr {[dict exists $next $gate] ? [dict get $next $gate] : [best_length $gate [dict get $results $gate]]}]
  }
  set windows [measure_lanes $lengths]
  dict for {gate length} $lengths {
    dict set results $gate $length [dict get $windows $gate]
  }
  set next [dict create]
  foreach gate $lane_gates {
    set best [best_length $gate [dict get $results $gate]]
    foreach length [list [expr {$best - 1}] [expr {$best + 1}]] {
      if {$length >= [shortest_feed $gate] && $length <= $scan_feed_longest && ![dict exists $results $gate $length]} {
        dict set next $gate $length
        break
      }
    }
  }
}
set chosen [dict create]
foreach gate $lane_gates {
  dict set chosen $gate [best_length $gate [dict get $results $gate]]
}
set windows [measure_lanes $chosen]
set scan_feeds {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_scan_lane* [$inst getName]] || $inst eq $root_inst} {
    lappend scan_feeds [get_cells [$inst getName]]
  }
}
# Later repairs would resize or take out the chains.
set_dont_touch $scan_feeds
puts "scan_clk: [llength $scan_feeds] buffers from the pin to the lane switches, chains of [dict values $chosen]"
global_connect

detailed_placement
check_placement -verbose

# Reports
set_mode func
estimate_parasitics -placement
stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}

save_stage
