# Static drop of a placed stage at a sign-off run's powers, to judge a new layout's supply grid
#
# The memories and the registers take the powers that a sign-off run's ir check gave them, by instance
# name, which both take from the RTL. The other cells share the rest of that run's power by area. A first
# version gave them their power at the run's activity carried through the logic by the timer: on release
# 1.5's routed layout it read 4 to 12 mV of drop over the logic where the run's check read 1 to 3. The
# layers take the run's resistances, and each net is fed at the stage's own M9 pins. The sign-off's ir
# check decides.
#
#   DEF=build/eggshell_cpr_compact/3_3_place.def IR_INPUTS=build/signoff/eggshell_cpr_grid OUT=... \
#   openroad -exit -no_init place_ir.tcl
set inputs $::env(IR_INPUTS)
set out $::env(OUT)
file mkdir $out

source [file join [file dirname [file normalize [info script]]] lefs.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Resistances, supply and powers of the run's ir check
namespace eval ::so {}
set script [open $inputs/ir/VDD.tcl]
set found {}
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::(ohms|watts|volts) } $line -> name]} {
    eval $line
    lappend found $name
  }
}
close $script
if {[llength $found] != 3} {
  error "$inputs/ir/VDD.tcl sets only $found of ohms, watts and volts"
}
dict for {layer ohms} $::so::ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL"} {
    $tech_layer setResistance $ohms
  }
}

# Powers
set run_total 0.0
dict for {name power} $::so::watts {
  set run_total [expr {$run_total + $power}]
}
set named [dict create memories 0.0 registers 0.0]
set counts [dict create memories 0 registers 0 others 0]
set others {}
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock] || [$master isSequential]} {
    set kind [expr {[$master isBlock] ? "memories" : "registers"}]
    if {![dict exists $::so::watts $name]} {
      error "the run gives no power for the [string trimright $kind s] $name"
    }
    set power [dict get $::so::watts $name]
    dict set named $kind [expr {[dict get $named $kind] + $power}]
    dict incr counts $kind
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    lappend others $inst
    set other_area [expr {$other_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts others
  }
}
set rest [expr {$run_total - [dict get $named memories] - [dict get $named registers]}]
foreach inst $others {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$rest * $area / $other_area}]
}
puts [format "place-ir powers: %d memories %.3f mW, %d registers %.3f mW, %d other cells %.3f mW over %.1f um2" \
  [dict get $counts memories] [expr {[dict get $named memories] * 1e3}] [dict get $counts registers] \
  [expr {[dict get $named registers] * 1e3}] [dict get $counts others] [expr {$rest * 1e3}] $other_area]

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

foreach net_name {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
  set report [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $report -> worst]} {
    error "no drop reported for $net_name"
  }
  puts [format "place-ir %s: worst drop %.3f mV, %.3f %% of %s V, fed at its M9 pins" \
    $net_name [expr {$worst * 1e3}] [expr {$worst / $::so::volts * 100}] $::so::volts]
}
