# Hand-off netlist, parasitics and SDC of one mode at one corner, read back in the timer

suppress_msg 1212
source [file join [file dirname [info script]] liberty.tcl]
read_corner_liberty [dict get {slow SS fast FF} $::env(CORNER)] $::env(MENDED_LIB_DIR)
read_verilog $::env(NETLIST)
link_design eggshell_cpr
read_spef $::env(SPEF)

# Drivers without parasitics that have loads; the unused outputs of adders and memories have none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach name [lrange [split [string trim $text] \n] 1 end] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
puts "unannotated loaded nets: $loaded"

# Constraints
# With ARC_PORTS given, the SDC is read as the timing model was written, with no driving cells, and the
# port delays and uncertainties are set to zero, so that those ports' paths give the model's arcs.
puts "reading $::env(HANDOFF_SDC)"
if {[info exists ::env(ARC_PORTS)]} {
  set file [open $::env(HANDOFF_SDC)]
  set kept {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*set_(input|output)_delay\s} $line]
        && ![regsub {^(\s*set_\w+_delay -clock \S+ -m(ax|in)) \S+ } $line {\1 0 } line]} {
      error "unexpected port delay: $line"
    }
    lappend kept $line
  }
  close $file
  eval [join $kept \n]
} else {
  read_sdc $::env(HANDOFF_SDC)
}
puts "read $::env(HANDOFF_SDC)"

proc value {number} {
  return [expr {[string is double -strict $number] ? [format %.2f $number] : "none"}]
}

# Slack
# The worst setup and hold slack of the mode, and the worst of each kind of check, in ps
if {![info exists ::env(ARC_PORTS)]} {
  puts "slack setup [value [worst_slack -max]]"
  puts "slack hold [value [worst_slack -min]]"
  foreach side {max min} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set role [$end check_role]
      if {$role in {setup hold} && [[$end pin] is_top_level_port]} {
        set role "output $role"
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
        dict set worst $role $slack
      }
    }
    dict for {role slack} $worst {
      puts "kind $side {$role} [value $slack]"
    }
  }
  exit
}

# Arcs
set_clock_uncertainty 0 [all_clocks]
source [file join [file dirname [info script]] port_arcs.tcl]
report_port_arcs [get_ports $::env(ARC_PORTS)]
