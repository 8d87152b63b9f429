# Static drop of the supply nets at the planned power density

source [file join [file dirname [info script]] setup.tcl]

# M8 and M9 resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so it is read from the
# kit's extraction rules for minimum width.
set rules_file [open $platform/rcx_patterns.rules]
set rules [read $rules_file]
close $rules_file
foreach layer {8 9} {
  if {![regexp "Metal $layer RESOVER 0\nDIST count \[0-9\]+ width \\S+\n\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
    error "No resistance of M$layer in the extraction rules"
  }
  set_layer_rc -layer M$layer -resistance $resistance
}

# Powers
# Every memory takes its stated power and the cells share the rest of 6 W/mm2 of core by area.
set density 6.0e-6
set memory_power {fakeram_32x46 1.5e-3 fakeregfile_64x64 2.5e-3}
set core [$block getCoreArea]
set total [expr {$density * [microns [$core dx]] * [microns [$core dy]]}]
set memories 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set memories [expr {$memories + [dict get $memory_power [$master getName]]}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_density [expr {($total - $memories) / $cell_area}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $memory_power [$master getName]]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set power [expr {$cell_density * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts [format "Block power %.1f mW, memories %.1f mW, cells %.1f mW" \
  [expr {$total * 1e3}] [expr {$memories * 1e3}] [expr {($total - $memories) * 1e3}]]

# Drop
# The nets are fed over their M9 pins, as the block's parent feeds them. The typical supply is the one
# that the drop limit is a share of.
set limit 3.0
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed 0
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(STAGE_IN).$net.voltage.csv
  set report [utl::teeStringEnd]
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $report -> drop]} {
    error "No drop reported for $net"
  }
  if {$drop > $limit} {
    puts "FAIL $net drops $drop %, over $limit %"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
