# Hand-off SDC of one mode at one corner of the routed block
# It runs in OpenROAD, whose timer gives the sign-off command's SDC procedures the same inner
# commands as in its own sessions, so that each budget counts from the register that sign-off
# counts it from.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lefs.tcl
source $flow_dir/liberty.tcl
set corner $::env(CORNER)
set source_sdc $::env(MODE_SDC)
set stage [file tail $::env(STAGE_IN)]

suppress_message STA 1212
read_corner_liberty [dict get {slow SS fast FF} $corner] $::env(MENDED_LIB_DIR)
read_def $::env(STAGE_IN).def
read_spef $::env(SPEF)

# Sign-off constraints on the built tree
set ::clock_tree_built 1
read_sdc $source_sdc

# Mean arrival
# The register clock pin that the sign-off constraints count a budget from, with its early and late
# rising arrival in ps. Derates are in, as they are when the timer takes the arrival at that pin.
proc mean_arrival {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock reaches no register through a built tree"
  }
  set pin [lindex $words $at+1]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "$clock has no rising arrival at [get_full_name $pin]"
  }
  return [list [get_full_name $pin] $early $late]
}

# Recording
# The SDC runs in an interpreter of its own, in which each constraint is recorded with its arguments
# and its line, and each object query gives back its own text. Loops and variables are thus written
# out, and any command that is not a constraint stops the run.
set recorder [interp create]
$recorder alias mean_arrival mean_arrival
$recorder eval [list set source_sdc [file normalize $source_sdc]]
$recorder eval {
  set events {}
  set ::clock_tree_built 1

  proc line_in_sdc {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]
          && [file normalize [dict get $frame file]] eq $::source_sdc} {
        return [dict get $frame line]
      }
    }
    error "a constraint outside $::source_sdc"
  }

  proc word {text} {
    if {[regexp {^\[.*\]$} $text] || [regexp {^[-\w.*/]+$} $text]} {
      return $text
    }
    return "{$text}"
  }

  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers} {
    proc $query {args} [format {
      return "\[[join [lmap text [concat %s $args] { word $text }]]\]"
    } $query]
  }

  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_case_analysis set_timing_derate
                   set_driving_cell set_input_transition set_load set_max_delay set_min_delay
                   set_false_path set_multicycle_path set_clock_groups set_disable_timing
                   set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
                   set_sense set_clock_sense group_path} {
    proc $command {args} [format {
      record %s $args
    } $command]
  }
  proc set_input_delay {args} {
    record set_input_delay [budget input $args]
  }
  proc set_output_delay {args} {
    record set_output_delay [budget output $args]
  }
  proc record {command words} {
    lappend ::events [list [line_in_sdc] [join [concat $command [lmap text $words { word $text }]]]]
  }

  # The sign-off command's SDC procedures give way to the resolved arrivals.
  rename source tcl_source
  proc source {file} {
    if {[file normalize $file] eq $::source_sdc} {
      uplevel #0 [list tcl_source $file]
    } elseif {[file tail $file] ne "sdc.tcl"} {
      error "the SDC sources $file, which the hand-off leaves out"
    }
  }
  proc at_mean_arrival {clock} {
    set arrival [mean_arrival $clock]
    lassign $arrival pin early late
    lappend ::events [list [line_in_sdc] [format \
      "# %s reaches its registers at a mean of about %.1f ps here (reference %s, early %.1f, late %.1f)" \
      $clock [expr {($early + $late) / 2}] $pin $early $late]]
    return [list -clock $clock -mean_arrival [list $clock {*}$arrival]]
  }
  proc mean_clock_arrival {args} {
    error "mean_clock_arrival is not resolved for the hand-off"
  }
  proc unknown {args} {
    error "[lindex $args 0] at line [line_in_sdc] is not a constraint that the hand-off writes"
  }

  # A budget against the mean arrival becomes a number against the clock at its port. The timer counts
  # a budget from its reference pin's late clock arrival in setup paths and from the early one in hold
  # paths, for inputs and outputs alike, so -max takes the late arrival and -min the early one.
  proc budget {direction words} {
    set at [lsearch -exact $words -mean_arrival]
    if {$at < 0} {
      return $words
    }
    lassign [lindex $words $at+1] clock pin early late
    set words [lreplace $words $at $at+1]
    set side [expr {"-max" in $words ? "max" : "-min" in $words ? "min" : ""}]
    if {$side eq "" || ("-max" in $words && "-min" in $words)} {
      error "set_${direction}_delay against the mean arrival of $clock needs -max or -min alone"
    }
    set valued {-clock -reference_pin}
    set position -1
    for {set index 0} {$index < [llength $words]} {incr index} {
      set text [lindex $words $index]
      if {$text in $valued} {
        incr index
      } elseif {![string match -* $text]} {
        set position $index
        break
      }
    }
    set delay [lindex $words $position]
    set offset [dict get {input,max 1 input,min 1 output,max -1 output,min -1} $direction,$side]
    set clock_time [expr {$side eq "max" ? $late : $early}]
    return [lreplace $words $position $position [format %.1f [expr {$delay + $offset * $clock_time}]]]
  }

  source $::source_sdc
}
set events [$recorder eval {set events}]
interp delete $recorder

# Writing
# Constraints keep the order in which the SDC ran. The comments and blank lines of the SDC go ahead of
# the first constraint that follows them.
set file [open $source_sdc]
set lines [split [string trimright [read $file]] \n]
close $file
set out [open $::env(SDC_OUT) w]
set process [dict get {slow SS fast FF} $corner]
puts $out "# [string trimleft [lindex $lines 0] {# }], at the $corner corner ($process) of the routed block"
puts $out "# Generated by flow/handoff_sdc.tcl from $source_sdc, $stage.def and [file tail $::env(SPEF)]."
puts $out "# Budgets that count from the mean clock arrival at the port registers are resolved to numbers"
puts $out "# against the clock at its port, so this file holds for this corner of this layout only."
puts $out ""

# The project's SDCs are in the kit's units, which a timer with other units then reports.
puts $out "set_units -time ps -capacitance fF"

set written 1
set blank 0
proc copy_comments {last} {
  upvar out out lines lines written written blank blank
  while {$written < $last} {
    set text [string trim [lindex $lines $written]]
    incr written
    if {[string index $text 0] eq "#"} {
      puts $out $text
      set blank 0
    } elseif {$text eq "" && !$blank} {
      puts $out ""
      set blank 1
    }
  }
}
set constraints 0
foreach event $events {
  lassign $event line text
  copy_comments [expr {$line - 1}]
  set written [expr {max($written, $line)}]
  puts $out $text
  set blank 0
  if {[string index $text 0] ne "#"} {
    incr constraints
  }
}
copy_comments [llength $lines]
close $out
puts "$constraints constraints written to $::env(SDC_OUT)"
