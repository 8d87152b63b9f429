// Widely linear IQ correction of one group of four symbols. Stage 1 removes
// the DC offset and takes a copy of gain and cross term, so every symbol of a
// group sees the coefficients as they stood at its own advance. Stage 2 forms
// the products of the Q output in halves of the coefficient, and stage 3 adds
// them, scales by 2^-9 and saturates to 12 bits. I is only doubled.
module cpr_iq_corrector (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,

  input  logic [3:0][9:0]        grp_i,
  input  logic [3:0][9:0]        grp_q,
  input  logic [3:0]             grp_erase,
  input  logic                   grp_start,

  // The low six bits of each coefficient are accumulator fraction that the
  // correction never uses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            coef_dc_i,
  input  logic [15:0]            coef_dc_q,
  input  logic [17:0]            coef_gain,
  input  logic [17:0]            coef_cross,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   y_valid,
  output logic [3:0][11:0]       y_i,
  output logic [3:0][11:0]       y_q,
  output logic [3:0]             y_erase,
  output logic                   y_start
);

  logic clk_stall;

  cpr_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .clk_out     (clk_stall)
  );

  // Stage 1: DC removal and coefficient snapshot
  logic signed [9:0]      dc_used_i;
  logic signed [9:0]      dc_used_q;
  logic [3:0][10:0]       x_i_next;
  logic [3:0][10:0]       x_q_next;

  assign dc_used_i = coef_dc_i[15:6];
  assign dc_used_q = coef_dc_q[15:6];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      x_i_next[j] = 11'($signed(grp_i[j])) - 11'(dc_used_i);
      x_q_next[j] = 11'($signed(grp_q[j])) - 11'(dc_used_q);
    end
  end

  logic                   valid_1;
  logic                   start_1;
  logic [3:0]             erase_1;
  logic [3:0][10:0]       x_i_1;
  logic [3:0][10:0]       x_q_1;
  logic [11:0]            gain_1;
  logic [11:0]            cross_1;

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      valid_1 <= 1'b0;
      start_1 <= 1'b0;
    end else begin
      valid_1 <= 1'b1;
      start_1 <= grp_start;
    end
  end

  always_ff @(posedge clk_stall) begin
    erase_1 <= grp_erase;
    x_i_1   <= x_i_next;
    x_q_1   <= x_q_next;
    gain_1  <= coef_gain[17:6];
    cross_1 <= coef_cross[17:6];
  end

  // Stage 2: partial products
  // Each coefficient is split into a signed high half and an unsigned low
  // half of six bits, so a 12 x 11 product spreads over stages 2 and 3.
  logic                   valid_2;
  logic                   start_2;
  logic [3:0]             erase_2;
  logic [3:0][10:0]       x_i_2;
  logic [3:0][16:0]       gain_high_2;
  logic [3:0][16:0]       gain_low_2;
  logic [3:0][16:0]       cross_high_2;
  logic [3:0][16:0]       cross_low_2;

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      valid_2 <= 1'b0;
      start_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      start_2 <= start_1;
    end
  end

  always_ff @(posedge clk_stall) begin
    erase_2 <= erase_1;
    x_i_2   <= x_i_1;
    for (int j = 0; j < 4; j++) begin
      gain_high_2[j]  <= 17'($signed(gain_1[11:6]) * $signed(x_q_1[j]));
      gain_low_2[j]   <= 17'($signed({1'b0, gain_1[5:0]}) * $signed(x_q_1[j]));
      cross_high_2[j] <= 17'($signed(cross_1[11:6]) * $signed(x_i_1[j]));
      cross_low_2[j]  <= 17'($signed({1'b0, cross_1[5:0]}) * $signed(x_i_1[j]));
    end
  end

  // Stage 3: sum, scale and saturate
  logic [3:0][23:0]       q_sum;
  logic [3:0][14:0]       q_scaled;
  logic [3:0][11:0]       q_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      q_sum[j] = (24'($signed(gain_high_2[j])) <<< 6)
               + 24'($signed(gain_low_2[j]))
               + (24'($signed(cross_high_2[j])) <<< 6)
               + 24'($signed(cross_low_2[j]));
      q_scaled[j] = q_sum[j][23:9];
      if ($signed(q_scaled[j]) > 15'sd2047)
        q_next[j] = 12'h7ff;
      else if ($signed(q_scaled[j]) < -15'sd2048)
        q_next[j] = 12'h800;
      else
        q_next[j] = q_scaled[j][11:0];
    end
  end

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      y_valid <= 1'b0;
      y_start <= 1'b0;
    end else begin
      y_valid <= valid_2;
      y_start <= start_2;
    end
  end

  always_ff @(posedge clk_stall) begin
    y_erase <= erase_2;
    y_q     <= q_next;
    for (int j = 0; j < 4; j++)
      y_i[j] <= {x_i_2[j], 1'b0};
  end

endmodule
