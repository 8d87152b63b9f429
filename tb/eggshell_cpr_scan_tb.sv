// Scan test of a netlist with stitched chains
`timescale 1ns / 1ps

module eggshell_cpr_scan_tb;

  localparam real CORE_HALF = 0.4545;
  localparam real SCAN_HALF = 5.0;
  // Lane clocks at 366.7 MHz, each a little off the others so that they drift apart
  localparam real LANE_HALF [4] = '{1.3635, 1.3632, 1.3638, 1.3630};

  // Clocks and mode
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = 4'd0;
  logic       scan_clk = 1'b0;
  logic       lane_run = 1'b1;
  logic       scan_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       core_rst_n = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;

  // A stopped lane clock stays low, so it never gives a short pulse.
  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    always #(LANE_HALF[k]) lane_clk[k] = lane_run ? ~lane_clk[k] : 1'b0;
  end

  // Functional inputs, fixed through the test
  logic [3:0][65:0] lane_data;
  logic [15:0]      scan_in = 16'd0;
  wire  [15:0]      scan_out;

  initial begin
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = {$urandom(17 + k), $urandom, $urandom};
    end
  end

  eggshell_cpr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_rclk     (lane_clk[0]),
    .lane0_rst_n    (1'b1),
    .lane0_rx_data  (lane_data[0]),
    .lane0_rx_valid (1'b1),
    .lane1_rclk     (lane_clk[1]),
    .lane1_rst_n    (1'b1),
    .lane1_rx_data  (lane_data[1]),
    .lane1_rx_valid (1'b1),
    .lane2_rclk     (lane_clk[2]),
    .lane2_rst_n    (1'b1),
    .lane2_rx_data  (lane_data[2]),
    .lane2_rx_valid (1'b1),
    .lane3_rclk     (lane_clk[3]),
    .lane3_rst_n    (1'b1),
    .lane3_rx_data  (lane_data[3]),
    .lane3_rx_valid (1'b1),
    .ctrl_in_data   (32'd0),
    .ctrl_in_valid  (1'b0),
    .ctrl_in_last   (1'b0),
    .ctrl_in_ready  (),
    .ctrl_out_data  (),
    .ctrl_out_valid (),
    .ctrl_out_last  (),
    .ctrl_out_ready (1'b1),
    .sym_out_data   (),
    .sym_out_valid  (),
    .sym_out_start  (),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chains, flops and clock switches of this netlist
  // The check writes this file from the chain list, with a probe on the clock pin and
  // output of every scan flop and on both gates of every clock switch. A chain or
  // switch of lane number -1 belongs to the core.
  `include "scan_netlist.svh"

  localparam int SHIFTS = SHIFT_LENGTH;

  // Pulse counters
  int flop_pulses [FLOPS];
  int flop_unknown [FLOPS];
  int func_pulses [SWITCHES];
  int scan_pulses [SWITCHES];

  for (genvar j = 0; j < FLOPS; j++) begin : g_flop_count
    always @(flop_clock[j]) begin
      if (flop_clock[j] === 1'b1) begin
        flop_pulses[j]++;
      end else if (flop_clock[j] !== 1'b0) begin
        flop_unknown[j]++;
      end
    end
  end

  for (genvar s = 0; s < SWITCHES; s++) begin : g_switch_count
    always @(posedge func_clock[s]) func_pulses[s]++;
    always @(posedge scan_clock[s]) scan_pulses[s]++;
  end

  task automatic clear_counts();
    for (int j = 0; j < FLOPS; j++) begin
      flop_pulses[j] = 0;
      flop_unknown[j] = 0;
    end
    for (int s = 0; s < SWITCHES; s++) begin
      func_pulses[s] = 0;
      scan_pulses[s] = 0;
    end
  endtask

  // Patterns and what scan_out showed after each shift
  bit   pattern [3][CHAINS][SHIFTS + 1];
  logic seen [CHAINS][SHIFTS + 1];
  bit   loaded [FLOPS];
  int   capture_pulses [FLOPS];
  int   capture_unknown [FLOPS];
  int   capture_func [SWITCHES];
  int   capture_scan [SWITCHES];
  int   errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("SCAN ERROR %s", message);
    end
  endfunction

  initial begin
    int unsigned state;
    state = 32'h2545_f491;
    for (int phase = 0; phase < 3; phase++) begin
      for (int c = 0; c < CHAINS; c++) begin
        for (int k = 1; k <= SHIFTS; k++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[phase][c][k] = state[7];
        end
      end
    end
  end

  // Shift one pattern through every chain
  task automatic shift(input int phase);
    clear_counts();
    for (int c = 0; c < CHAINS; c++) begin
      seen[c][0] = scan_out[c];
    end
    for (int k = 1; k <= SHIFTS; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[phase][c][k];
      end
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
      end
    end
  endtask

  // Checks after a shift
  // Every link runs from QN to SI, so a bit is inverted by each flop it passes.
  // Bit k of the pattern reaches scan_out after k + length - 1 edges, inverted
  // length times, and flop i of a chain holds bit SHIFTS - i inverted i + 1 times.
  task automatic check_shift(input int phase);
    int misplaced;
    int flushed;
    misplaced = 0;
    flushed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int wrong;
      length = CHAIN_LENGTH[c];
      wrong = 0;
      for (int k = length; k <= SHIFTS; k++) begin
        if (seen[c][k] !== (pattern[phase][c][k - length + 1] ^ length[0])) begin
          wrong++;
        end
      end
      if (wrong > 0) begin
        fail($sformatf("shift %0d: chain %0d shows %0d of %0d bits wrong at scan_out after %0d edges",
                       phase, c, wrong, SHIFTS - length + 1, length));
      end else begin
        flushed++;
      end
    end

    for (int j = 0; j < FLOPS; j++) begin
      int index;
      bit expected;
      index = FLOP_INDEX[j];
      expected = pattern[phase][FLOP_CHAIN[j]][SHIFTS - index] ^ !index[0];
      if (flop_output[j] !== expected) begin
        misplaced++;
        if (misplaced <= 5) begin
          fail($sformatf("shift %0d: chain %0d flop %0d (%s) holds %b, not %b",
                         phase, FLOP_CHAIN[j], index, flop_name[j], flop_output[j], expected));
        end
      end
      if (flop_pulses[j] != SHIFTS || flop_unknown[j] != 0) begin
        fail($sformatf("shift %0d: %s saw %0d clock pulses and %0d unknown values in %0d shifts",
                       phase, flop_name[j], flop_pulses[j], flop_unknown[j], SHIFTS));
      end
      loaded[j] = expected;
    end
    if (misplaced > 0) begin
      fail($sformatf("shift %0d: %0d flops hold another bit than their place in the chain list gives",
                     phase, misplaced));
    end

    for (int s = 0; s < SWITCHES; s++) begin
      if (func_pulses[s] != 0 || scan_pulses[s] != SHIFTS) begin
        fail($sformatf("shift %0d: switch %0d gave %0d functional and %0d scan pulses in %0d shifts",
                       phase, s, func_pulses[s], scan_pulses[s], SHIFTS));
      end
    end
    $display("SCAN shift %0d: %0d edges, %0d chains flushed at their length, %0d flops in place",
             phase, SHIFTS, flushed, FLOPS - misplaced);
  endtask

  // Capture
  // scan_clk is low from the last shift on. The lane clocks run, or stop low before
  // scan_en falls, and the wait covers eight cycles of the slowest clock.
  task automatic capture(input bit lanes_running, input bit core_reset);
    clear_counts();
    lane_run = lanes_running;
    core_rst_n = !core_reset;
    #10;
    scan_en = 1'b0;
    #30;
    scan_en = 1'b1;
    #10;
    core_rst_n = 1'b1;
    lane_run = 1'b1;
    #10;
    for (int j = 0; j < FLOPS; j++) begin
      capture_pulses[j] = flop_pulses[j];
      capture_unknown[j] = flop_unknown[j];
    end
    for (int s = 0; s < SWITCHES; s++) begin
      capture_func[s] = func_pulses[s];
      capture_scan[s] = scan_pulses[s];
    end
  endtask

  // Checks after a capture
  // Each running switch gives exactly two pulses. A register behind a closed stall
  // gate may see fewer, never more, and one that saw none must unload as loaded.
  task automatic check_capture(input int number, input bit lanes_running);
    int twice [5];
    int once [5];
    int none [5];
    int changed [5];
    int unknown [5];
    for (int s = 0; s < SWITCHES; s++) begin
      int expected;
      expected = (SWITCH_LANE[s] < 0 || lanes_running) ? 2 : 0;
      if (capture_func[s] != expected || capture_scan[s] != 0) begin
        fail($sformatf("capture %0d: switch %0d gave %0d functional and %0d scan pulses, not %0d and 0",
                       number, s, capture_func[s], capture_scan[s], expected));
      end
    end
    for (int j = 0; j < FLOPS; j++) begin
      int c;
      int domain;
      int position;
      logic image;
      c = FLOP_CHAIN[j];
      domain = CHAIN_LANE[c] + 1;
      position = CHAIN_LENGTH[c] - 1 - FLOP_INDEX[j];
      image = seen[c][position] ^ position[0];
      if (capture_pulses[j] > 2 || capture_unknown[j] != 0
          || (capture_pulses[j] > 0 && CHAIN_LANE[c] >= 0 && !lanes_running)) begin
        fail($sformatf("capture %0d: %s saw %0d clock pulses and %0d unknown values",
                       number, flop_name[j], capture_pulses[j], capture_unknown[j]));
      end
      case (capture_pulses[j])
        2: twice[domain]++;
        1: once[domain]++;
        0: none[domain]++;
        default: ;
      endcase
      if (image !== 1'b0 && image !== 1'b1) begin
        unknown[domain]++;
      end else if (image != loaded[j]) begin
        changed[domain]++;
      end
      if (capture_pulses[j] == 0 && image !== loaded[j]) begin
        fail($sformatf("capture %0d: %s saw no pulse but unloads %b after %b was loaded",
                       number, flop_name[j], image, loaded[j]));
      end
    end
    for (int domain = 0; domain < 5; domain++) begin
      string name;
      name = domain == 0 ? "core" : $sformatf("lane%0d", domain - 1);
      $display("SCAN capture %0d %-5s: flops with 2, 1, 0 pulses %5d %5d %5d, changed %5d, unknown %5d",
               number, name, twice[domain], once[domain], none[domain], changed[domain], unknown[domain]);
      if ((domain == 0 || lanes_running) && changed[domain] == 0) begin
        fail($sformatf("capture %0d: no %s register took a new value", number, name));
      end
    end
  endtask

  initial begin
    int shortest;
    int longest;

    // The capture controllers see scan_en through their own synchronizers.
    #30;

    shift(0);
    check_shift(0);

    // Capture with every clock running
    capture(1'b1, 1'b0);
    shift(1);
    check_capture(1, 1'b1);
    check_shift(1);

    // Capture on the core alone
    // The core reset is held through it, which opens the stall gates.
    capture(1'b0, 1'b1);
    shift(2);
    check_capture(2, 1'b0);
    check_shift(2);

    shortest = CHAIN_LENGTH[0];
    longest = CHAIN_LENGTH[0];
    for (int c = 1; c < CHAINS; c++) begin
      shortest = CHAIN_LENGTH[c] < shortest ? CHAIN_LENGTH[c] : shortest;
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains of %0d to %0d flops, %0d flops in place, two capture pulses per running clock",
               CHAINS, shortest, longest, FLOPS);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
      $error("scan test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((3 * SHIFTS + 100) * 2 * SCAN_HALF + 1000);
    $display("SCAN FAIL watchdog");
    $fatal(1, "scan test did not finish");
  end

endmodule
