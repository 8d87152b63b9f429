# Layout settings of eggshell_cpr, by stage

# floorplan
set core_utilization 0.52
set core_aspect 1.6
set core_margin_x 1.728
set core_margin_y 1.08

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_m7_period 3

# macros
set regfile_channel 2.5
set ram_channel 2.3
set raw_column_x 0.29
set delay_east_strip 5.4
set macro_row_halo_x 0.324
set macro_row_halo_y 0.27

# taps
set tap_distance 25

# placement
set place_density 0.62

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_stitch_width 0.032
set m7_stitch_pitch 5.376
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8

# scan
set scan_chains 16
set lane_chains 4
set chain_balance 0.10
set scan_excluded {*u_clock_mux* *u_reset_sync*}
