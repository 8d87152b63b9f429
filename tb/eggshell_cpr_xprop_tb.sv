// Four-state run in which no control output may be unknown after reset
`timescale 1ns / 1ps

module eggshell_cpr_xprop_tb;

  localparam real CORE_HALF = 0.4545;
  localparam real LANE_HALF [4] = '{1.3633, 1.3637, 1.3630, 1.3640};
  localparam int MARKER_PERIOD = 32;
  localparam real END_NS = 2000.0;

  // Clocks and resets
  // The resets start unknown and fall at time zero, so every synchronizer sees an edge.
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = 4'd0;
  logic       core_rst_n;
  logic [3:0] lane_rst_n;

  always #(CORE_HALF) core_clk = ~core_clk;

  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial #(0.3 * k) forever #(LANE_HALF[k]) lane_clk[k] = ~lane_clk[k];
  end

  // Ports
  logic [3:0][65:0] rx_data;
  logic [3:0]       rx_valid;
  logic [31:0]      ctrl_in_data;
  logic             ctrl_in_valid = 1'b0;
  logic             ctrl_in_last;
  logic             ctrl_in_ready;
  logic [31:0]      ctrl_out_data;
  logic             ctrl_out_valid;
  logic             ctrl_out_last;
  logic             ctrl_out_ready = 1'b1;
  logic [95:0]      sym_out_data;
  logic             sym_out_valid;
  logic             sym_out_start;
  logic [15:0]      scan_out;

  eggshell_cpr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_rclk     (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_rx_data  (rx_data[0]),
    .lane0_rx_valid (rx_valid[0]),
    .lane1_rclk     (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_rx_data  (rx_data[1]),
    .lane1_rx_valid (rx_valid[1]),
    .lane2_rclk     (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_rx_data  (rx_data[2]),
    .lane2_rx_valid (rx_valid[2]),
    .lane3_rclk     (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_rx_data  (rx_data[3]),
    .lane3_rx_valid (rx_valid[3]),
    .ctrl_in_data   (ctrl_in_data),
    .ctrl_in_valid  (ctrl_in_valid),
    .ctrl_in_last   (ctrl_in_last),
    .ctrl_in_ready  (ctrl_in_ready),
    .ctrl_out_data  (ctrl_out_data),
    .ctrl_out_valid (ctrl_out_valid),
    .ctrl_out_last  (ctrl_out_last),
    .ctrl_out_ready (ctrl_out_ready),
    .sym_out_data   (sym_out_data),
    .sym_out_valid  (sym_out_valid),
    .sym_out_start  (sym_out_start),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'bx),
    .scan_out       (scan_out)
  );

  // Lane streams
  // Rows of scrambled data blocks with a marker row every MARKER_PERIOD rows, and
  // idles and invalid cycles between them. Every bit that the receiver does not
  // read is unknown: all of an invalid cycle, an idle beyond its type, a marker's count.
  for (genvar k = 0; k < 4; k++) begin : g_lane_stream
    initial begin
      logic [3:0]  row_count;
      int          rows;
      logic [57:0] history;
      logic [63:0] payload;
      logic        bit_out;
      row_count = 4'd0;
      rows = MARKER_PERIOD - 4;
      history = {$urandom(101 + k), $urandom};
      rx_valid[k] = 1'b0;
      rx_data[k] = 'x;
      forever begin
        @(negedge lane_clk[k]);
        if ($urandom_range(9) == 0) begin
          rx_valid[k] = 1'b0;
          rx_data[k] = 'x;
        end else if ($urandom_range(11) == 0) begin
          rx_valid[k] = 1'b1;
          rx_data[k] = 'x;
          rx_data[k][1:0] = 2'b10;
          rx_data[k][9:2] = 8'h1E;
        end else if (rows == MARKER_PERIOD - 1) begin
          rx_valid[k] = 1'b1;
          rx_data[k] = '0;
          rx_data[k][1:0] = 2'b10;
          rx_data[k][9:2] = 8'h4B;
          rx_data[k][17:10] = 8'(k);
          rx_data[k][25:18] = 'x;
          rx_data[k][65:62] = row_count;
          row_count++;
          rows = 0;
        end else begin
          payload = {row_count, $urandom, 28'($urandom)};
          for (int i = 0; i < 64; i++) begin
            bit_out = payload[i] ^ history[38] ^ history[57];
            payload[i] = bit_out;
            history = {history[56:0], bit_out};
          end
          rx_valid[k] = 1'b1;
          rx_data[k] = {payload, 2'b01};
          row_count++;
          rows++;
        end
      end
    end
  end

  // Control requests
  // Reads of the first ten registers, and a response stream that stalls now and then.
  // Data and last are unknown while no word is offered.
  int requests = 0;
  logic ctrl_in_taken = 1'b0;

  // A word is taken at the edge where valid and ready are both high.
  always @(posedge core_clk) begin
    ctrl_in_taken <= ctrl_in_valid && ctrl_in_ready;
  end

  initial begin
    ctrl_in_data = 'x;
    ctrl_in_last = 1'bx;
    forever begin
      @(negedge core_clk);
      ctrl_out_ready = $urandom_range(3) != 0;
      if (ctrl_in_valid && ctrl_in_taken) begin
        ctrl_in_valid = 1'b0;
        ctrl_in_data = 'x;
        ctrl_in_last = 1'bx;
      end
      if (!ctrl_in_valid && $urandom_range(15) == 0) begin
        ctrl_in_valid = 1'b1;
        ctrl_in_data = {4'd1, 8'(requests), 12'd0, 8'($urandom_range(9))};
        ctrl_in_last = 1'b1;
        requests++;
      end
    end
  end

  // Checks
  // An output is judged from eight core cycles after its reset asserts.
  bit checking = 1'b0;
  int checked = 0;
  int groups = 0;
  int responses = 0;
  int errors = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({ctrl_in_ready, ctrl_out_valid, ctrl_out_last, ctrl_out_data, sym_out_valid, sym_out_start})) begin
        errors++;
        if (errors <= 20) begin
          $display("XPROP ERROR %0t: ctrl_in_ready %b ctrl_out_valid %b ctrl_out_last %b ctrl_out_data %h sym_out_valid %b sym_out_start %b",
                   $realtime, ctrl_in_ready, ctrl_out_valid, ctrl_out_last, ctrl_out_data, sym_out_valid, sym_out_start);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (checking && sym_out_valid === 1'b1) begin
      groups++;
    end
    if (checking && ctrl_out_valid === 1'b1 && ctrl_out_ready && ctrl_out_last === 1'b1) begin
      responses++;
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    repeat (8) @(posedge core_clk);
    checking = 1'b1;

    // Release after twenty lane cycles, lanes one by one
    #50;
    core_rst_n = 1'b1;
    for (int k = 0; k < 4; k++) begin
      #1.7 lane_rst_n[k] = 1'b1;
    end

    // Core reset alone in traffic
    #750;
    core_rst_n = 1'b0;
    #15;
    core_rst_n = 1'b1;

    // Lane 2 reset alone in traffic
    #500;
    lane_rst_n[2] = 1'b0;
    #30;
    lane_rst_n[2] = 1'b1;

    #(END_NS - $realtime);
    if (groups == 0 || responses == 0) begin
      errors++;
      $display("XPROP ERROR the stimulus did not reach the outputs: %0d groups, %0d responses", groups, responses);
    end
    if (errors == 0) begin
      $display("XPROP PASS %0d core cycles checked, %0d groups and %0d responses out, three resets",
               checked, groups, responses);
    end else begin
      $display("XPROP FAIL %0d errors in %0d core cycles checked", errors, checked);
      $error("four-state run failed");
    end
    $finish;
  end

endmodule
