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

# Memories on the register tree
# From each pin's old driver the tree is followed through its buffers to the leaf buffers, which drive
# registers. The memory gets a twin of a leaf buffer, standing beside it and driving its clock pin alone.
# The twin hangs on the net above a leaf whose registers see about the median arrival of the tree, the one
# of those whose driver stands nearest, so that the memory is clocked with the registers around it.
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
foreach item $memory_clocks {
  set root [[lindex $item 1] getNet]
  if {[dict exists $candidates $root]} {
    continue
  }
  set found {}
  foreach leaf [leaf_buffers $root] {
    lassign $leaf buffer register_clock
    lappend found [list [[$buffer findITerm A] getNet] [$buffer getMaster] [clock_arrival $register_clock]]
  }
  set arrivals [lsort -real [lmap candidate $found {lindex $candidate 2}]]
  set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set near_middle [lmap candidate $found {
    expr {abs([lindex $candidate 2] - $middle) <= $memory_arrival_window ? $candidate : [continue]}
  }]
  dict set candidates $root $near_middle
  puts [format "%s: %d leaves from %.1f to %.1f ps, median %.1f ps, %d within %.0f ps of it" [$root getName] \
    [llength $found] [lindex $arrivals 0] [lindex $arrivals end] $middle [llength $near_middle] $memory_arrival_window]
}

set index 0
foreach item $memory_clocks {
  lassign $item term driver
  lassign [$term getAvgXY] placed x y
  set best ""
  foreach candidate [dict get $candidates [$driver getNet]] {
    lassign $candidate net master arrival
    lassign [[$net getFirstOutput] getAvgXY] placed driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_master $master
      set best_distance $distance
    }
  }
  set twin [odb::dbInst_create $block $best_master clkbuf_memory_$index]
  set twin_net [odb::dbNet_create $block clknet_memory_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $best
  [$twin findITerm Y] connect $twin_net
  $term connect $twin_net
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  puts [format "%s/%s on %s beside it, %s %.1f um up the tree" [[$term getInst] getName] \
    [[$term getMTerm] getName] [$twin getName] [$best getName] [microns $best_distance]]
  incr index
}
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
