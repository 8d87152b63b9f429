// Sign-error LMS update of the corrector's coefficients. Each group's raw
// samples wait in two banks of two single-port macros until the group's
// error signs come back from the slicer, then stages 26 and 27 form the sums
// and scaled steps and stage 28 updates the coefficient registers. A control
// write to a coefficient wins over that cycle's update of the same one.
module cpr_iq_adapt #(
  parameter int INPUT_STAGE  = 0,
  parameter int OUTPUT_STAGE = 25
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,

  input  logic [3:0][9:0]        grp_i,
  input  logic [3:0][9:0]        grp_q,

  input  logic                   err_valid,
  input  logic [3:0][1:0]        eci,
  input  logic [3:0][1:0]        ecq,

  input  logic                   adapt_enable,
  input  logic [3:0]             step_dc,
  input  logic [3:0]             step_gain,

  input  logic                   write_dc_i,
  input  logic                   write_dc_q,
  input  logic                   write_gain,
  input  logic                   write_cross,
  input  logic [17:0]            write_data,

  output logic [15:0]            coef_dc_i,
  output logic [15:0]            coef_dc_q,
  output logic [17:0]            coef_gain,
  output logic [17:0]            coef_cross
);

  // Length in the memory
  // The write acts as stage INPUT_STAGE + 1 and the output register as stage
  // OUTPUT_STAGE, with the read one advance before it. A pad register after
  // the output takes up one advance whenever the span would make the length
  // even.
  localparam int SPAN   = OUTPUT_STAGE - INPUT_STAGE;
  localparam int PAD    = (SPAN % 2 == 0) ? 1 : 0;
  localparam int LENGTH = SPAN - 2 - PAD;

  if (LENGTH % 2 != 1 || LENGTH < 1 || LENGTH > 64) begin : g_length_check
    $fatal(1, "raw sample delay length %0d must be odd and at most 64", LENGTH);
  end

  localparam int WIDTH       = 80;
  localparam int MACRO_WIDTH = 46;
  localparam int MACROS      = 2;

  logic clk_stall;
  logic clk_hold;
  logic clk_coef;
  logic read_last;
  logic write_any;

  assign write_any = write_dc_i | write_dc_q | write_gain | write_cross;

  cpr_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .clk_out     (clk_stall)
  );

  cpr_clock_gate u_hold_gate (
    .clk_in      (clk),
    .enable      (read_last),
    .test_enable (scan_en),
    .clk_out     (clk_hold)
  );

  cpr_clock_gate u_coef_gate (
    .clk_in      (clk),
    .enable      (advance | rst | write_any),
    .test_enable (scan_en),
    .clk_out     (clk_coef)
  );

  // Group counter and addresses
  logic [5:0] write_count;
  logic [4:0] read_address;

  always_ff @(posedge clk_stall) begin
    if (rst)
      write_count <= '0;
    else
      write_count <= write_count + 6'd1;
  end

  assign read_address = 5'((write_count - 6'(LENGTH)) >> 1);

  // Raw sample banks
  logic [MACROS*MACRO_WIDTH-1:0]      write_word;
  logic [1:0][MACROS*MACRO_WIDTH-1:0] read_word;

  assign write_word = {(MACROS*MACRO_WIDTH-WIDTH)'(0), grp_q, grp_i};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       write;
    logic [4:0] address;

    assign write   = write_count[0] == 1'(bank);
    assign address = write ? write_count[5:1] : read_address;

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
      cpr_sram_1p_32x46 u_sram (
        .clk        (clk),
        .enable     (advance),
        .write      (write),
        .address    (address),
        .write_data (write_word[macro*MACRO_WIDTH +: MACRO_WIDTH]),
        .read_data  (read_word[bank][macro*MACRO_WIDTH +: MACRO_WIDTH])
      );
    end
  end

  // Read capture
  // After a read the counter has moved on by one, so its low bit names the
  // bank that was just read.
  logic [WIDTH-1:0] read_fresh;
  logic [WIDTH-1:0] read_held;
  logic [WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    if (rst)
      read_last <= 1'b0;
    else
      read_last <= advance;
  end

  assign read_fresh = read_word[write_count[0]][WIDTH-1:0];

  always_ff @(posedge clk_hold) begin
    read_held <= read_fresh;
  end

  assign read_data = read_last ? read_fresh : read_held;

  // Output register
  // The raw line carries no valid flag of its own. A group's error is valid
  // only if the group entered after the last reset, and then its raw samples
  // were written after that reset too.
  logic [3:0][9:0] raw_i;
  logic [3:0][9:0] raw_q;

  if (PAD == 1) begin : g_pad
    logic [3:0][9:0] out_i;
    logic [3:0][9:0] out_q;

    always_ff @(posedge clk_stall) begin
      out_i <= read_data[39:0];
      out_q <= read_data[79:40];
      raw_i <= out_i;
      raw_q <= out_q;
    end
  end else begin : g_no_pad
    always_ff @(posedge clk_stall) begin
      raw_i <= read_data[39:0];
      raw_q <= read_data[79:40];
    end
  end

  // Stage 26: sums over the group
  logic signed [3:0]  sum_eci_next;
  logic signed [3:0]  sum_ecq_next;
  logic signed [12:0] sum_ecq_i_next;
  logic signed [12:0] sum_ecq_q_next;

  always_comb begin
    sum_eci_next   = '0;
    sum_ecq_next   = '0;
    sum_ecq_i_next = '0;
    sum_ecq_q_next = '0;
    for (int j = 0; j < 4; j++) begin
      sum_eci_next = sum_eci_next + 4'($signed(eci[j]));
      sum_ecq_next = sum_ecq_next + 4'($signed(ecq[j]));
      case (ecq[j])
        2'b01: begin
          sum_ecq_i_next = sum_ecq_i_next + 13'($signed(raw_i[j]));
          sum_ecq_q_next = sum_ecq_q_next + 13'($signed(raw_q[j]));
        end
        2'b11: begin
          sum_ecq_i_next = sum_ecq_i_next - 13'($signed(raw_i[j]));
          sum_ecq_q_next = sum_ecq_q_next - 13'($signed(raw_q[j]));
        end
        default: ;
      endcase
    end
  end

  logic               valid_26;
  logic signed [3:0]  sum_eci_26;
  logic signed [3:0]  sum_ecq_26;
  logic signed [12:0] sum_ecq_i_26;
  logic signed [12:0] sum_ecq_q_26;

  always_ff @(posedge clk_stall) begin
    if (rst)
      valid_26 <= 1'b0;
    else
      valid_26 <= err_valid;
  end

  always_ff @(posedge clk_stall) begin
    sum_eci_26   <= sum_eci_next;
    sum_ecq_26   <= sum_ecq_next;
    sum_ecq_i_26 <= sum_ecq_i_next;
    sum_ecq_q_26 <= sum_ecq_q_next;
  end

  // Stage 27: scaled steps
  logic               valid_27;
  logic signed [11:0] step_dc_i_27;
  logic signed [11:0] step_dc_q_27;
  logic signed [16:0] step_gain_27;
  logic signed [16:0] step_cross_27;

  always_ff @(posedge clk_stall) begin
    if (rst)
      valid_27 <= 1'b0;
    else
      valid_27 <= valid_26;
  end

  always_ff @(posedge clk_stall) begin
    step_dc_i_27  <= (12'(sum_eci_26) <<< 8) >>> step_dc;
    step_dc_q_27  <= (12'(sum_ecq_26) <<< 8) >>> step_dc;
    step_gain_27  <= (17'(sum_ecq_q_26) <<< 4) >>> step_gain;
    step_cross_27 <= (17'(sum_ecq_i_26) <<< 4) >>> step_gain;
  end

  // Stage 28: coefficient registers
  logic        update;
  logic [16:0] dc_i_sum;
  logic [16:0] dc_q_sum;
  logic [18:0] gain_sum;
  logic [18:0] cross_sum;

  assign update    = advance & valid_27 & adapt_enable;
  assign dc_i_sum  = 17'($signed(coef_dc_i)) + 17'(step_dc_i_27);
  assign dc_q_sum  = 17'($signed(coef_dc_q)) + 17'(step_dc_q_27);
  assign gain_sum  = 19'($signed(coef_gain)) - 19'(step_gain_27);
  assign cross_sum = 19'($signed(coef_cross)) - 19'(step_cross_27);

  function automatic logic [15:0] saturate_16(logic [16:0] value);
    if (value[16] != value[15])
      return value[16] ? 16'h8000 : 16'h7fff;
    else
      return value[15:0];
  endfunction

  function automatic logic [17:0] saturate_18(logic [18:0] value);
    if (value[18] != value[17])
      return value[18] ? 18'h20000 : 18'h1ffff;
    else
      return value[17:0];
  endfunction

  always_ff @(posedge clk_coef) begin
    if (rst)
      coef_dc_i <= '0;
    else if (write_dc_i)
      coef_dc_i <= write_data[15:0];
    else if (update)
      coef_dc_i <= saturate_16(dc_i_sum);
  end

  always_ff @(posedge clk_coef) begin
    if (rst)
      coef_dc_q <= '0;
    else if (write_dc_q)
      coef_dc_q <= write_data[15:0];
    else if (update)
      coef_dc_q <= saturate_16(dc_q_sum);
  end

  always_ff @(posedge clk_coef) begin
    if (rst)
      coef_gain <= 18'h10000;
    else if (write_gain)
      coef_gain <= write_data;
    else if (update)
      coef_gain <= saturate_18(gain_sum);
  end

  always_ff @(posedge clk_coef) begin
    if (rst)
      coef_cross <= '0;
    else if (write_cross)
      coef_cross <= write_data;
    else if (update)
      coef_cross <= saturate_18(cross_sum);
  end

endmodule
