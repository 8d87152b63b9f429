{
  "top": "eggshell_cpr",
  "files": [
    "rtl/cpr_sync.sv",
    "rtl/cpr_test_mux.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_clock_mux.sv",
    "rtl/cpr_sram_2clk_64x64.sv",
    "rtl/cpr_sram_1p_32x46.sv",
    "rtl/cpr_reset_ctrl.sv",
    "rtl/cpr_lane_rx.sv",
    "rtl/cpr_elastic_buffer.sv",
    "rtl/cpr_deskew.sv",
    "rtl/cpr_gearbox.sv",
    "rtl/cpr_iq_corrector.sv",
    "rtl/cpr_iq_adapt.sv",
    "rtl/cpr_bps_rotate.sv",
    "rtl/cpr_bps_window.sv",
    "rtl/cpr_bps_search.sv",
    "rtl/cpr_phase_unwrap.sv",
    "rtl/cpr_symbol_delay.sv",
    "rtl/cpr_derotator.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_ctrl.sv",
    "rtl/eggshell_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane0_rclk",
      "period_ns": 2.726,
      "target_ns": 2.726
    },
    {
      "port": "lane1_rclk",
      "period_ns": 2.726,
      "target_ns": 2.726
    },
    {
      "port": "lane2_rclk",
      "period_ns": 2.726,
      "target_ns": 2.726
    },
    {
      "port": "lane3_rclk",
      "period_ns": 2.726,
      "target_ns": 2.726
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eggshell_cpr_tb",
    "files": [
      "tb/eggshell_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew_ppm",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=errors",
      "+test=ctrl",
      "+test=qpsk",
      "+test=qam16",
      "+test=qam64",
      "+test=impairments",
      "+test=scan",
      "+test=buffer_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/datapath.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_valid_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
