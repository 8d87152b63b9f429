// Control unit: request packets, registers, status counters and responses.
// Request words are taken into the header and data registers while
// ctrl_in_ready is high. In the cycle after the last word we decode the
// request, apply a write and load the response header, and the read value
// follows once the header has been taken. The request side stays closed until
// the whole response is gone, so one packet is served at a time.
module cpr_ctrl #(
  parameter int TEST_PHASES = 8,
  parameter int LOOP_GROUPS = 28
) (
  input  logic        clk,
  input  logic        rst,

  // request stream, of which header bits [19:8] and data bits [31:18] are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ctrl_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ctrl_in_valid,
  input  logic        ctrl_in_last,
  output logic        ctrl_in_ready,

  // response stream
  output logic [31:0] ctrl_out_data,
  output logic        ctrl_out_valid,
  output logic        ctrl_out_last,
  input  logic        ctrl_out_ready,

  // datapath settings
  output logic [1:0]  modulation,
  output logic        adapt_enable,
  output logic [3:0]  step_dc,
  output logic [3:0]  step_gain,

  // coefficient access, index 0 dc_i, 1 dc_q, 2 gain, 3 cross
  output logic [3:0]  coef_write,
  output logic [17:0] coef_write_data,
  input  logic [15:0] coef_dc_i,
  input  logic [15:0] coef_dc_q,
  input  logic [17:0] coef_gain,
  input  logic [17:0] coef_cross,

  // status
  input  logic [3:0]  lane_up,
  input  logic        aligned,
  input  logic [11:0] phase,
  input  logic        phase_valid,

  // counted events
  input  logic [3:0]  erased_event,
  input  logic [3:0]  slip_event,
  input  logic        realign_event,
  input  logic        marker_event,
  input  logic        group_event
);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_NO_REGISTER = 4'd1;
  localparam logic [3:0] STATUS_LENGTH = 4'd2;
  localparam logic [3:0] STATUS_OPCODE = 4'd3;
  localparam logic [3:0] STATUS_READ_ONLY = 4'd4;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_LMS_STEP = 8'h03;
  localparam logic [7:0] ADDRESS_COEF_DC_I = 8'h04;
  localparam logic [7:0] ADDRESS_COEF_DC_Q = 8'h05;
  localparam logic [7:0] ADDRESS_COEF_GAIN = 8'h06;
  localparam logic [7:0] ADDRESS_COEF_CROSS = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_PHASE = 8'h09;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;

  localparam logic [31:0] BLOCK_ID = 32'h4543_5052;

  // Counter i sits at address 0x10 + i: erased 0 to 3, slip 4 to 7,
  // realignment 8, marker rows 9, output groups 10.
  localparam int COUNTERS = 11;

  typedef enum logic [1:0] {
    RECEIVE,
    EXECUTE,
    RESPOND_HEADER,
    RESPOND_VALUE
  } state_t;

  state_t             state;
  state_t             state_next;
  logic               take_word;
  logic [1:0]         word_count;
  logic [3:0]         opcode;
  logic [7:0]         tag;
  logic [7:0]         address;
  logic [17:0]        write_data;
  logic               register_found;
  logic               register_writable;
  logic [31:0]        read_value;
  logic [3:0]         status;
  logic               write_strobe;
  logic [11:0]        phase_last;
  logic [COUNTERS-1:0]        count_event;
  logic [COUNTERS-1:0][15:0]  counter;

  assign take_word = ctrl_in_valid & ctrl_in_ready;

  // packet sequence
  always_comb begin
    state_next = state;
    case (state)
      RECEIVE: begin
        if (take_word && ctrl_in_last) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        state_next = RESPOND_HEADER;
      end
      RESPOND_HEADER: begin
        if (ctrl_out_ready) begin
          state_next = ctrl_out_last ? RECEIVE : RESPOND_VALUE;
        end
      end
      RESPOND_VALUE: begin
        if (ctrl_out_ready) begin
          state_next = RECEIVE;
        end
      end
    endcase
  end

  // Ready and valid are flops of their own, loaded from the next state, so
  // neither stream sees a combinational path from the other. Both are low
  // while rst is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
      ctrl_in_ready <= 1'b0;
      ctrl_out_valid <= 1'b0;
    end else begin
      state <= state_next;
      ctrl_in_ready <= state_next == RECEIVE;
      ctrl_out_valid <= state_next == RESPOND_HEADER || state_next == RESPOND_VALUE;
    end
  end

  // request words
  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 2'd0;
    end else if (state == EXECUTE) begin
      word_count <= 2'd0;
    end else if (take_word && word_count != 2'd3) begin
      word_count <= word_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word && word_count == 2'd0) begin
      opcode <= ctrl_in_data[31:28];
      tag <= ctrl_in_data[27:20];
      address <= ctrl_in_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take_word && word_count == 2'd1) begin
      write_data <= ctrl_in_data[17:0];
    end
  end

  // register map
  always_comb begin
    register_found = 1'b1;
    register_writable = 1'b1;
    read_value = 32'd0;
    case (address)
      ADDRESS_ID: begin
        register_writable = 1'b0;
        read_value = BLOCK_ID;
      end
      ADDRESS_CONFIG: begin
        register_writable = 1'b0;
        read_value[7:0] = 8'(TEST_PHASES);
        read_value[15:8] = 8'(LOOP_GROUPS);
      end
      ADDRESS_CONTROL: begin
        read_value[1:0] = modulation;
        read_value[4] = adapt_enable;
      end
      ADDRESS_LMS_STEP: begin
        read_value[3:0] = step_dc;
        read_value[11:8] = step_gain;
      end
      ADDRESS_COEF_DC_I: begin
        read_value = 32'($signed(coef_dc_i));
      end
      ADDRESS_COEF_DC_Q: begin
        read_value = 32'($signed(coef_dc_q));
      end
      ADDRESS_COEF_GAIN: begin
        read_value = 32'($signed(coef_gain));
      end
      ADDRESS_COEF_CROSS: begin
        read_value = 32'($signed(coef_cross));
      end
      ADDRESS_STATUS: begin
        register_writable = 1'b0;
        read_value[3:0] = lane_up;
        read_value[4] = aligned;
      end
      ADDRESS_PHASE: begin
        register_writable = 1'b0;
        read_value[11:0] = phase_last;
      end
      default: begin
        register_found = 1'b0;
        register_writable = 1'b0;
        for (int i = 0; i < COUNTERS; i++) begin
          if (address == ADDRESS_COUNTERS + 8'(i)) begin
            register_found = 1'b1;
            register_writable = 1'b1;
            read_value[15:0] = counter[i];
          end
        end
      end
    endcase
  end

  // Checks are made in the order opcode, length, address, access, so a
  // packet gets the status of the first check that it fails.
  always_comb begin
    if (opcode != OPCODE_READ && opcode != OPCODE_WRITE) begin
      status = STATUS_OPCODE;
    end else if (word_count != (opcode == OPCODE_READ ? 2'd1 : 2'd2)) begin
      status = STATUS_LENGTH;
    end else if (!register_found) begin
      status = STATUS_NO_REGISTER;
    end else if (opcode == OPCODE_WRITE && !register_writable) begin
      status = STATUS_READ_ONLY;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign write_strobe = state == EXECUTE && opcode == OPCODE_WRITE && status == STATUS_DONE;

  // response words
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_out_data <= 32'd0;
      ctrl_out_last <= 1'b0;
    end else if (state == EXECUTE) begin
      ctrl_out_data <= {opcode + 4'd8, tag, status, 16'd0};
      ctrl_out_last <= !(opcode == OPCODE_READ && status == STATUS_DONE);
    end else if (state == RESPOND_HEADER && ctrl_out_ready && !ctrl_out_last) begin
      ctrl_out_data <= read_value;
      ctrl_out_last <= 1'b1;
    end
  end

  // CONTROL and LMS_STEP
  always_ff @(posedge clk) begin
    if (rst) begin
      modulation <= 2'd2;
      adapt_enable <= 1'b1;
    end else if (write_strobe && address == ADDRESS_CONTROL) begin
      modulation <= write_data[1:0];
      adapt_enable <= write_data[4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_dc <= 4'd8;
      step_gain <= 4'd10;
    end else if (write_strobe && address == ADDRESS_LMS_STEP) begin
      step_dc <= write_data[3:0];
      step_gain <= write_data[11:8];
    end
  end

  // Coefficient writes go out as one-cycle strobes. The corrector update owns
  // the accumulators and lets a write win over its own update. The data word
  // holds until the next request is taken, so it serves as the write data.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_write <= 4'd0;
    end else begin
      coef_write[0] <= write_strobe && address == ADDRESS_COEF_DC_I;
      coef_write[1] <= write_strobe && address == ADDRESS_COEF_DC_Q;
      coef_write[2] <= write_strobe && address == ADDRESS_COEF_GAIN;
      coef_write[3] <= write_strobe && address == ADDRESS_COEF_CROSS;
    end
  end

  assign coef_write_data = write_data;

  // phase of the last group
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_last <= 12'd0;
    end else if (phase_valid) begin
      phase_last <= phase;
    end
  end

  // Events are registered here first because their sources lie across the
  // die (the slicer at the east edge), and a counter that sees an event one
  // cycle later is still exact.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_event <= '0;
    end else begin
      count_event <= {group_event, marker_event, realign_event, slip_event, erased_event};
    end
  end

  // Saturating counters. A clear wins over an increment in the same cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= 16'd0;
      end else if (write_strobe && address == ADDRESS_COUNTERS + 8'(i)) begin
        counter[i] <= 16'd0;
      end else if (count_event[i] && counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

endmodule
