// Test-phase rotation, folded distance and group score, stages 4 to 7.
//
// Every corrected symbol is rotated by each of the TEST_PHASES test phases in
// [0, pi/2), and each rotated dimension is scored by its folded distance to
// the nearest level of the modulation. The scores of the four symbols of a
// group are added into one group score per test phase. Stage 4 holds the
// constant products, stage 5 the magnitudes of the rotated symbols, stage 6
// the symbol scores and stage 7 the group scores.

module cpr_bps_rotate #(
  parameter int TEST_PHASES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        advance,
  input  logic                        scan_en,
  input  logic [1:0]                  modulation,
  input  logic                        y_valid,
  input  logic [3:0][11:0]            y_i,
  input  logic [3:0][11:0]            y_q,
  input  logic [3:0]                  y_erase,
  output logic                        score_valid,
  output logic [TEST_PHASES-1:0][8:0] score
);

  // Test phase b in binary angle, round(1024 b / TEST_PHASES)
  function automatic int test_phase(input int b);
    return (2048 * b + TEST_PHASES) / (2 * TEST_PHASES);
  endfunction

  // round(512 cos(2 pi angle / 4096)) for angle in [0, 1024]. The Taylor
  // series runs in 2^-30 fixed point on 64-bit integers, so that every tool
  // elaborates the same constants without real arithmetic. Over all 1025
  // angles its error is far below the closest rounding tie (0.0008).
  function automatic int cosine_512(input int angle);
    longint x;
    longint x_squared;
    longint term;
    longint total;
    x = (longint'(angle) * 64'sd3373259426) / 2048;
    x_squared = (x * x) >>> 30;
    term = 64'sd1 <<< 30;
    total = term;
    for (int k = 1; k <= 10; k++) begin
      term = -(term * x_squared) / (longint'((2 * k - 1) * (2 * k)) <<< 30);
      total = total + term;
    end
    return int'((total * 512 + (64'sd1 <<< 29)) >>> 30);
  endfunction

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    for (int k = 0; k < 10; k++)
      if (((value >> k) % 2) == 0 && count == k)
        count = k + 1;
    return count;
  endfunction

  // Largest rotated value that the fold can tell apart, min(|v|, 511)
  function automatic logic [8:0] clipped_magnitude(input logic signed [12:0] value);
    logic [12:0] magnitude;
    magnitude = value[12] ? 13'(-value) : 13'(value);
    return (magnitude > 13'd511) ? 9'd511 : magnitude[8:0];
  endfunction

  // The folds for 16-QAM and 64-QAM equal the QPSK fold of |v| mod 256 and
  // |v| mod 128, scaled by 2 and 4, and every |v| of 511 or more scores 63.
  // One 9-bit fold therefore serves all formats, with one negation.
  function automatic logic [5:0] folded_distance(input logic [8:0] clipped,
                                                 input logic [1:0] format);
    logic [8:0] scaled;
    logic [6:0] quarter;
    case (format)
      2'd0:    scaled = clipped;
      2'd1:    scaled = {clipped[7:0], 1'b0};
      default: scaled = {clipped[6:0], 2'b00};
    endcase
    quarter = scaled[8] ? {1'b0, scaled[7:2]} : 7'((9'd256 - {1'b0, scaled[7:0]}) >> 2);
    return quarter[6] ? 6'd63 : quarter[5:0];
  endfunction

  if (TEST_PHASES < 6 || TEST_PHASES > 12) begin : g_phase_count_check
    $error("TEST_PHASES must be 6 to 12");
  end

  // Stall gate
  logic clk_stall;

  cpr_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .clk_out     (clk_stall)
  );

  // Flags and format
  // The modulation is taken into a local register beside the stage 5 flags
  // because it fans out to every fold of stage 6.
  logic [1:0] format_5;
  logic       valid_4;
  logic       valid_5;
  logic       valid_6;
  logic [3:0] keep_4;
  logic [3:0] keep_5;

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      score_valid <= 1'b0;
      keep_4 <= '0;
      keep_5 <= '0;
    end else begin
      valid_4 <= y_valid;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      score_valid <= valid_6;
      keep_4 <= ~y_erase & {4{y_valid}};
      keep_5 <= keep_4;
    end
  end

  always_ff @(posedge clk_stall) begin
    format_5 <= modulation;
  end

  logic signed [21:0] product_i [4][TEST_PHASES];
  logic signed [21:0] product_q [4][TEST_PHASES];
  logic [8:0] magnitude_i [4][TEST_PHASES];
  logic [8:0] magnitude_q [4][TEST_PHASES];
  logic [3:0][TEST_PHASES-1:0][6:0] symbol_score_next;
  logic [3:0][TEST_PHASES-1:0][6:0] symbol_score;

  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_phase
    localparam int COSINE = cosine_512(test_phase(b));
    localparam int SHIFT = trailing_zeros(COSINE);
    localparam int FACTOR = COSINE >> SHIFT;
    localparam int WIDTH = 12 + $clog2(FACTOR);
    localparam int MIRROR = (TEST_PHASES - b) % TEST_PHASES;

    // The sine of phase b is taken as the cosine of phase B - b, which holds
    // because no test phase falls on a rounding tie.
    if (b > 0 && cosine_512(1024 - test_phase(b)) != cosine_512(test_phase(MIRROR))) begin : g_mirror_check
      $error("sine of a test phase differs from the cosine of its mirror");
    end

    for (genvar j = 0; j < 4; j++) begin : g_symbol
      logic signed [WIDTH-1:0] held_i;
      logic signed [WIDTH-1:0] held_q;
      logic signed [22:0]      sum_i;
      logic signed [22:0]      sum_q;
      logic [8:0]              held_magnitude_i;
      logic [8:0]              held_magnitude_q;

      // Stage 4 constant products, trailing zero bits dropped
      always_ff @(posedge clk_stall) begin
        held_i <= WIDTH'($signed(y_i[j]) * FACTOR);
        held_q <= WIDTH'($signed(y_q[j]) * FACTOR);
      end

      assign product_i[j][b] = 22'(held_i) <<< SHIFT;
      assign product_q[j][b] = 22'(held_q) <<< SHIFT;

      // Stage 5 rotation by minus the test phase, kept as clipped magnitudes
      if (b == 0) begin : g_plain
        assign sum_i = 23'(product_i[j][b]);
        assign sum_q = 23'(product_q[j][b]);
      end else begin : g_rotate
        assign sum_i = 23'(product_i[j][b]) + 23'(product_q[j][MIRROR]);
        assign sum_q = 23'(product_q[j][b]) - 23'(product_i[j][MIRROR]);
      end

      always_ff @(posedge clk_stall) begin
        held_magnitude_i <= clipped_magnitude(13'(sum_i >>> 9));
        held_magnitude_q <= clipped_magnitude(13'(sum_q >>> 9));
      end

      assign magnitude_i[j][b] = held_magnitude_i;
      assign magnitude_q[j][b] = held_magnitude_q;

      // Stage 6 symbol score
      assign symbol_score_next[j][b] = keep_5[j] ? 7'(folded_distance(magnitude_i[j][b], format_5))
                                                 + 7'(folded_distance(magnitude_q[j][b], format_5))
                                                 : 7'd0;
    end
  end

  always_ff @(posedge clk_stall) begin
    symbol_score <= symbol_score_next;
  end

  // Stage 7 group score
  logic [TEST_PHASES-1:0][8:0] score_next;

  always_comb begin
    for (int b = 0; b < TEST_PHASES; b++)
      score_next[b] = 9'(symbol_score[0][b]) + 9'(symbol_score[1][b])
                    + 9'(symbol_score[2][b]) + 9'(symbol_score[3][b]);
  end

  always_ff @(posedge clk_stall) begin
    score <= score_next;
  end

endmodule
