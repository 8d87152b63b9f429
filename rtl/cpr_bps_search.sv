// Argmin over the window sums and linear interpolation, stages 13 to 16.
//
// A tree of comparators finds the lowest test phase with the least window sum,
// carrying the sums of its two neighbours along so that no wide select follows
// it. The nearer neighbour sets the direction, and a four-bit restoring
// division of the two sum differences gives the fraction of half a test-phase
// step that is added to or taken from the best phase. Stages 13 and 14 hold
// the argmin, stages 15 and 16 two quotient bits each, and stage 16 the estimate.

module cpr_bps_search #(
  parameter int TEST_PHASES = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         advance,
  input  logic                         scan_en,
  input  logic                         window_valid,
  input  logic [TEST_PHASES-1:0][11:0] window_sum,
  output logic                         est_valid,
  output logic [9:0]                   est
);

  localparam int INDEX_BITS = 4;
  localparam int PAIRS = (TEST_PHASES + 1) / 2;
  localparam int FINALISTS = (PAIRS + 1) / 2;
  localparam int HALF_STEP = (1024 + TEST_PHASES) / (2 * TEST_PHASES);

  function automatic int test_phase(input int b);
    return (2048 * b + TEST_PHASES) / (2 * TEST_PHASES);
  endfunction

  typedef struct packed {
    logic [11:0]           sum;
    logic [INDEX_BITS-1:0] index;
    logic [11:0]           below;
    logic [11:0]           above;
  } candidate_t;

  // The earlier candidate wins a tie, so the lowest index wins overall.
  function automatic candidate_t better(input candidate_t earlier, input candidate_t later);
    return (later.sum < earlier.sum) ? later : earlier;
  endfunction

  // Stall gate
  logic clk_stall;

  cpr_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .clk_out     (clk_stall)
  );

  // Flags
  logic valid_13;
  logic valid_14;
  logic valid_15;

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      valid_13 <= 1'b0;
      valid_14 <= 1'b0;
      valid_15 <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      valid_13 <= window_valid;
      valid_14 <= valid_13;
      valid_15 <= valid_14;
      est_valid <= valid_15;
    end
  end

  // Stage 13 first two levels of the argmin
  candidate_t leaf [TEST_PHASES];
  candidate_t pair [PAIRS];
  candidate_t finalist_next [FINALISTS];
  candidate_t finalist [FINALISTS];

  always_comb begin
    for (int b = 0; b < TEST_PHASES; b++) begin
      leaf[b].sum = window_sum[b];
      leaf[b].index = INDEX_BITS'(b);
      leaf[b].below = window_sum[(b + TEST_PHASES - 1) % TEST_PHASES];
      leaf[b].above = window_sum[(b + 1) % TEST_PHASES];
    end
    for (int k = 0; k < PAIRS; k++)
      pair[k] = (2 * k + 1 < TEST_PHASES) ? better(leaf[2 * k], leaf[2 * k + 1]) : leaf[2 * k];
    for (int k = 0; k < FINALISTS; k++)
      finalist_next[k] = (2 * k + 1 < PAIRS) ? better(pair[2 * k], pair[2 * k + 1]) : pair[2 * k];
  end

  always_ff @(posedge clk_stall) begin
    finalist <= finalist_next;
  end

  // Stage 14 rest of the argmin, with each finalist turned toward its nearer neighbour
  typedef struct packed {
    logic [11:0]           sum;
    logic [INDEX_BITS-1:0] index;
    logic                  downward;
    logic [11:0]           nearer;
    logic [11:0]           farther;
  } oriented_t;

  function automatic oriented_t orient(input candidate_t candidate);
    oriented_t result;
    result.sum = candidate.sum;
    result.index = candidate.index;
    result.downward = candidate.below < candidate.above;
    result.nearer = result.downward ? candidate.below : candidate.above;
    result.farther = result.downward ? candidate.above : candidate.below;
    return result;
  endfunction

  oriented_t best_next;
  oriented_t best;

  always_comb begin
    best_next = orient(finalist[0]);
    for (int k = 1; k < FINALISTS; k++)
      if (finalist[k].sum < best_next.sum)
        best_next = orient(finalist[k]);
  end

  always_ff @(posedge clk_stall) begin
    best <= best_next;
  end

  // Stage 15 differences and quotient bits 3 and 2
  // The first trial, 2N - D, is formed straight from the three sums as
  // farther - 2 nearer + best, in parallel with N and D, to save one adder.
  logic [11:0] numerator;
  logic [11:0] denominator_next;
  logic [12:0] first_trial;
  logic [12:0] second_trial;
  logic [11:0] first_remainder;
  logic [11:0] remainder_15_next;
  logic [1:0]  quotient_high_next;
  logic [9:0]  best_phase_next;

  always_comb begin
    numerator = best.farther - best.nearer;
    denominator_next = best.farther - best.sum;
    first_trial = 13'(best.farther) + 13'(best.sum) - {best.nearer, 1'b0};
    quotient_high_next[1] = ~first_trial[12];
    first_remainder = first_trial[12] ? numerator << 1 : first_trial[11:0];
    second_trial = {first_remainder, 1'b0} - {1'b0, denominator_next};
    quotient_high_next[0] = ~second_trial[12];
    remainder_15_next = second_trial[12] ? first_remainder << 1 : second_trial[11:0];
    best_phase_next = '0;
    for (int b = 0; b < TEST_PHASES; b++)
      if (best.index == INDEX_BITS'(b))
        best_phase_next = 10'(test_phase(b));
  end

  logic        downward;
  logic        flat;
  logic [11:0] denominator;
  logic [11:0] remainder_15;
  logic [1:0]  quotient_high;
  logic [9:0]  best_phase;

  always_ff @(posedge clk_stall) begin
    downward <= best.downward;
    flat <= denominator_next == 12'd0;
    denominator <= denominator_next;
    remainder_15 <= remainder_15_next;
    quotient_high <= quotient_high_next;
    best_phase <= best_phase_next;
  end

  // Stage 16 quotient bits 1 and 0 and the estimate
  // Both estimates for the last quotient bit are formed while that bit is
  // decided. A zero denominator means that the best sum and both neighbours
  // are equal, where the restoring steps would give 15, so the quotient is
  // forced to 0.
  function automatic logic [9:0] interpolate(input logic [9:0] centre, input logic toward_lower,
                                             input logic [3:0] quotient);
    logic [9:0] offset;
    offset = 10'((quotient * HALF_STEP) >> 4);
    return toward_lower ? centre - offset : centre + offset;
  endfunction

  logic [12:0] third_trial;
  logic [11:0] third_remainder;
  logic        last_bit;
  logic [3:0]  quotient_even;
  logic [9:0]  est_next;

  always_comb begin
    third_trial = {remainder_15, 1'b0} - {1'b0, denominator};
    third_remainder = third_trial[12] ? remainder_15 << 1 : third_trial[11:0];
    last_bit = {third_remainder, 1'b0} >= {1'b0, denominator};
    quotient_even = flat ? 4'd0 : {quotient_high, ~third_trial[12], 1'b0};
    est_next = (last_bit && !flat) ? interpolate(best_phase, downward, quotient_even | 4'd1)
                                   : interpolate(best_phase, downward, quotient_even);
  end

  always_ff @(posedge clk_stall) begin
    est <= est_next;
  end

endmodule
