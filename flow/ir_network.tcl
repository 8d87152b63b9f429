# Static drop of a layout's supply nets with the inputs of a sign-off run's ir check
#
# The ir check of a sign-off run leaves, in its folder ir/, the current of every piece of the grid
# (NET.current.csv) and the voltage of every instance pin (NET.voltage.csv), but not the resistance of
# the pieces, which a breakdown of the drop along its path needs. This script reads a layout and the
# inputs that the run's ir/NET.tcl states: the resistance of each layer and cut, each instance's power,
# the supply and the feed rectangles on M9. It solves the grid with OpenROAD's analysis, prints the worst
# drop of each net and writes, into OUT, its currents and pin voltages in the same files as the run's, and
# with DECK=1 the network as a SPICE deck (NET.sp).
#
# Two uses, both judging nothing:
# - on the layout that the run analysed (its layout/final.odb, the default), the deck gives
#   scripts/ir_breakdown.py the resistance of every piece whose current the run wrote;
# - on a layout stage, the drop that a change of the grid gives at the run's powers, to judge it before
#   routing. The sign-off's ir check decides. Read as a DEF (DEF, with the kit's LEFs) by OpenROAD, the
#   stage gives the grid that the check builds; its database (ODB) read by the layout tool gives a
#   different grid, whose drop is a fifth to two fifths higher on release 1.4's layout.
#
#   SIGNOFF_OUT=build/signoff/eggshell_cpr_power NETS="VDD VSS" OUT=build/ir/power DECK=1 openroad -exit ir_network.tcl
set here $::env(SIGNOFF_OUT)
set nets $::env(NETS)
set out $::env(OUT)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$here/layout/final.odb"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
set deck [expr {[info exists ::env(DECK)] && $::env(DECK) eq "1"}]
file mkdir $out

# Inputs of the run: only the lines that set ::so::ohms, ::so::watts, ::so::volts and ::so::sources.
# The layer resistances and powers are the same for both nets; the feed rectangles are each net's own.
proc read_inputs {here net_name} {
  namespace eval ::so {}
  set script [open $here/ir/$net_name.tcl]
  set wanted {ohms watts volts sources}
  set found {}
  while {[gets $script line] >= 0} {
    if {[regexp {^set ::so::(\w+) } $line -> name] && $name in $wanted} {
      eval $line
      lappend found $name
    }
  }
  close $script
  foreach name $wanted {
    if {$name ni $found} {
      error "$here/ir/$net_name.tcl sets no ::so::$name"
    }
  }
}

read_inputs $here [lindex $nets 0]
if {$def ne ""} {
  source [file join [file dirname [file normalize [info script]]] lefs.tcl]
  read_def $def
} else {
  read_db $odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Resistance of each layer and cut
dict for {layer ohms} $::so::ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL"} {
    $tech_layer setResistance $ohms
  }
}

# Supplies
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Powers
# OpenROAD sets an instance's power by its object; the layout tool only by name.
set given 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    if {[llength [info commands psm::set_inst_power]]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    } else {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::so::watts $name]
    }
    incr given
  }
}
if {$given != [dict size $::so::watts]} {
  error "[dict size $::so::watts] powers stated, $given instances found"
}

# Feeds
# Each net is fed at its stated rectangles on M9 only: its pins become plain wires of the grid, and
# one pin with the feed rectangles takes their place.
foreach net_name $nets {
  read_inputs $here $net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in the layout"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net feed]
  }
  set pin [odb::dbBPin_create $port]
  foreach source $::so::sources {
    odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
  }
  $pin setPlacementStatus FIRM

  utl::teeStringBegin
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em \
    -em_outfile $out/$net_name.current.csv
  set report [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $report -> worst]} {
    error "no drop reported for $net_name"
  }
  puts [format "ir-network %s: worst drop %.3f mV, %.3f %% of %s V, %d instance powers, %d feed rectangles" \
    $net_name [expr {$worst * 1e3}] [expr {$worst / $::so::volts * 100}] $::so::volts $given \
    [llength $::so::sources]]

  # The deck writer of this OpenROAD stops with "map::at" after the resistors, while writing the sinks,
  # and the session is unsound after it, so a deck is written for one net a run. The resistors are all
  # that the breakdown takes, and it checks that their section ends.
  if {$deck} {
    if {[llength $nets] > 1} {
      error "a deck is written for one net a run, not for $nets"
    }
    if {[catch {write_pg_spice -net $net_name $out/$net_name.sp} message]} {
      puts "write_pg_spice stopped: $message"
    }
    if {![file exists $out/$net_name.sp]} {
      error "no deck written for $net_name"
    }
  }
}
