// Sliding eight-group sums of the group scores, stage 8, and the look-ahead, stages 9 to 12

module cpr_bps_window #(
  parameter int TEST_PHASES = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         advance,
  input  logic                         scan_en,
  input  logic                         score_valid,
  input  logic [TEST_PHASES-1:0][8:0]  score,
  output logic                         window_valid,
  output logic [TEST_PHASES-1:0][11:0] window_sum
);

  // Stall gate
  logic clk_stall;

  cpr_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .clk_out     (clk_stall)
  );

  // Stage 8 window sums
  // The sum is taken afresh from the seven held scores every group rather
  // than kept as a running total, so a disturbed register clears itself
  // within eight groups.
  logic [TEST_PHASES-1:0][8:0]  entering;
  logic [6:0][TEST_PHASES-1:0][8:0] history;
  logic [TEST_PHASES-1:0][11:0] window_sum_next;

  assign entering = score_valid ? score : '0;

  always_comb begin
    for (int b = 0; b < TEST_PHASES; b++) begin
      window_sum_next[b] = 12'(entering[b]);
      for (int k = 0; k < 7; k++)
        window_sum_next[b] = window_sum_next[b] + 12'(history[k][b]);
    end
  end

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      history <= '0;
      window_sum <= '0;
    end else begin
      history <= {history[5:0], entering};
      window_sum <= window_sum_next;
    end
  end

  // Look-ahead
  // Stages 9 to 12 carry only the valid flag. The group at stage 12 takes its
  // estimate from the stage 8 sums, which by then cover four later groups.
  logic [12:8] valid;

  always_ff @(posedge clk_stall) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[11:8], score_valid};
  end

  assign window_valid = valid[12];

endmodule
