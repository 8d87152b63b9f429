# Synthesis of one flat level at the slow corner, run by tools.mk

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(SYNTH_LIB_DIR)
set macros $::env(SYNTH_MACROS)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT goes first because the first library sets the units (ps, fF). The macros'
# own views are in ns and pF, so they must come last.
set libraries {}
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one SS library for $group $flavor in $lib_dir, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# Cells kept out
# The platform bars the fractional sizes, scan flops and clock gates. Scan
# flops come later by a pin-for-pin swap, so flops without a scan twin
# (DFFHQx4, DFFLQx4) are barred too. Flops and latches stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_dont_use {DFFHQx4_* DFFLQx4_*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

# Registers as written
# Registers keep their names and polarity, so the equivalence check and the
# scan swap can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set files {}
set includes {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes -include [string trimright $folder +]
        continue
    }
    lappend files $line
}
close $list

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}

set boxes {}
foreach macro $macros {
    lappend boxes -blackbox $macro
}

read_rtl -top $top {*}$includes {*}$parameters {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates and test multiplexers
# A gate that a case analysis holds open would otherwise be removed, and the
# clock switches and stall gates must stay as instantiated. A test multiplexer
# merged into the logic behind it lets its test input past the point where
# the select cuts it off.
set_dont_touch [get_cells {*u_icg *u_mux_inverter *u_mux_gate}]

# Build
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/synth_results.txt
report_design_area > $out_dir/synth_area.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -group_count 10 -format end > $out_dir/synth_endpoints.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock > $out_dir/synth_path_$name.txt
    report_checks -from $clock -to $clock >> $out_dir/synth_path_$name.txt
}

write_netlist -flat $out_dir/1_synth.v
