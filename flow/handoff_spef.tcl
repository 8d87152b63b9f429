# Parasitics of the routed block for the hand-off, from the final DEF

source [file join [file dirname [info script]] lefs.tcl]
read_def $::env(STAGE_IN).def

# Via resistance
# The technology LEF gives the cuts none, so they take the platform's per-cut figures, in kilohms there.
set file [open $platform/setRC.tcl]
foreach {- layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\w+) -resistance (\S+)} [read $file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
}
close $file

# The kit has one set of extraction rules, for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
