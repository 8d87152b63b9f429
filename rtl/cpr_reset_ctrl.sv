// Per-domain reset synchronizers and the reset handshake of the elastic buffers.
// Each lane's reset state reaches the core through a reset synchronizer and two
// plain flops, and the core side's state of each buffer goes back the same way,
// so both edges land on the receiving clock. A lane's write side starts only
// after its buffer's read side has been seen to leave reset.
module cpr_reset_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [3:0] lane_clk,
  input  logic [3:0] lane_rst_n,
  input  logic       scan_mode,
  output logic       core_rst,
  output logic [3:0] read_rst,
  output logic [3:0] lane_up,
  output logic [3:0] lane_rst
);

  // Core domain
  logic core_rst_n_sync;

  cpr_reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;

  for (genvar k = 0; k < 4; k++) begin : g_lane

    // Lane domain
    logic lane_rst_n_sync;

    cpr_reset_sync u_reset_sync_lane (
      .clk       (lane_clk[k]),
      .rst_n_in  (lane_rst_n[k]),
      .scan_mode (scan_mode),
      .rst_n_out (lane_rst_n_sync)
    );

    // Lane state seen by the core
    logic       lane_seen_n;
    logic [1:0] lane_seen_stage;

    cpr_reset_sync u_reset_sync_lane_status (
      .clk       (core_clk),
      .rst_n_in  (lane_rst_n_sync),
      .scan_mode (scan_mode),
      .rst_n_out (lane_seen_n)
    );

    always_ff @(posedge core_clk) begin
      lane_seen_stage <= {lane_seen_stage[0], lane_seen_n};
    end

    assign lane_up[k] = lane_seen_stage[1];
    assign read_rst[k] = core_rst || !lane_up[k];

    // Read side state seen by the lane
    logic       read_running;
    logic       read_seen_n;
    logic [1:0] read_seen_stage;

    always_ff @(posedge core_clk) begin
      read_running <= !read_rst[k];
    end

    cpr_reset_sync u_reset_sync_read_status (
      .clk       (lane_clk[k]),
      .rst_n_in  (read_running),
      .scan_mode (scan_mode),
      .rst_n_out (read_seen_n)
    );

    always_ff @(posedge lane_clk[k]) begin
      read_seen_stage <= {read_seen_stage[0], read_seen_n};
    end

    assign lane_rst[k] = !lane_rst_n_sync || !read_seen_stage[1];

  end

endmodule
