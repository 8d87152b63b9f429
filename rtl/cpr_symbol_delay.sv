// Corrected symbols from the corrector output to the derotator input, a
// fixed number of advances long. Groups alternate between two banks of three
// single-port macros by parity, and because the length in the memory is odd,
// each advance writes one bank and reads the other. Read data is held in a
// flop from the cycle after the read, so a bubble never depends on the macro
// output, and the valid flag runs beside the memory in flops.
module cpr_symbol_delay #(
  parameter int INPUT_STAGE  = 3,
  parameter int OUTPUT_STAGE = 18
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,

  input  logic                   y_valid,
  input  logic [3:0][11:0]       y_i,
  input  logic [3:0][11:0]       y_q,
  input  logic [3:0]             y_erase,
  input  logic                   y_start,

  output logic                   delayed_valid,
  output logic [3:0][11:0]       delayed_i,
  output logic [3:0][11:0]       delayed_q,
  output logic [3:0]             delayed_erase,
  output logic                   delayed_start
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
    $fatal(1, "symbol delay length %0d must be odd and at most 64", LENGTH);
  end

  localparam int WIDTH       = 101;
  localparam int MACRO_WIDTH = 46;
  localparam int MACROS      = 3;

  logic clk_stall;
  logic clk_hold;
  logic read_last;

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

  // Memory banks
  logic [MACROS*MACRO_WIDTH-1:0] write_word;
  logic [1:0][MACROS*MACRO_WIDTH-1:0] read_word;

  assign write_word = {(MACROS*MACRO_WIDTH-WIDTH)'(0), y_start, y_erase, y_q, y_i};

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

  // Valid line
  logic [LENGTH+1:0] valid_line;

  always_ff @(posedge clk_stall) begin
    if (rst)
      valid_line <= '0;
    else
      valid_line <= {valid_line[LENGTH:0], y_valid};
  end

  // Output register
  // The start flag is masked here because a read ahead of the first new
  // group returns a word written before the reset.
  logic                   out_valid;
  logic [3:0][11:0]       out_i;
  logic [3:0][11:0]       out_q;
  logic [3:0]             out_erase;
  logic                   out_start;

  assign out_valid = valid_line[LENGTH+1];

  always_ff @(posedge clk_stall) begin
    if (rst)
      out_start <= 1'b0;
    else
      out_start <= valid_line[LENGTH] & read_data[100];
  end

  always_ff @(posedge clk_stall) begin
    out_i     <= read_data[47:0];
    out_q     <= read_data[95:48];
    out_erase <= read_data[99:96];
  end

  if (PAD == 1) begin : g_pad
    logic                   pad_valid;
    logic [3:0][11:0]       pad_i;
    logic [3:0][11:0]       pad_q;
    logic [3:0]             pad_erase;
    logic                   pad_start;

    always_ff @(posedge clk_stall) begin
      if (rst) begin
        pad_valid <= 1'b0;
        pad_start <= 1'b0;
      end else begin
        pad_valid <= out_valid;
        pad_start <= out_start;
      end
    end

    always_ff @(posedge clk_stall) begin
      pad_i     <= out_i;
      pad_q     <= out_q;
      pad_erase <= out_erase;
    end

    assign delayed_valid = pad_valid;
    assign delayed_i     = pad_i;
    assign delayed_q     = pad_q;
    assign delayed_erase = pad_erase;
    assign delayed_start = pad_start;
  end else begin : g_no_pad
    assign delayed_valid = out_valid;
    assign delayed_i     = out_i;
    assign delayed_q     = out_q;
    assign delayed_erase = out_erase;
    assign delayed_start = out_start;
  end

endmodule
