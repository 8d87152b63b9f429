# Final database, netlist and parasitics, with the sign-off corners' figures

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/reports.tcl

# Routing check
# The router's own checker runs on the filled layout, since fill can touch the wires.
drt::check_drc -output_file $::env(STAGE_OUT).drc.rpt
set drc_file [open $::env(STAGE_OUT).drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "Router check: $violations violations"

# Parasitics
# The kit has one set of extraction rules, so the slow (rcmax) and fast (rcmin) files carry the same
# resistance and capacitance, and only the cells' libraries tell the corners apart.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $::env(STAGE_OUT)_$corner.spef
}
read_spef $::env(STAGE_OUT)_slow.spef

stage_report {slow_func slow_shift} {slow_func fast_func slow_shift fast_shift}
set report [open $::env(STAGE_OUT).rpt a]
puts $report "\nRouter check: $violations violations"
close $report
write_paths

# The netlist leaves out the cells that have no function: fill and taps.
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(STAGE_OUT).v
save_stage
