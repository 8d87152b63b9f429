// Clock switch at a functional clock root. In functional mode it passes func_clk.
// In scan mode it passes scan_clk while scan_en is high, and after scan_en falls
// it passes exactly two func_clk pulses for capture. Each clock has its own gate,
// so every enable changes only while its own clock is low, and the two gated
// clocks are ORed.
module cpr_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_out
);

  // Capture controller on the raw functional clock
  logic       capture_scan_en;
  logic [1:0] capture_count;
  logic       capture_window;

  cpr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_capture (
    .clk (func_clk),
    .d   (scan_en),
    .q   (capture_scan_en)
  );

  // The window opens at the first edge that sees scan_en low and closes two
  // edges later, so the gate passes the second and third edges.
  always_ff @(posedge func_clk) begin
    if (!scan_mode || capture_scan_en) begin
      capture_count <= 2'd0;
      capture_window <= 1'b0;
    end else if (capture_count != 2'd2) begin
      capture_count <= capture_count + 2'd1;
      capture_window <= 1'b1;
    end else begin
      capture_window <= 1'b0;
    end
  end

  // Gate enables
  logic func_enable;
  logic scan_enable;

  // The window is masked with scan_en so that shift mode holds the functional
  // gate closed by structure, not only by the controller's state.
  assign func_enable = !scan_mode || (capture_window && !scan_en);
  assign scan_enable = scan_mode && scan_en;

  // Gated clocks
  logic func_gated;
  logic scan_gated;

  cpr_clock_gate u_func_gate (
    .clk_in      (func_clk),
    .enable      (func_enable),
    .test_enable (1'b0),
    .clk_out     (func_gated)
  );

  cpr_clock_gate u_scan_gate (
    .clk_in      (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .clk_out     (scan_gated)
  );

  assign clk_out = func_gated | scan_gated;

endmodule
