# eggshell_cpr scan shift mode, in ps and fF

# Scan clock
# Only a hold uncertainty is specified for shift. Setup takes the same 10 ps.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 10 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Functional clocks
# They keep running in shift and clock the capture control of each clock
# switch, which scan_en holds idle.
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_rclk -period 2726 [get_ports lane${lane}_rclk]
}
set_clock_uncertainty -setup 80 [get_clocks lane*_rclk]
set_clock_uncertainty -hold 10 [get_clocks lane*_rclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# scan_mode high with scan_en high moves every clock switch to scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high puts every scan flop and clock gate into shift.
set_case_analysis 1 [get_ports scan_en]
# The functional gate of every clock switch is closed while scan_en is high.
# Its output is held low here because the timer would still pass the falling
# edge of the functional clock through the closed gate to every register.
set_case_analysis 0 [get_pins {*u_clock_mux*.u_func_gate.u_icg/GCLK}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% either
# way and their setup and hold checks are 10% longer.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drive and load
# A BUFx4 and 10 fF stand for the neighbouring chip logic.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan ports
# The tester's timing is not specified. The chains get a fifth of the scan
# period each way, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports {core_rst_n lane*_rst_n lane*_rx_* ctrl_in_data* ctrl_in_valid ctrl_in_last ctrl_out_ready}]
set functional_outputs [get_ports {sym_out_* ctrl_in_ready ctrl_out_data* ctrl_out_valid ctrl_out_last}]

# During shift the functional inputs and the reset pins change on their own
# clocks, not on scan_clk, so they are bounded like any asynchronous input.
set_max_delay 800 -ignore_clock_latency -from $functional_inputs
# No hold check against scan_clk, which they have no relation to.
set_false_path -hold -from $functional_inputs

# The functional outputs carry shifted data that nobody samples on scan_clk,
# so they are bounded in the same way.
set_max_delay 800 -ignore_clock_latency -to $functional_outputs
# No hold check, as for the inputs.
set_false_path -hold -to $functional_outputs
