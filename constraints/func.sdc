# eggshell_cpr functional mode, in ps and fF

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Lane clocks
# 2726 ps is 366.7 MHz at +200 ppm, the fastest clock that a PHY may recover.
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_rclk -period 2726 [get_ports lane${lane}_rclk]
}
set_clock_uncertainty -setup 80 [get_clocks lane*_rclk]
set_clock_uncertainty -hold 10 [get_clocks lane*_rclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# scan_mode low holds every clock switch on its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps the clock gates and scan flops in functional use.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside test. Left free, its falling edge would pass the
# closed scan gate of every clock switch in the timer.
set_case_analysis 0 [get_ports scan_clk]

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

# Lane inputs
# Data and clock arrive together from the PHY, so these count from the lane
# clock at its pin.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports lane${lane}_rx_*]
    set_input_delay -clock lane${lane}_rclk -max 1200 $lane_inputs
    set_input_delay -clock lane${lane}_rclk -min 150 $lane_inputs
}

# Port budgets on core_clk
# Outputs and control inputs count from the mean clock arrival at the port
# registers, so the tree's insertion cancels. Before the tree this is the
# plain clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Symbol output
set symbol_outputs [get_ports sym_out_*]
set_output_delay {*}$outside -max 400 $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

# Control streams
set control_inputs [get_ports -filter "direction == input" ctrl_*]
set control_outputs [get_ports -filter "direction == output" ctrl_*]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 450 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan ports
# Chains 0 to 3 hold the lane domains and the others the core domain, so each
# chain's ports count from the mean arrival of its own clock. Shift timing is
# in the shift mode.
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival lane${lane}_rclk]
    set chain_in [get_ports "scan_in\[$lane\]"]
    set chain_out [get_ports "scan_out\[$lane\]"]
    set_input_delay {*}$lane_outside -max 450 $chain_in
    set_input_delay {*}$lane_outside -min 0 $chain_in
    set_output_delay {*}$lane_outside -max 450 $chain_out
    set_output_delay {*}$lane_outside -min 0 $chain_out
}
foreach chain {4 5 6 7 8 9 10 11 12 13 14 15} {
    set chain_in [get_ports "scan_in\[$chain\]"]
    set chain_out [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$outside -max 450 $chain_in
    set_input_delay {*}$outside -min 0 $chain_in
    set_output_delay {*}$outside -max 450 $chain_out
    set_output_delay {*}$outside -min 0 $chain_out
}

# Reset pins
set reset_pins [get_ports {core_rst_n lane*_rst_n}]
# A reset pin is asserted asynchronously. It clears its own synchronizer, and
# the assertion passes on through the clear to the synchronizer's last stage,
# which retimes it. Every path from the pin is held to the crossing limit.
set_max_delay 800 -ignore_clock_latency -from $reset_pins
# No hold check, because the pin has no clock and the synchronizer releases
# the reset on its own clock.
set_false_path -hold -from $reset_pins

# Elastic buffer pointers
set write_pointer [get_cells {g_lane*.u_elastic_buffer.wr_gray*}]
set write_first_stage [get_cells {g_lane*.u_elastic_buffer.u_sync_wr_gray.stage1*}]
set read_pointer [get_cells {g_lane*.u_elastic_buffer.rd_gray*}]
set read_first_stage [get_cells {g_lane*.u_elastic_buffer.u_sync_rd_gray.stage1*}]

# The write pointer crosses from the lane clock to core_clk in Gray code,
# one bit per edge, into a two-flop synchronizer. Each bit is held to the
# crossing limit. The skew between the bits is measured on the layout.
set_max_delay 800 -ignore_clock_latency -from $write_pointer -to $write_first_stage
# The clocks are asynchronous, so a hold check between them means nothing and
# the synchronizer absorbs any arrival.
set_false_path -hold -from $write_pointer -to $write_first_stage

# The read pointer crosses back from core_clk to the lane clock the same way.
set_max_delay 800 -ignore_clock_latency -from $read_pointer -to $read_first_stage
# Asynchronous clocks, as for the write pointer.
set_false_path -hold -from $read_pointer -to $read_first_stage

# Reset status between domains
set lane_state [get_cells {u_reset_ctrl.g_lane*.u_reset_sync_lane.stage3*}]
set lane_state_sync [get_cells {u_reset_ctrl.g_lane*.u_reset_sync_lane_status.stage* u_reset_ctrl.g_lane*.lane_seen_stage[0]*}]
set read_state [get_cells {u_reset_ctrl.g_lane*.read_running*}]
set read_state_sync [get_cells {u_reset_ctrl.g_lane*.u_reset_sync_read_status.stage* u_reset_ctrl.g_lane*.read_seen_stage[0]*}]

# A lane's synchronized reset clears every stage of a reset synchronizer on
# core_clk, and its assertion passes on through the clear to the next flop,
# which samples it on core_clk. Held to the crossing limit.
set_max_delay 800 -ignore_clock_latency -from $lane_state -to $lane_state_sync
# Asynchronous clocks, and the release is taken on the receiving clock.
set_false_path -hold -from $lane_state -to $lane_state_sync

# The read side's state goes back to each lane clock the same way.
set_max_delay 800 -ignore_clock_latency -from $read_state -to $read_state_sync
# Asynchronous clocks, and the release is taken on the receiving clock.
set_false_path -hold -from $read_state -to $read_state_sync
