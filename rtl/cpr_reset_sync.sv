// Reset synchronizer: the reset is taken in asynchronously and leaves on the clock
module cpr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Every flop behind this one has a synchronous reset, so the assertion is
  // retimed too. Without this stage the clear of stage2 would reach their
  // inputs at any moment of the cycle.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // Scan bypass
  cpr_test_mux u_bypass (
    .func_in     (stage3),
    .test_in     (rst_n_in),
    .test_select (scan_mode),
    .mux_out     (rst_n_out)
  );

endmodule
