# Layout settings of eggshell_cpr, by stage

# floorplan
# The outline is frozen with the RTL. The plan derives it from 52% starting utilization of the frozen
# netlist at 1.6:1.
set core_width 106.056
set core_height 170.640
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
# Stacked macros stand two M4 pitches apart. Abutted, the supply stripe along one macro's bottom edge
# breaks the M4 spacing to the obstruction of the macro below.
set macro_gap 0.096

# taps
set tap_distance 25

# placement
set place_density 0.62

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set macro_m5_pitch 1.08
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_stitch_width 0.032
set m7_stitch_pitch 5.376
# With 1, the stitches run to the core's edges instead of ending on the outermost M8 straps
set m7_stitches_to_core_edge 0
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8

# scan
set scan_chains 16
set lane_chains 4
set chain_balance 0.10
set scan_excluded {*u_clock_mux* *u_reset_sync*}

# scan enable tree
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_leaf_fanout 40
set scan_enable_branch_fanout 16

# clock trees, ps and um
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_skew_target 50
set memory_arrival_window 10
set memory_feed_buffer BUFx16f_ASAP7_75t_L
set memory_clock_buffer BUFx12f_ASAP7_75t_L
# scan_clk feeds of the lane switches: buffer of the delay chains, the longest chain tried, and the
# longest wire between two of its buffers (um, 0 for no limit)
set scan_feed_buffer BUFx4_ASAP7_75t_L
set scan_feed_longest 24
set scan_feed_span 0

# timing repair, ps
# Routed and extracted, the worst hold at FF comes out about 1.5 ps under the margin (8.5 ps at a margin
# of 10, a scan path in the derotator); 11 keeps it near 10.
set setup_margin 10
set hold_margin 11

# global route
set routing_adjustment 0.25
set routed_setup_margin 5

# detailed route
set route_iterations 64

# repairs on the routed database, ps
set eco_hold_margin 3

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# reports: ports whose budgets count from the mean clock arrival at their registers
set mean_budget_ports {sym_out_* ctrl_*}
