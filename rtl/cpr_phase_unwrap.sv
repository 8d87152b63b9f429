// Phase unwrap against the previous group's result, stage 17

module cpr_phase_unwrap (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        est_valid,
  input  logic [9:0]  est,
  output logic        phase_valid,
  output logic [11:0] phase
);

  // Stall gate
  logic clk_stall;

  cpr_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .clk_out     (clk_stall)
  );

  // Step to the nearest copy of the estimate
  // The estimate is known modulo pi/2, so its distance from the previous
  // phase is read as a signed 10-bit angle in [-pi/4, pi/4).
  logic signed [9:0] step;

  assign step = $signed(est - phase[9:0]);

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      phase_valid <= 1'b0;
      phase <= '0;
    end else begin
      phase_valid <= est_valid;
      if (est_valid)
        phase <= phase + 12'(step);
    end
  end

endmodule
