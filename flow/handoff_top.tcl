# The block's abstract and timing model at one corner, read into a top of their own as a chip reads them

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lefs.tcl
read_lef $::env(BLOCK_LEF)
source $flow_dir/liberty.tcl
suppress_message STA 1212
read_corner_liberty [dict get {slow SS fast FF} $::env(CORNER)]
read_liberty $::env(BLOCK_LIB)

# Pins of the abstract
set master [[ord::get_db] findMaster eggshell_cpr]
if {$master eq "NULL"} {
  error "$::env(BLOCK_LEF) has no macro eggshell_cpr"
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    lappend lef_pins [$term getName]
  }
}
puts "abstract [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
  [llength $lef_pins] signal pins, supplies [lsort $supplies]"

# Top netlist
# Every signal pin of the block goes to a top port of its own name, buses whole.
set buses [dict create]
foreach name $lef_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set term [$master findMTerm [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set direction [string tolower [$term getIoType]]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set file [open $::env(TOP_NETLIST) w]
puts $file "// Top of one eggshell_cpr, written by flow/handoff_top.tcl from the block's abstract"
puts $file "module eggshell_cpr_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  eggshell_cpr u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $::env(TOP_NETLIST)
link_design eggshell_cpr_top

# Pins of the model
# A bus is listed with its bits, and only the bits are compared.
set model_pins [lsort [lmap pin [get_lib_pins -of_objects [get_lib_cells */eggshell_cpr]] { get_name $pin }]]
set model_pins [lmap name $model_pins { expr {[lsearch -glob $model_pins "$name\\\[*"] >= 0 ? [continue] : $name} }]
set lef_only [lmap name $lef_pins { expr {$name in $model_pins ? [continue] : $name} }]
set model_only [lmap name $model_pins { expr {$name in $lef_pins ? [continue] : $name} }]
puts "pins only in the abstract: [llength $lef_only] $lef_only"
puts "pins only in the model: [llength $model_only] $model_only"

# Timing
# Every clock has one waveform, so that any of them can launch the data of an input, and outputs have
# the hand-off SDC's 10 fF. The clocks are propagated: against an ideal clock the timer takes the
# model's own clock tree delay off its clock-to-output arcs.
set clock_ports [lmap pin [get_lib_pins -of_objects [get_lib_cells */eggshell_cpr] -filter "is_clock"] { get_name $pin }]
puts "clock pins of the model: $clock_ports"
foreach name $clock_ports {
  create_clock -name $name -period 10000 [get_ports $name]
}
set_propagated_clock [all_clocks]

# The model's clock-to-output arcs are written without derates and its check arcs with them, so that
# the top's derates, here those of the hand-off SDC, give the block's flat timing.
set file [open $::env(HANDOFF_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
  }
}
close $file
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set_input_delay 0 -clock [lindex $clock_ports 0] $data_inputs
set_output_delay 0 -clock [lindex $clock_ports 0] [all_outputs]
set_load 10 [all_outputs]
source $flow_dir/port_arcs.tcl
report_port_arcs [get_ports $::env(ARC_PORTS)]
