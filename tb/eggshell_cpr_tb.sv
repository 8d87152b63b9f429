// Self-checking top-level testbench of eggshell_cpr

module eggshell_cpr_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int LaneLinesMax = 65536;
  localparam int GroupsMax = 65536;
  localparam int ListMax = 256;
  localparam int MetaWords = 32;
  localparam int PacketMax = 8;
  localparam logic [65:0] IdleBlock = 66'h7A;
  localparam longint NominalLaneFs = 2727000;

  // Outputs are judged only this many core cycles after a reset asserts, because a netlist starts from a random state.
  localparam int InitialSettleCycles = 16;
  localparam int SettleCycles = 4;

  // After a core clock stop the core reads its 64 queued rows and the slip entry in about 200 cycles,
  // and quiet lanes resume at least 128 lines (384 cycles) after the restart. Where a marker row follows
  // the restart, the lanes stay quiet until these reads are done.
  localparam int StopReadLines = 40;
  localparam int StopSettleCycles = 600;

  // Register map
  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegConfig = 8'h01;
  localparam logic [7:0] RegControl = 8'h02;
  localparam logic [7:0] RegLmsStep = 8'h03;
  localparam logic [7:0] RegDcI = 8'h04;
  localparam logic [7:0] RegDcQ = 8'h05;
  localparam logic [7:0] RegGain = 8'h06;
  localparam logic [7:0] RegCross = 8'h07;
  localparam logic [7:0] RegStatus = 8'h08;
  localparam logic [7:0] RegPhase = 8'h09;
  localparam logic [7:0] RegErasedCount = 8'h10;
  localparam logic [7:0] RegSlipCount = 8'h14;
  localparam logic [7:0] RegRealignCount = 8'h18;
  localparam logic [7:0] RegMarkerCount = 8'h19;
  localparam logic [7:0] RegGroupCount = 8'h1A;

  // Registers that a core reset sets, the first one read with a request held through the reset
  localparam int ResetCount = 10;
  localparam logic [7:0] ResetAddresses [ResetCount] = '{
    RegGroupCount, RegMarkerCount, RegRealignCount, RegPhase, RegControl, RegLmsStep, RegDcI, RegDcQ, RegGain, RegCross};
  localparam logic [31:0] ResetValues [ResetCount] = '{
    32'h0, 32'h0, 32'h0, 32'h0, 32'h12, 32'h0A08, 32'h0, 32'h0, 32'h10000, 32'h0};

  localparam logic [3:0] OpRead = 4'd1;
  localparam logic [3:0] OpWrite = 4'd2;

  // Pins
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = 4'h0;
  logic [31:0] ctrl_in_data = '0;
  logic        ctrl_in_valid = 1'b0;
  logic        ctrl_in_last = 1'b0;
  logic        ctrl_in_ready;
  logic [31:0] ctrl_out_data;
  logic        ctrl_out_valid;
  logic        ctrl_out_last;
  logic        ctrl_out_ready = 1'b1;
  logic [95:0] sym_out_data;
  logic        sym_out_valid;
  logic        sym_out_start;
  logic [15:0] scan_out;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  // Case data
  string       test_name = "";
  logic [31:0] meta [0:MetaWords-1];
  logic [66:0] lane_lines [0:4*LaneLinesMax-1];
  logic [96:0] expected_groups [0:GroupsMax-1];
  logic [39:0] setup_list [0:ListMax-1];
  logic [39:0] check_list [0:ListMax-1];
  logic [71:0] event_list [0:ListMax-1];
  logic [31:0] break_list [0:ListMax-1];
  int          lane_count [4];
  longint      lane_period_fs [4];
  int          expected_count = 0;
  int          pre_reset_count = 0;
  int          pre_reset_least = 0;
  int          setup_count = 0;
  int          check_count = 0;
  int          event_count = 0;
  int          break_count = 0;
  int          test_phases = 0;

  longint      core_period_fs = 909000;
  bit          clocks_ready = 1'b0;
  bit          core_clock_stopped = 1'b0;
  bit          playback = 1'b0;
  wire  [3:0]  lane_clock;
  wire  [3:0]  lane_valid;
  wire  [65:0] lane_data [4];
  wire  [31:0] lane_driven [4];
  wire  [31:0] lane_next [4];

  // Lane clocks and streams as applied at the pins
  longint      lane_rises [4] = '{0, 0, 0, 0};
  longint      lane_first_rise_ps [4] = '{0, 0, 0, 0};
  longint      lane_last_rise_ps [4] = '{0, 0, 0, 0};
  int          lane_marker_line [4] = '{-1, -1, -1, -1};
  longint      lane_marker_ps [4] = '{0, 0, 0, 0};
  longint      lane_symbols_in [4] = '{0, 0, 0, 0};
  longint      lane_symbols_early [4] = '{0, 0, 0, 0};

  // Scan capture in mid-traffic
  int          pause_line [4] = '{-1, -1, -1, -1};
  int          capture_lines [4] = '{0, 0, 0, 0};
  bit   [3:0]  paused = 4'h0;
  bit          capture_pins = 1'b0;
  bit          capture_done = 1'b0;

  // Results
  int          errors = 0;
  longint      cycle = 0;
  longint      playback_cycle = 0;
  longint      groups_out = 0;
  longint      total_groups = 0;
  longint      valid_cycles = 0;
  longint      first_output_cycle = -1;
  longint      last_output_cycle = -1;
  longint      first_output_ps = -1;
  longint      last_output_ps = -1;
  int          expected_next = 0;
  int          expected_limit = 0;
  int          break_next = 0;
  int          mismatches = 0;
  logic [96:0] previous_group = '0;
  longint      loop_pulses [$];
  longint      max_loop_cycles = 0;
  longint      loop_windows = 0;
  bit          loop_reported = 1'b0;
  int          x_reports = 0;
  int          errors_printed = 0;

  function automatic void fail(string message);
    errors++;
    errors_printed++;
    if (errors_printed <= 40) $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // Device under test
  eggshell_cpr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_rclk     (lane_clock[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_rx_data  (lane_data[0]),
    .lane0_rx_valid (lane_valid[0]),
    .lane1_rclk     (lane_clock[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_rx_data  (lane_data[1]),
    .lane1_rx_valid (lane_valid[1]),
    .lane2_rclk     (lane_clock[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_rx_data  (lane_data[2]),
    .lane2_rx_valid (lane_valid[2]),
    .lane3_rclk     (lane_clock[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_rx_data  (lane_data[3]),
    .lane3_rx_valid (lane_valid[3]),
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
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Core clock
  // Edges fall on absolute times in fs, rounded to ps, which keeps the mean period exact at +/-200 ppm.
  // A stop leaves out rising edges only, so the clock stays low and keeps its phase.
  initial begin : core_clock
    longint edges;
    longint edge_fs;
    wait (clocks_ready);
    edges = 0;
    forever begin
      edges++;
      edge_fs = edges * core_period_fs / 2;
      #(((edge_fs + 500) / 1000) - $time);
      if (edges % 2 == 0) core_clk = 1'b0;
      else if (!core_clock_stopped) core_clk = 1'b1;
    end
  end

  // Lane clocks and playback
  for (genvar k = 0; k < 4; k++) begin : lane
    logic        clock = 1'b0;
    logic [65:0] data = IdleBlock;
    logic        valid = 1'b1;
    int          next_line = 0;
    int          driven = -1;
    bit          started = 1'b0;

    initial begin : clock_source
      longint edges;
      longint edge_fs;
      wait (clocks_ready);
      edges = 0;
      forever begin
        edge_fs = 600000 * k + edges * lane_period_fs[k] / 2;
        #(((edge_fs + 500) / 1000) - $time);
        clock = ~clock;
        edges++;
        if (clock) begin
          if (lane_rises[k] == 0) lane_first_rise_ps[k] = $time;
          lane_last_rise_ps[k] = $time;
          lane_rises[k]++;
        end
      end
    end

    always @(negedge clock) begin
      logic [66:0] line;
      if (playback && !started) started = 1'b1;
      line = {1'b1, IdleBlock};
      if (started && next_line == pause_line[k]) begin
        if (capture_done) begin
          next_line += capture_lines[k];
          pause_line[k] = -1;
          paused[k] = 1'b0;
        end else begin
          paused[k] = 1'b1;
          if (capture_pins) line = {1'b0, 66'h0};
        end
      end
      if (started && !paused[k]) begin
        if (next_line < lane_count[k]) line = lane_lines[k * LaneLinesMax + next_line];
        driven = next_line;
        next_line++;
      end
      valid = line[66];
      data = line[65:0];

      // Symbols sent, and the first marker block
      if (line[66] && line[1:0] == 2'b01) lane_symbols_in[k] += 3;
      if (line[66] && line[1:0] == 2'b10 && line[9:2] == 8'h4B && lane_marker_line[k] < 0) begin
        lane_marker_line[k] = driven;
        lane_marker_ps[k] = $time;
        lane_symbols_early[k] = lane_symbols_in[k];
      end
    end

    assign lane_clock[k] = clock;
    assign lane_valid[k] = valid;
    assign lane_data[k] = data;
    assign lane_driven[k] = driven;
    assign lane_next[k] = next_line;
  end

  // Control streams, resets and output checks
  // Inputs change and outputs are sampled on falling edges, half a cycle away from the rising edges
  // that the design uses, to avoid races with the RTL and with a netlist.
  logic [32:0] request_words [$];
  logic [32:0] armed_words [$];
  logic [32:0] response_words [$];
  longint      response_groups [$];
  longint      packet_start_groups [$];
  longint      packet_end_groups [$];
  logic [11:0] expected_responses [$];
  logic [7:0]  next_tag = 8'hC3;

  bit          request_driven = 1'b0;
  bit          in_ready_seen = 1'b0;
  bit          out_valid_seen = 1'b0;
  bit          out_last_seen = 1'b0;
  logic [31:0] out_data_seen = '0;
  bit          out_ready_driven = 1'b1;
  int          request_word_index = 0;
  int          responses_pending = 0;
  bit          back_pressure = 1'b0;
  bit          out_stall = 1'b0;
  bit          scan_control = 1'b0;
  logic [15:0] lfsr = 16'hACE1;

  bit          core_in_reset = 1'b1;
  bit          core_reset_midrun = 1'b0;
  int          core_reset_age = 0;
  int          core_reset_hold = 0;
  bit          core_reset_request = 1'b0;
  int          core_reset_request_hold = 0;
  bit          initial_release_request = 1'b0;
  bit          judging = 1'b0;
  bit [3:0]    lane_reset_request = 4'h0;
  bit [3:0]    lane_release_request = 4'h0;

  function automatic void flush_control();
    request_words.delete();
    response_words.delete();
    response_groups.delete();
    packet_start_groups.delete();
    packet_end_groups.delete();
    expected_responses.delete();
    request_word_index = 0;
    responses_pending = 0;
  endfunction

  function automatic void report_mismatch(int index, logic [96:0] expected, logic [96:0] actual);
    string note;
    note = (actual === previous_group && index > 0) ? " (repeats the previous group)" : "";
    if (mismatches == 0) begin
      fail($sformatf("group %0d differs from the model%s: start expected %0d got %0d",
                     index, note, expected[96], actual[96]));
      for (int j = 0; j < 4; j++) begin
        $display("  symbol %0d expected label %2h I %4d Q %4d, got label %2h I %4d Q %4d", j,
                 expected[24*j +: 6], $signed(expected[24*j+6 +: 9]), $signed(expected[24*j+15 +: 9]),
                 actual[24*j +: 6], $signed(actual[24*j+6 +: 9]), $signed(actual[24*j+15 +: 9]));
      end
    end else if (mismatches < 5) begin
      fail($sformatf("group %0d differs: expected %h got %h%s", index, expected, actual, note));
    end else begin
      errors++;
    end
    mismatches++;
  endfunction

  function automatic void take_group();
    logic [96:0] actual;
    logic [96:0] expected;
    actual = {sym_out_start, sym_out_data};
    groups_out++;
    total_groups++;
    valid_cycles++;
    if (first_output_cycle < 0) begin
      first_output_cycle = cycle;
      first_output_ps = $time;
    end
    last_output_cycle = cycle;
    last_output_ps = $time;

    if (expected_next >= expected_limit) begin
      fail($sformatf("group beyond the model's %0d groups: %h", expected_limit, actual));
      previous_group = actual;
      return;
    end

    // Loop bound over 27 consecutive groups
    while (break_next < break_count && break_list[break_next] <= expected_next) begin
      if (break_list[break_next] == expected_next) loop_pulses.delete();
      break_next++;
    end
    loop_pulses.push_back(cycle);
    if (loop_pulses.size() > 27) void'(loop_pulses.pop_front());
    if (loop_pulses.size() == 27) begin
      longint span;
      span = loop_pulses[26] - loop_pulses[0] + 1;
      loop_windows++;
      if (span > max_loop_cycles) max_loop_cycles = span;
      if (span > 32 && !loop_reported) begin
        loop_reported = 1'b1;
        fail($sformatf("27 groups ending with group %0d took %0d cycles, more than 32", expected_next, span));
      end
    end

    expected = expected_groups[expected_next];
    if (actual !== expected) report_mismatch(expected_next, expected, actual);
    previous_group = actual;
    expected_next++;
  endfunction

  always @(negedge core_clk) begin
    logic [32:0] taken;
    cycle++;
    if (core_in_reset && !scan_mode) core_reset_age++;
    if (core_in_reset && core_reset_age == InitialSettleCycles) judging = 1'b1;

    if (judging && !core_in_reset) begin
      // Request word taken at the last rising edge
      if (request_driven && in_ready_seen) begin
        taken = request_words.pop_front();
        if (request_word_index == 0) packet_start_groups.push_back(groups_out);
        if (taken[32]) begin
          packet_end_groups.push_back(groups_out);
          responses_pending++;
          request_word_index = 0;
        end else begin
          request_word_index++;
        end
      end

      // Response word taken at the last rising edge
      if (out_valid_seen && out_ready_driven) begin
        if (responses_pending == 0) fail($sformatf("response word %h without a request", out_data_seen));
        response_words.push_back({out_last_seen, out_data_seen});
        response_groups.push_back(groups_out);
        if (out_last_seen && responses_pending > 0) responses_pending--;
      end else if (out_valid_seen) begin
        if (ctrl_out_valid !== 1'b1 || ctrl_out_data !== out_data_seen || ctrl_out_last !== out_last_seen)
          fail("response word changed or withdrawn while ctrl_out_ready was low");
      end
    end

    if (judging) begin
      // Unknown control outputs
      if ($isunknown({ctrl_in_ready, ctrl_out_valid, ctrl_out_last, ctrl_out_data, sym_out_valid, sym_out_start})
          || (sym_out_valid === 1'b1 && $isunknown(sym_out_data))) begin
        x_reports++;
        if (x_reports <= 5)
          fail($sformatf("unknown output: ctrl_in_ready %b ctrl_out_valid %b ctrl_out_last %b ctrl_out_data %h sym_out_valid %b sym_out_start %b",
                         ctrl_in_ready, ctrl_out_valid, ctrl_out_last, ctrl_out_data, sym_out_valid, sym_out_start));
      end

      // Nothing taken or sent while the core is in reset
      if (core_in_reset && core_reset_age >= SettleCycles) begin
        if (ctrl_in_ready !== 1'b0) fail("ctrl_in_ready high during core reset");
        if (ctrl_out_valid !== 1'b0) fail("ctrl_out_valid high during core reset");
        if (sym_out_valid !== 1'b0) fail("sym_out_valid high during core reset");
      end else begin
        if (responses_pending > 0 && ctrl_in_ready === 1'b1)
          fail("ctrl_in_ready high before the whole response was taken");
        if (sym_out_valid === 1'b1) take_group();
      end
    end

    // Resets
    if (initial_release_request) begin
      initial_release_request = 1'b0;
      core_rst_n = 1'b1;
      lane_rst_n = 4'hF;
      core_in_reset = 1'b0;
    end
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_reset_midrun = 1'b1;
      core_reset_age = 0;
      core_reset_hold = core_reset_request_hold;
      flush_control();
    end
    if (core_in_reset && core_reset_midrun && core_reset_age == SettleCycles) begin
      if (expected_next < pre_reset_least)
        fail($sformatf("only %0d groups came out before the core reset, the case asks for %0d", expected_next, pre_reset_least));
      if (expected_next > pre_reset_count)
        fail("more groups before the core reset than the model lists");
      expected_next = pre_reset_count;
      expected_limit = expected_count;
      loop_pulses.delete();
      groups_out = 0;
    end
    if (core_in_reset && core_reset_midrun && core_reset_age >= SettleCycles) begin
      while (armed_words.size() > 0) request_words.push_back(armed_words.pop_front());
    end
    if (core_in_reset && core_reset_midrun && core_reset_age >= core_reset_hold) begin
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_reset_midrun = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      if (lane_reset_request[k]) begin
        lane_reset_request[k] = 1'b0;
        lane_rst_n[k] = 1'b0;
      end
      if (lane_release_request[k]) begin
        lane_release_request[k] = 1'b0;
        lane_rst_n[k] = 1'b1;
        while (armed_words.size() > 0) request_words.push_back(armed_words.pop_front());
      end
    end

    // Drive the streams for the next rising edge
    in_ready_seen = (ctrl_in_ready === 1'b1);
    out_valid_seen = (ctrl_out_valid === 1'b1);
    out_last_seen = (ctrl_out_last === 1'b1);
    out_data_seen = ctrl_out_data;
    // The scan task drives the request port itself during a capture
    if (!scan_control && request_words.size() > 0) begin
      ctrl_in_valid = 1'b1;
      ctrl_in_data = request_words[0][31:0];
      ctrl_in_last = request_words[0][32];
    end else if (!scan_control) begin
      ctrl_in_valid = 1'b0;
      ctrl_in_data = '0;
      ctrl_in_last = 1'b0;
    end
    request_driven = ctrl_in_valid && !scan_control;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    ctrl_out_ready = !out_stall && !scan_control && (!back_pressure || lfsr[0]);
    out_ready_driven = ctrl_out_ready;
  end

  // Control requests
  function automatic logic [31:0] make_header(logic [3:0] opcode, logic [7:0] address);
    logic [31:0] header;
    header = {opcode, next_tag, 12'h000, address};
    expected_responses.push_back({opcode, next_tag});
    next_tag++;
    return header;
  endfunction

  function automatic void submit(logic [31:0] words [PacketMax], int length, bit armed);
    for (int i = 0; i < length; i++) begin
      if (armed) armed_words.push_back({i == length - 1, words[i]});
      else request_words.push_back({i == length - 1, words[i]});
    end
  endfunction

  longint last_start_groups = 0;
  longint last_end_groups = 0;
  longint last_response_groups = 0;

  task automatic receive(input string what, input logic [3:0] expected_status, output logic [31:0] value);
    logic [31:0] header;
    logic [32:0] word;
    logic [11:0] expectation;
    int          length;
    int          waited;
    int          expected_length;
    length = 0;
    waited = 0;
    value = '0;
    header = '0;
    while (1) begin
      if (response_words.size() > 0) begin
        word = response_words.pop_front();
        if (length == 0) begin
          header = word[31:0];
          last_response_groups = response_groups.pop_front();
        end else begin
          void'(response_groups.pop_front());
          if (length == 1) value = word[31:0];
        end
        length++;
        if (word[32]) break;
      end else begin
        @(negedge core_clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%s: no complete response", what));
          return;
        end
      end
    end
    if (expected_responses.size() == 0 || packet_start_groups.size() == 0 || packet_end_groups.size() == 0) begin
      fail($sformatf("%s: response to no request", what));
      return;
    end
    expectation = expected_responses.pop_front();
    last_start_groups = packet_start_groups.pop_front();
    last_end_groups = packet_end_groups.pop_front();
    expected_length = (expectation[11:8] == OpRead && expected_status == 0) ? 2 : 1;
    if (header[31:28] != expectation[11:8] + 4'd8 || header[27:20] != expectation[7:0]
        || header[19:16] != expected_status || header[15:0] != 16'h0 || length != expected_length)
      fail($sformatf("%s: response header %h in %0d words, expected opcode %0d tag %02h status %0d in %0d words",
                     what, header, length, 4'(expectation[11:8] + 4'd8), expectation[7:0], expected_status,
                     expected_length));
  endtask

  task automatic access(input string what, input logic [3:0] opcode, input logic [7:0] address,
                        input logic [31:0] data, input int length, input logic [3:0] expected_status,
                        output logic [31:0] value);
    logic [31:0] words [PacketMax];
    words[0] = make_header(opcode, address);
    words[1] = data;
    for (int i = 2; i < PacketMax; i++) words[i] = ~data ^ (32'(i) << 28);
    submit(words, length, 1'b0);
    receive(what, expected_status, value);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access($sformatf("read of 0x%02h", address), OpRead, address, 0, 1, 0, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    access($sformatf("write of %h to 0x%02h", data, address), OpWrite, address, data, 2, 0, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h %s: read %h, expected %h", address, when, value, expected));
  endtask

  function automatic void arm_read(logic [7:0] address);
    logic [31:0] words [PacketMax];
    words[0] = make_header(OpRead, address);
    for (int i = 1; i < PacketMax; i++) words[i] = '0;
    submit(words, 1, 1'b1);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Register behaviour with an idle datapath
  task automatic control_checks();
    logic [31:0] value;
    logic [31:0] words [PacketMax];

    // Reset values
    expect_register(RegId, 32'h45435052, "after reset");
    expect_register(RegConfig, {16'h0, 8'd28, 8'(test_phases)}, "after reset");
    for (int j = 0; j < ResetCount; j++) expect_register(ResetAddresses[j], ResetValues[j], "after reset");
    for (int address = RegErasedCount; address <= RegGroupCount; address++) expect_register(8'(address), 32'h0, "after reset");
    expect_register(RegStatus, 32'h0F, "with every lane out of reset and no marker yet");

    // Field widths and sign extension
    write_register(RegDcI, 32'h12348001);
    expect_register(RegDcI, 32'hFFFF8001, "after a write");
    write_register(RegDcQ, 32'hFFFF7FFF);
    expect_register(RegDcQ, 32'h00007FFF, "after a write");
    write_register(RegGain, 32'h7FFE0000);
    expect_register(RegGain, 32'hFFFE0000, "after a write");
    write_register(RegGain, 32'h0001FFFF);
    expect_register(RegGain, 32'h0001FFFF, "after a write");
    write_register(RegCross, 32'h80020001);
    expect_register(RegCross, 32'hFFFE0001, "after a write");
    write_register(RegControl, 32'hFFFFFFFF);
    expect_register(RegControl, 32'h13, "after a write");
    write_register(RegLmsStep, 32'hFFFFFFFF);
    expect_register(RegLmsStep, 32'h0F0F, "after a write");

    // Back to reset values
    write_register(RegDcI, 32'h0);
    write_register(RegDcQ, 32'h0);
    write_register(RegGain, 32'h10000);
    write_register(RegCross, 32'h0);
    write_register(RegLmsStep, 32'h0A08);
    words[0] = make_header(OpWrite, RegControl) | 32'h000FFF00;
    words[1] = 32'h12;
    submit(words, 2, 1'b0);
    receive("write with header bits 19:8 set", 0, value);
    expect_register(RegControl, 32'h12, "after a write with header bits 19:8 set");

    // No register
    access("read of 0x0A", OpRead, 8'h0A, 0, 1, 1, value);
    access("read of 0x0F", OpRead, 8'h0F, 0, 1, 1, value);
    access("read of 0x1B", OpRead, 8'h1B, 0, 1, 1, value);
    access("read of 0xFF", OpRead, 8'hFF, 0, 1, 1, value);
    access("read of 0x24", OpRead, 8'h24, 0, 1, 1, value);
    access("read of 0x46", OpRead, 8'h46, 0, 1, 1, value);
    access("read of 0x88", OpRead, 8'h88, 0, 1, 1, value);
    access("read of 0x31", OpRead, 8'h31, 0, 1, 1, value);
    access("write to 0x0C", OpWrite, 8'h0C, 32'h1, 2, 1, value);

    // Wrong length
    access("write without data", OpWrite, RegControl, 0, 1, 2, value);
    access("read with a data word", OpRead, RegId, 32'h1, 2, 2, value);
    access("write of three words", OpWrite, RegLmsStep, 32'h0101, 3, 2, value);
    access("write of four words", OpWrite, RegDcI, 32'h0101, 4, 2, value);
    access("write of five words", OpWrite, RegDcI, 32'h0102, 5, 2, value);
    access("read of six words", OpRead, RegDcI, 32'h0103, 6, 2, value);
    access("write of eight words", OpWrite, RegDcQ, 32'h0104, 8, 2, value);
    access("read of five words", OpRead, RegControl, 32'h0105, 5, 2, value);
    expect_register(RegControl, 32'h12, "after a write without data");
    expect_register(RegLmsStep, 32'h0A08, "after a write of three words");
    expect_register(RegDcI, 32'h0, "after a write of four words");
    expect_register(RegDcQ, 32'h0, "after a write of eight words");

    // Unknown opcodes
    access("opcode 0", 4'd0, RegControl, 32'h1, 1, 3, value);
    access("opcode 3", 4'd3, RegControl, 32'h1, 3, 3, value);
    access("opcode 7", 4'd7, RegControl, 32'h1, 2, 3, value);
    access("opcode 9", 4'd9, RegDcI, 32'h1, 2, 3, value);
    access("opcode 15", 4'd15, RegId, 32'h1, 1, 3, value);
    access("opcode 5", 4'd5, RegControl, 32'h1, 1, 3, value);
    access("opcode 6", 4'd6, RegControl, 32'h1, 2, 3, value);
    access("opcode 10", 4'd10, RegControl, 32'h1, 2, 3, value);
    access("opcode 11 of six words", 4'd11, RegControl, 32'h1, 6, 3, value);
    expect_register(RegControl, 32'h12, "after unknown opcodes");
    expect_register(RegDcI, 32'h0, "after unknown opcodes");

    // Read-only registers
    access("write to ID", OpWrite, RegId, 32'h0, 2, 4, value);
    access("write to CONFIG", OpWrite, RegConfig, 32'h0, 2, 4, value);
    access("write to STATUS", OpWrite, RegStatus, 32'h0, 2, 4, value);
    access("write to PHASE", OpWrite, RegPhase, 32'h123, 2, 4, value);
    expect_register(RegId, 32'h45435052, "after a write to it");
    expect_register(RegConfig, {16'h0, 8'd28, 8'(test_phases)}, "after a write to it");
    expect_register(RegPhase, 32'h0, "after a write to it");

    // Request held off by a stalled response
    back_pressure = 1'b1;
    out_stall = 1'b1;
    words[0] = make_header(OpRead, RegId);
    submit(words, 1, 1'b0);
    words[0] = make_header(OpRead, RegLmsStep);
    submit(words, 1, 1'b0);
    wait_cycles(40);
    if (request_words.size() != 1) fail("second request was taken while the first response was stalled");
    if (ctrl_out_valid !== 1'b1) fail("no response word waiting after 40 stalled cycles");
    out_stall = 1'b0;
    receive("read of ID after a stall", 0, value);
    if (value !== 32'h45435052) fail($sformatf("ID after a stall read %h", value));
    receive("read of LMS_STEP after a stall", 0, value);
    if (value !== 32'h0A08) fail($sformatf("LMS_STEP after a stall read %h", value));

    // Queued requests under random back-pressure
    for (int i = 0; i < 8; i++) begin
      words[0] = make_header(OpRead, (i % 2 == 1) ? RegGain : RegControl);
      submit(words, 1, 1'b0);
    end
    for (int i = 0; i < 8; i++) begin
      receive("queued read", 0, value);
      if (value !== ((i % 2 == 1) ? 32'h10000 : 32'h12)) fail($sformatf("queued read %0d returned %h", i, value));
    end
  endtask

  // Counters while groups flow
  longint clear_low = 0;
  longint clear_high = 0;
  bit     group_count_cleared = 1'b0;

  task automatic counter_checks();
    logic [31:0] value;
    longint      count;
    longint      previous;
    wait (groups_out >= 300);
    previous = 0;
    for (int i = 0; i < 6; i++) begin
      read_register(RegGroupCount, value);
      count = longint'(value);
      if (count < last_start_groups - 2 || count > last_response_groups + 1 || count < previous)
        fail($sformatf("GROUP_COUNT read %0d while %0d to %0d groups had come out", count,
                       last_start_groups, last_response_groups));
      previous = count;
      wait_cycles(7 * i);
    end
    write_register(RegGroupCount, 32'h0);
    clear_low = last_end_groups;
    clear_high = last_response_groups;
    group_count_cleared = 1'b1;
    wait_cycles(50);
    read_register(RegGroupCount, value);
    count = longint'(value);
    if (count + clear_high + 2 < last_start_groups || count + clear_low > last_response_groups + 2)
      fail($sformatf("GROUP_COUNT read %0d after a clear in flow (clear between groups %0d and %0d, read between %0d and %0d)",
                     count, clear_low, clear_high, last_start_groups, last_response_groups));
    read_register(RegMarkerCount, value);
    read_register(RegPhase, value);
  endtask

  // Scan
  task automatic scan_clock_pulses(input int count);
    repeat (count) begin
      #5000 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;
    end
  endtask

  // Load, capture and unload with every reset pin low. Shift leaves the chains' contents in the
  // registers, which the RTL does not model, so the functional reset that follows must clear them.
  task automatic scan_shift();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #20000;
    scan_clock_pulses(16);
    #20000;
    scan_en = 1'b0;
    #40000;
    scan_en = 1'b1;
    #20000;
    scan_clock_pulses(16);
    #20000;
    scan_en = 1'b0;
    #40000;
    scan_mode = 1'b0;
  endtask

  // Capture in mid-traffic. The lanes stand still on idles, scan_en rises with scan_clk held low,
  // so nothing shifts, and the lanes then show missing blocks while scan_en falls. The two pulses
  // of each lane clock take exactly two of them, which the lane stream after the pause expects.
  // A read request waits on the control port and must be taken by the core's pulses.
  task automatic scan_capture();
    logic [31:0] value;
    wait (paused == 4'hF);
    wait_cycles(300);
    scan_control = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    wait_cycles(30);
    ctrl_in_data = make_header(OpRead, RegId);
    ctrl_in_last = 1'b1;
    ctrl_in_valid = 1'b1;
    capture_pins = 1'b1;
    wait_cycles(30);
    scan_en = 1'b0;

    // at least eight cycles of the slowest functional clock
    wait_cycles(60);
    ctrl_in_valid = 1'b0;
    ctrl_in_data = '0;
    ctrl_in_last = 1'b0;
    capture_pins = 1'b0;
    wait_cycles(30);
    packet_start_groups.push_back(groups_out);
    packet_end_groups.push_back(groups_out);
    responses_pending++;
    scan_mode = 1'b0;
    wait_cycles(1);
    scan_control = 1'b0;
    capture_done = 1'b1;
    receive("read of ID taken by the capture pulses", 0, value);
    if (value !== 32'h45435052) fail($sformatf("read taken by the capture pulses returned %h", value));
  endtask

  // Core clock stop. Every buffer fills, so each lane writes a slip entry and the deskew loses
  // alignment. With the lanes quiet at the restart exactly one slip entry a lane is written; with
  // rows still arriving a buffer can fill again, so there it is at least one.
  task automatic core_clock_stop(input int reference, input int trigger, input int hold, input bit exact);
    logic [31:0] value;
    logic [31:0] status_before;
    logic [31:0] realign_before;
    logic [31:0] slip_before [4];
    wait (int'(lane_driven[reference]) >= trigger - StopReadLines);
    read_register(RegStatus, status_before);
    read_register(RegRealignCount, realign_before);
    for (int k = 0; k < 4; k++) read_register(RegSlipCount + 8'(k), slip_before[k]);
    if (int'(lane_driven[reference]) >= trigger) fail("register reads ran into the core clock stop");
    if (status_before !== 32'h1F) fail($sformatf("STATUS %h before the core clock stop, expected 1f", status_before));

    wait (int'(lane_driven[reference]) >= trigger);
    core_clock_stopped = 1'b1;
    wait (int'(lane_driven[reference]) >= trigger + hold);
    core_clock_stopped = 1'b0;

    wait_cycles(StopSettleCycles);
    read_register(RegStatus, value);
    if (value !== 32'h0F) fail($sformatf("STATUS %h after the core clock stop, expected 0f (every lane up, unaligned)", value));
    read_register(RegRealignCount, value);
    if (value !== realign_before + 32'd1)
      fail($sformatf("REALIGN_COUNT %0d after the core clock stop, expected %0d", value, realign_before + 32'd1));
    for (int k = 0; k < 4; k++) begin
      read_register(RegSlipCount + 8'(k), value);
      if (exact ? value !== slip_before[k] + 32'd1 : value <= slip_before[k])
        fail($sformatf("SLIP_COUNT_%0d %0d after the core clock stop, expected %s%0d", k, value, exact ? "" : "at least ",
                       slip_before[k] + 32'd1));
    end
  endtask

  // Mid-run resets, captures and core clock stops
  task automatic run_events();
    logic [31:0] value;
    logic [31:0] realign_before;
    logic [31:0] status_before;
    logic [31:0] realign_step;
    for (int i = 0; i < event_count; i++) begin
      logic [3:0]  kind;
      int          reference;
      int          trigger;
      int          hold;
      kind = event_list[i][71:68];
      reference = int'(event_list[i][67:64]);
      trigger = int'(event_list[i][63:32]);
      hold = int'(event_list[i][31:0]);

      if (kind == 4'd2) begin
        // A lane reset counts a loss of alignment only if the deskew was aligned.
        wait (int'(lane_driven[reference]) >= trigger - 12);
        read_register(RegStatus, status_before);
        read_register(RegRealignCount, realign_before);
        realign_step = 32'(status_before[4]);
        if (int'(lane_driven[reference]) >= trigger) fail("REALIGN_COUNT read ran into the lane reset");
        wait (int'(lane_driven[reference]) >= trigger);
        lane_reset_request[reference] = 1'b1;
        arm_read(RegRealignCount);
        arm_read(RegStatus);
        wait (int'(lane_driven[reference]) >= trigger + hold);
        lane_release_request[reference] = 1'b1;
        receive("REALIGN_COUNT read in the first cycle after a lane reset", 0, value);
        if (value !== realign_before + realign_step)
          fail($sformatf("REALIGN_COUNT after lane %0d reset read %0d, expected %0d", reference, value,
                         realign_before + realign_step));
        receive("STATUS read after a lane reset", 0, value);
        if (value[4] !== 1'b0) fail($sformatf("STATUS %h after lane %0d reset shows the deskew aligned", value, reference));
        for (int k = 0; k < 4; k++) begin
          if (k != reference && value[k] !== 1'b1)
            fail($sformatf("STATUS %h after lane %0d reset shows lane %0d in reset", value, reference, k));
        end
      end else if (kind == 4'd1) begin
        wait (int'(lane_driven[reference]) >= trigger);
        core_reset_request_hold = hold;
        core_reset_request = 1'b1;
        wait (core_in_reset && core_reset_midrun);
        for (int j = 0; j < ResetCount; j++) arm_read(ResetAddresses[j]);
        arm_read(RegStatus);
        wait (!core_in_reset);
        for (int j = 0; j < ResetCount; j++) begin
          receive($sformatf("read of 0x%02h after the core reset", ResetAddresses[j]), 0, value);
          if (value !== ResetValues[j])
            fail($sformatf("register 0x%02h after the core reset read %h, expected %h", ResetAddresses[j], value,
                           ResetValues[j]));
        end
        receive("STATUS read after the core reset", 0, value);
        if (value[4] !== 1'b0) fail($sformatf("STATUS after core reset read %h, deskew aligned", value));
      end else if (kind == 4'd3) begin
        pause_line[reference] = trigger;
        capture_lines[reference] = hold;
        if (i + 1 == event_count || event_list[i + 1][71:68] != 4'd3) scan_capture();
      end else if (kind == 4'd4 || kind == 4'd5) begin
        core_clock_stop(reference, trigger, hold, kind == 4'd4);
      end else begin
        fail($sformatf("event %0d has unknown kind %0d", i, kind));
      end
    end
  endtask

  bit events_done = 1'b0;
  bit counters_done = 1'b0;

  initial begin : events
    wait (playback);
    run_events();
    events_done = 1'b1;
  end

  initial begin : counters
    wait (playback);
    if (test_name == "ctrl") counter_checks();
    counters_done = 1'b1;
  end

  // Lane skew at the first marker row, lane clock periods, and symbols in and out
  function automatic void report_lanes();
    int     first_line;
    longint first_ps;
    longint sent;
    longint early;
    longint after;
    real    period_ps;
    real    ppm;
    string  skew_text;
    string  delay_text;
    string  period_text;
    string  ppm_text;
    string  measured_text;
    string  count_text;
    first_line = lane_marker_line[0];
    first_ps = lane_marker_ps[0];
    for (int k = 1; k < 4; k++) begin
      if (lane_marker_line[k] < first_line) first_line = lane_marker_line[k];
      if (lane_marker_ps[k] < first_ps) first_ps = lane_marker_ps[k];
    end
    sent = 0;
    early = 0;
    for (int k = 0; k < 4; k++) begin
      period_ps = (lane_rises[k] > 1) ? real'(lane_last_rise_ps[k] - lane_first_rise_ps[k]) / real'(lane_rises[k] - 1) : 0.0;
      ppm = real'(lane_period_fs[k] - NominalLaneFs) / real'(NominalLaneFs) * 1.0e6;
      skew_text = {skew_text, $sformatf(" %0d", lane_marker_line[k] - first_line)};
      delay_text = {delay_text, $sformatf(" %0.3f", real'(lane_marker_ps[k] - first_ps) / 1000.0)};
      period_text = {period_text, $sformatf(" %0d", lane_period_fs[k])};
      measured_text = {measured_text, $sformatf(" %0.3f", period_ps)};
      ppm_text = {ppm_text, (ppm < 0.0) ? $sformatf(" %0.1f", ppm) : $sformatf(" +%0.1f", ppm)};
      count_text = {count_text, $sformatf(" %0d", lane_symbols_in[k])};
      sent += lane_symbols_in[k];
      early += lane_symbols_early[k];
    end
    after = sent - early;
    $display("%s lanes: skew%s blocks (%s ns) at the first marker row; clock periods%s fs (%s ppm), measured%s ps",
             test_name, skew_text, delay_text.substr(1, delay_text.len() - 1), period_text,
             ppm_text.substr(1, ppm_text.len() - 1), measured_text);
    $display("%s symbols: %0d in (%s per lane), %0d before the first marker row and %0d after it; %0d out (%0d valid groups x 4), %0d fewer than in after the marker row",
             test_name, sent, count_text.substr(1, count_text.len() - 1), early, after, 4 * total_groups, total_groups,
             after - 4 * total_groups);
  endfunction

  // Watchdog
  longint watchdog_ps = 0;

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ps);
    fail($sformatf("watchdog after %0d ps: %0d of %0d groups compared", watchdog_ps, expected_next, expected_count));
    $display("BENCH FAIL");
    $finish;
  end

  // Run
  initial begin : run
    string folder;
    real   period_ns;
    logic [31:0] value;
    longint playback_ps;

    foreach (meta[i]) meta[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_fs = longint'(period_ns * 1.0e6 + 0.5);
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) lfsr = 16'(seed) | 16'h1;
    end

    // Case files
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    for (int k = 0; k < 4; k++) begin
      lane_count[k] = int'(meta[1 + k]);
      lane_period_fs[k] = (meta[12 + k] == 0) ? NominalLaneFs : longint'(meta[12 + k]);
    end
    expected_count = int'(meta[5]);
    pre_reset_count = int'(meta[6]);
    pre_reset_least = int'(meta[7]);
    setup_count = int'(meta[8]);
    check_count = int'(meta[9]);
    event_count = int'(meta[10]);
    break_count = int'(meta[11]);
    test_phases = int'(meta[16]);
    if (meta[0] !== 32'h1) fail($sformatf("%smeta.hex is missing or not format 1", folder));
    if (expected_count == 0 || expected_count > GroupsMax) fail($sformatf("case lists %0d groups", expected_count));
    if (setup_count > ListMax || check_count > ListMax || event_count > ListMax || break_count > ListMax)
      fail("case lists are too long");
    for (int k = 0; k < 4; k++) begin
      if (lane_count[k] == 0 || lane_count[k] > LaneLinesMax) fail($sformatf("lane %0d has %0d lines", k, lane_count[k]));
      if (lane_count[k] > 0 && lane_count[k] <= LaneLinesMax)
        $readmemh({folder, $sformatf("lane%0d.hex", k)}, lane_lines, k * LaneLinesMax);
    end
    if (expected_count > 0 && expected_count <= GroupsMax) $readmemh({folder, "expected.hex"}, expected_groups);
    if (setup_count > 0 && setup_count <= ListMax) $readmemh({folder, "setup.hex"}, setup_list);
    if (check_count > 0 && check_count <= ListMax) $readmemh({folder, "checks.hex"}, check_list);
    if (event_count > 0 && event_count <= ListMax) $readmemh({folder, "events.hex"}, event_list);
    if (break_count > 0 && break_count <= ListMax) $readmemh({folder, "breaks.hex"}, break_list);
    expected_limit = (pre_reset_count > 0) ? pre_reset_count : expected_count;

    playback_ps = 0;
    for (int k = 0; k < 4; k++) begin
      if (longint'(lane_count[k]) * lane_period_fs[k] / 1000 > playback_ps)
        playback_ps = longint'(lane_count[k]) * lane_period_fs[k] / 1000;
    end
    watchdog_ps = playback_ps + 80_000_000;
    if (errors > 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    clocks_ready = 1'b1;

    // Initial reset
    if (test_name == "scan") scan_shift();
    #40000;
    initial_release_request = 1'b1;
    wait (!core_in_reset);
    wait_cycles(64);

    // Configuration with the datapath idle
    if (test_name == "ctrl") control_checks();
    for (int i = 0; i < setup_count; i++) write_register(setup_list[i][39:32], setup_list[i][31:0]);
    if (test_name == "ctrl") begin
      back_pressure = 1'b1;
      expect_register(RegConfig, {16'h0, 8'd28, 8'(test_phases)}, "before traffic");
    end else begin
      read_register(RegConfig, value);
      if (value[7:0] != 8'(test_phases))
        fail($sformatf("CONFIG reads %0d test phases, the model used %0d", value[7:0], test_phases));
    end

    // Traffic
    playback = 1'b1;
    playback_cycle = cycle;
    wait (events_done && counters_done);
    wait (int'(lane_next[0]) >= lane_count[0] && int'(lane_next[1]) >= lane_count[1]
          && int'(lane_next[2]) >= lane_count[2] && int'(lane_next[3]) >= lane_count[3]);
    for (int i = 0; i < 4000 && expected_next < expected_limit; i++) wait_cycles(1);
    wait_cycles(400);
    if (expected_next < expected_limit)
      fail($sformatf("output stopped after %0d of %0d groups", expected_next, expected_limit));

    // Registers at the end
    for (int i = 0; i < check_count; i++) begin
      logic [7:0]  address;
      logic [31:0] expected;
      address = check_list[i][39:32];
      expected = check_list[i][31:0];
      if (address == RegGroupCount && group_count_cleared) begin
        read_register(address, value);
        if (longint'(value) + clear_high + 2 < groups_out || longint'(value) + clear_low > groups_out + 2)
          fail($sformatf("GROUP_COUNT read %0d at the end, %0d groups came out, cleared between %0d and %0d",
                         value, groups_out, clear_low, clear_high));
      end else begin
        expect_register(address, expected, "at the end");
      end
    end
    if (test_name == "ctrl") begin
      for (int address = RegErasedCount; address <= RegGroupCount; address++) write_register(8'(address), 32'hFFFFFFFF);
      for (int address = RegErasedCount; address <= RegGroupCount; address++) expect_register(8'(address), 32'h0, "after a clear");
    end

    // Figures and verdict
    $display("FIGURE max_loop_cycles %0d", max_loop_cycles);
    if (loop_windows == 0) fail("no 27 consecutive groups came out, the loop bound was not measured");
    if (valid_cycles > 0) begin
      $display("FIGURE symbols_per_valid_cycle %0.3f", 4.0 * real'(total_groups) / real'(valid_cycles));
      $display("FIGURE symbols_per_cycle %0.3f",
               4.0 * real'(total_groups) / real'(last_output_cycle - first_output_cycle + 1));
      $display("FIGURE cycles %0d", last_output_cycle - playback_cycle);
      $display("FIGURE traffic_start_ns %0d", first_output_ps / 1000);
      $display("FIGURE traffic_end_ns %0d", last_output_ps / 1000);
    end
    if (test_name == "skew_ppm") report_lanes();
    $display("%s: %0d of %0d groups compared, %0d differ, %0d errors", test_name, expected_next, expected_count,
             mismatches, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
