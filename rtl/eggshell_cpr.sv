// Eggshell-CPR top: clock switches, resets, lane front end, datapath and control.
module eggshell_cpr #(
  parameter int TEST_PHASES = 9
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane0_rclk,
  input  logic        lane0_rst_n,
  input  logic [65:0] lane0_rx_data,
  input  logic        lane0_rx_valid,
  input  logic        lane1_rclk,
  input  logic        lane1_rst_n,
  input  logic [65:0] lane1_rx_data,
  input  logic        lane1_rx_valid,
  input  logic        lane2_rclk,
  input  logic        lane2_rst_n,
  input  logic [65:0] lane2_rx_data,
  input  logic        lane2_rx_valid,
  input  logic        lane3_rclk,
  input  logic        lane3_rst_n,
  input  logic [65:0] lane3_rx_data,
  input  logic        lane3_rx_valid,

  input  logic [31:0] ctrl_in_data,
  input  logic        ctrl_in_valid,
  input  logic        ctrl_in_last,
  output logic        ctrl_in_ready,
  output logic [31:0] ctrl_out_data,
  output logic        ctrl_out_valid,
  output logic        ctrl_out_last,
  input  logic        ctrl_out_ready,

  output logic [95:0] sym_out_data,
  output logic        sym_out_valid,
  output logic        sym_out_start,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // The chains are stitched in the layout flow, which connects these pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int LOOP_GROUPS = 28;

  assign scan_out = 16'd0;

  // lane pins as vectors
  logic [3:0]       lane_rclk;
  logic [3:0]       lane_rst_n;
  logic [3:0][65:0] lane_rx_data;
  logic [3:0]       lane_rx_valid;

  assign lane_rclk = {lane3_rclk, lane2_rclk, lane1_rclk, lane0_rclk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_rx_data = {lane3_rx_data, lane2_rx_data, lane1_rx_data, lane0_rx_data};
  assign lane_rx_valid = {lane3_rx_valid, lane2_rx_valid, lane1_rx_valid, lane0_rx_valid};

  // core clock and resets
  logic       clk;
  logic [3:0] lane_clk;
  logic       rst;
  logic [3:0] read_rst;
  logic [3:0] lane_up;
  logic [3:0] lane_rst;

  cpr_clock_mux u_clock_mux_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (clk)
  );

  cpr_reset_ctrl u_reset_ctrl (
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .scan_mode  (scan_mode),
    .core_rst   (rst),
    .read_rst   (read_rst),
    .lane_up    (lane_up),
    .lane_rst   (lane_rst)
  );

  // lanes
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0][6:0]  head_level;
  logic [3:0]       head_pop;

  for (genvar k = 0; k < 4; k++) begin : g_lane

    logic        wr_en;
    logic [3:0]  wr_offset;
    logic [63:0] wr_data;
    logic [3:0]  wr_commit;
    logic [6:0]  wr_free;

    cpr_clock_mux u_clock_mux (
      .func_clk  (lane_rclk[k]),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .scan_en   (scan_en),
      .clk_out   (lane_clk[k])
    );

    cpr_lane_rx #(
      .LANE (8'(k))
    ) u_lane_rx (
      .clk       (lane_clk[k]),
      .rst       (lane_rst[k]),
      .rx_data   (lane_rx_data[k]),
      .rx_valid  (lane_rx_valid[k]),
      .wr_free   (wr_free),
      .wr_en     (wr_en),
      .wr_offset (wr_offset),
      .wr_data   (wr_data),
      .wr_commit (wr_commit)
    );

    cpr_elastic_buffer u_elastic_buffer (
      .wr_clk    (lane_clk[k]),
      .wr_rst    (lane_rst[k]),
      .wr_en     (wr_en),
      .wr_offset (wr_offset),
      .wr_data   (wr_data),
      .wr_commit (wr_commit),
      .wr_free   (wr_free),
      .rd_clk    (clk),
      .rd_rst    (read_rst[k]),
      .rd_pop    (head_pop[k]),
      .rd_valid  (head_valid[k]),
      .rd_data   (head_data[k]),
      .rd_level  (head_level[k])
    );

  end

  // deskew and gearbox
  logic              row_valid;
  logic [11:0][19:0] row_symbols;
  logic [11:0]       row_erase;
  logic              row_start;
  logic              row_ready;
  logic              level_ok;
  logic              aligned;
  logic [3:0]        erased_event;
  logic [3:0]        slip_event;
  logic              realign_event;
  logic              marker_event;
  logic              advance;
  logic [3:0][9:0]   grp_i;
  logic [3:0][9:0]   grp_q;
  logic [3:0]        grp_erase;
  logic              grp_start;

  cpr_deskew u_deskew (
    .clk           (clk),
    .rst           (rst),
    .lane_up       (lane_up),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_level    (head_level),
    .head_pop      (head_pop),
    .row_valid     (row_valid),
    .row_symbols   (row_symbols),
    .row_erase     (row_erase),
    .row_start     (row_start),
    .row_ready     (row_ready),
    .level_ok      (level_ok),
    .aligned       (aligned),
    .erased_event  (erased_event),
    .slip_event    (slip_event),
    .realign_event (realign_event),
    .marker_event  (marker_event)
  );

  cpr_gearbox u_gearbox (
    .clk         (clk),
    .rst         (rst),
    .row_valid   (row_valid),
    .row_symbols (row_symbols),
    .row_erase   (row_erase),
    .row_start   (row_start),
    .row_ready   (row_ready),
    .level_ok    (level_ok),
    .advance     (advance),
    .grp_i       (grp_i),
    .grp_q       (grp_q),
    .grp_erase   (grp_erase),
    .grp_start   (grp_start)
  );

  // IQ correction and its update
  logic [1:0]        modulation;
  logic              adapt_enable;
  logic [3:0]        step_dc;
  logic [3:0]        step_gain;
  logic [3:0]        coef_write;
  logic [17:0]       coef_write_data;
  logic [15:0]       coef_dc_i;
  logic [15:0]       coef_dc_q;
  logic [17:0]       coef_gain;
  logic [17:0]       coef_cross;
  logic              err_valid;
  logic [3:0][1:0]   eci;
  logic [3:0][1:0]   ecq;
  logic              y_valid;
  logic [3:0][11:0]  y_i;
  logic [3:0][11:0]  y_q;
  logic [3:0]        y_erase;
  logic              y_start;

  cpr_iq_corrector u_iq_corrector (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .advance    (advance),
    .grp_i      (grp_i),
    .grp_q      (grp_q),
    .grp_erase  (grp_erase),
    .grp_start  (grp_start),
    .coef_dc_i  (coef_dc_i),
    .coef_dc_q  (coef_dc_q),
    .coef_gain  (coef_gain),
    .coef_cross (coef_cross),
    .y_valid    (y_valid),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_erase    (y_erase),
    .y_start    (y_start)
  );

  cpr_iq_adapt u_adapt (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .grp_i        (grp_i),
    .grp_q        (grp_q),
    .err_valid    (err_valid),
    .eci          (eci),
    .ecq          (ecq),
    .adapt_enable (adapt_enable),
    .step_dc      (step_dc),
    .step_gain    (step_gain),
    .write_dc_i   (coef_write[0]),
    .write_dc_q   (coef_write[1]),
    .write_gain   (coef_write[2]),
    .write_cross  (coef_write[3]),
    .write_data   (coef_write_data),
    .coef_dc_i    (coef_dc_i),
    .coef_dc_q    (coef_dc_q),
    .coef_gain    (coef_gain),
    .coef_cross   (coef_cross)
  );

  // blind phase search
  logic                         score_valid;
  logic [TEST_PHASES-1:0][8:0]  score;
  logic                         window_valid;
  logic [TEST_PHASES-1:0][11:0] window_sum;
  logic                         est_valid;
  logic [9:0]                   est;
  logic                         phase_valid;
  logic [11:0]                  phase;

  cpr_bps_rotate #(
    .TEST_PHASES (TEST_PHASES)
  ) u_bps_rotate (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .scan_en     (scan_en),
    .modulation  (modulation),
    .y_valid     (y_valid),
    .y_i         (y_i),
    .y_q         (y_q),
    .y_erase     (y_erase),
    .score_valid (score_valid),
    .score       (score)
  );

  cpr_bps_window #(
    .TEST_PHASES (TEST_PHASES)
  ) u_bps_window (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .score_valid  (score_valid),
    .score        (score),
    .window_valid (window_valid),
    .window_sum   (window_sum)
  );

  cpr_bps_search #(
    .TEST_PHASES (TEST_PHASES)
  ) u_bps_search (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .window_valid (window_valid),
    .window_sum   (window_sum),
    .est_valid    (est_valid),
    .est          (est)
  );

  cpr_phase_unwrap u_phase_unwrap (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .scan_en     (scan_en),
    .est_valid   (est_valid),
    .est         (est),
    .phase_valid (phase_valid),
    .phase       (phase)
  );

  // derotation and slicing
  logic              delayed_valid;
  logic [3:0][11:0]  delayed_i;
  logic [3:0][11:0]  delayed_q;
  logic [3:0]        delayed_erase;
  logic              delayed_start;
  logic              u_valid;
  logic [3:0][11:0]  u_i;
  logic [3:0][11:0]  u_q;
  logic [3:0]        u_erase;
  logic              u_start;
  logic [11:0]       u_cos;
  logic [11:0]       u_sin;

  cpr_symbol_delay u_symbol_delay (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .y_valid       (y_valid),
    .y_i           (y_i),
    .y_q           (y_q),
    .y_erase       (y_erase),
    .y_start       (y_start),
    .delayed_valid (delayed_valid),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_erase (delayed_erase),
    .delayed_start (delayed_start)
  );

  cpr_derotator u_derotator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .phase         (phase),
    .delayed_valid (delayed_valid),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_erase (delayed_erase),
    .delayed_start (delayed_start),
    .u_valid       (u_valid),
    .u_i           (u_i),
    .u_q           (u_q),
    .u_erase       (u_erase),
    .u_start       (u_start),
    .u_cos         (u_cos),
    .u_sin         (u_sin)
  );

  cpr_slicer u_slicer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .modulation    (modulation),
    .u_valid       (u_valid),
    .u_i           (u_i),
    .u_q           (u_q),
    .u_erase       (u_erase),
    .u_start       (u_start),
    .u_cos         (u_cos),
    .u_sin         (u_sin),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_start (sym_out_start),
    .err_valid     (err_valid),
    .eci           (eci),
    .ecq           (ecq)
  );

  // control
  cpr_ctrl #(
    .TEST_PHASES (TEST_PHASES),
    .LOOP_GROUPS (LOOP_GROUPS)
  ) u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .ctrl_in_data    (ctrl_in_data),
    .ctrl_in_valid   (ctrl_in_valid),
    .ctrl_in_last    (ctrl_in_last),
    .ctrl_in_ready   (ctrl_in_ready),
    .ctrl_out_data   (ctrl_out_data),
    .ctrl_out_valid  (ctrl_out_valid),
    .ctrl_out_last   (ctrl_out_last),
    .ctrl_out_ready  (ctrl_out_ready),
    .modulation      (modulation),
    .adapt_enable    (adapt_enable),
    .step_dc         (step_dc),
    .step_gain       (step_gain),
    .coef_write      (coef_write),
    .coef_write_data (coef_write_data),
    .coef_dc_i       (coef_dc_i),
    .coef_dc_q       (coef_dc_q),
    .coef_gain       (coef_gain),
    .coef_cross      (coef_cross),
    .lane_up         (lane_up),
    .aligned         (aligned),
    .phase           (phase),
    .phase_valid     (phase_valid),
    .erased_event    (erased_event),
    .slip_event      (slip_event),
    .realign_event   (realign_event),
    .marker_event    (marker_event),
    .group_event     (sym_out_valid)
  );

endmodule
