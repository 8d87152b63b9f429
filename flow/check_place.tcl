# Placement checks for CI: constraints, macros and supplies

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

set failures {}

# Constraints that match nothing
# Every warning of read_sdc is a constraint that does not apply as written: an object not found or a
# port of the wrong direction.
foreach line [split $sdc_messages "\n"] {
  if {[regexp {\[(WARNING|ERROR)} $line]} {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints and unclocked registers
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: [string trim $line]"
  }
}

# Macros
# Each memory lies inside the core, fixed, in an orientation that keeps its M4 stripes horizontal,
# and overlaps no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro: $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Supplies
# Every supply pin of every instance is on VDD or VSS, and both nets are one piece fed from the pins.
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
      set net [$term getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is not on $expected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "Placement checks: [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
