# Scan flops in place of the functional ones

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan_rules.tcl

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap
# The scan flops have only QN. A functional flop with Q keeps its polarity through an inverter.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_term [$inst findITerm QN]
  set inverting 0
  if {$output_term eq "NULL"} {
    set output_term [$inst findITerm Q]
    set inverting 1
  }
  set output [$output_term getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} [list D $data CLK $clock SE $scan_enable] {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$output ne "NULL"} {
    if {$inverting} {
      regexp {_ASAP7_75t_([A-Z]+)$} $twin -> vt
      set flop_output [odb::dbNet_create $block scan_swap_qn_$inverted]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] scan_swap_inv_$inverted]
      [$flop findITerm QN] connect $flop_output
      [$inverter findITerm A] connect $flop_output
      [$inverter findITerm Y] connect $output
      incr inverted
    } else {
      [$flop findITerm QN] connect $output
    }
  }
  incr swapped
}

# Flops left off the chains
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend kept "[$inst getName] ([$master getName])"
  }
}
puts "Scan swap: $swapped flops swapped, $inverted of them with an inverter, [llength $kept] flops kept off the chains:"
foreach line $kept {
  puts "  $line"
}

save_stage
