rtl/cpr_sync.sv
rtl/cpr_test_mux.sv
rtl/cpr_reset_sync.sv
rtl/cpr_clock_gate.sv
rtl/cpr_clock_mux.sv
rtl/cpr_sram_2clk_64x64.sv
rtl/cpr_sram_1p_32x46.sv
rtl/cpr_reset_ctrl.sv
rtl/cpr_lane_rx.sv
rtl/cpr_elastic_buffer.sv
rtl/cpr_deskew.sv
rtl/cpr_gearbox.sv
rtl/cpr_iq_corrector.sv
rtl/cpr_iq_adapt.sv
rtl/cpr_bps_rotate.sv
rtl/cpr_bps_window.sv
rtl/cpr_bps_search.sv
rtl/cpr_phase_unwrap.sv
rtl/cpr_symbol_delay.sv
rtl/cpr_derotator.sv
rtl/cpr_slicer.sv
rtl/cpr_ctrl.sv
rtl/eggshell_cpr.sv
