# Scan chains, stitched by place

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# Domains
# Each register belongs to the functional clock that reaches it. Chain k holds lane k's scan flops,
# and the core's share the other chains.
set domain [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[regexp {^lane([0-9])_rclk$} $clock_name -> lane]} {
    set chain_group lane$lane
  } elseif {$clock_name eq "core_clk"} {
    set chain_group core
  } else {
    continue
  }
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[dict exists $domain $inst] && [dict get $domain $inst] ne $chain_group
        && [string match SDF* [[$inst getMaster] getName]]} {
      error "Scan flop [$inst getName] is clocked by both [dict get $domain $inst] and $chain_group"
    }
    dict set domain $inst $chain_group
  }
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {![dict exists $domain $inst]} {
      error "Scan flop [$inst getName] has no functional clock"
    }
    dict lappend groups [dict get $domain $inst] $inst
  }
}

# Synchronizer first stages
# A flop whose data cone reaches back to a register of another domain is the first stage of a
# crossing. It must not end a chain, since a scan output would then be read from a flop that can go
# metastable.
proc first_stage {inst} {
  global domain
  set own [dict get $domain $inst]
  set seen [dict create]
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[dict exists $domain $cell]} {
      if {[dict get $domain $cell] ne $own} {
        return 1
      }
      continue
    }
    if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
      continue
    }
    foreach term [$cell getITerms] {
      if {[$term isInputSignal]} {
        lappend nets [$term getNet]
      }
    }
  }
  return 0
}

# Order by place
# A chain runs through its flops in strips of eight rows, alternately west to east and east to
# west, from the south. Falling-edge flops come first, so that no bit passes two flops in one shift.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {flops} {
  set strip [dbu [expr {8 * 0.27}]]
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    set falling [string match SDFL* [[$inst getMaster] getName]]
    lappend keyed [list [expr {!$falling}] $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

proc sort_by {flops axis} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [center $inst] $axis] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend pieces [lrange $items [expr {$i * $count / $parts}] [expr {($i + 1) * $count / $parts - 1}]]
  }
  return $pieces
}

set chains [dict create]
for {set lane 0} {$lane < $lane_chains} {incr lane} {
  if {![dict exists $groups lane$lane]} {
    error "No scan flops in the domain of lane $lane"
  }
  dict set chains $lane [serpentine [dict get $groups lane$lane]]
}

# The core's flops are cut into three columns of equal count, and each column into as many bands of
# equal count as it has chains, so that the chain lengths differ by one flop at most.
set core_chains [expr {$scan_chains - $lane_chains}]
set chain $lane_chains
foreach column [split_even [sort_by [dict get $groups core] 0] 3] {
  foreach band [split_even [sort_by $column 1] [expr {$core_chains / 3}]] {
    dict set chains $chain [serpentine $band]
    incr chain
  }
}
if {[dict size $chains] != $scan_chains} {
  error "[dict size $chains] chains made, not $scan_chains"
}
set lengths {}
for {set chain $lane_chains} {$chain < $scan_chains} {incr chain} {
  lappend lengths [llength [dict get $chains $chain]]
}
if {[tcl::mathfunc::max {*}$lengths] > (1 + $chain_balance) * [tcl::mathfunc::min {*}$lengths]} {
  error "Core chain lengths $lengths differ by more than [expr {100 * $chain_balance}] %"
}

# Chain ends
set moved 0
foreach chain [dict keys $chains] {
  set flops [dict get $chains $chain]
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $flops $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "Chain $chain holds only synchronizer first stages"
  }
  if {$i < [llength $flops] - 1} {
    set last [lindex $flops $i]
    dict set chains $chain [concat [lreplace $flops $i $i] [list $last]]
    incr moved
  }
}
puts "$moved chains would have ended on a synchronizer first stage and end on another flop"

# Stitch
# Each flop's QN feeds the next SI, so the chains invert at every flop. The scan outputs lose the
# tie cells that held them low.
proc output_net {inst name} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

set report [open $::env(STAGE_OUT).chains w]
dict for {chain flops} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_chain_${chain}_in]
    $port connect $net
  }
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst scan_chain_${chain}_$index]
    puts $report "$chain $index [dict get $domain $inst] [$inst getName]"
    incr index
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[$old getBTermCount] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
  puts [format "Chain %2d: %-5s %5d flops, ends on %s" $chain [dict get $domain [lindex $flops end]] \
    [llength $flops] [[lindex $flops end] getName]]
}
# Registers off the chains, so that a check can see every domain
dict for {inst chain_group} $domain {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    puts $report "off - $chain_group [$inst getName]"
  }
}
close $report

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "Scan flop [$inst getName] is on no chain"
  }
}

save_stage
