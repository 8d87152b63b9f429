// Derotation of each corrected symbol by the phase estimate of its group.
// Stage 18 looks up sine and cosine in a quarter-wave table of 257 entries,
// stage 19 forms the products in halves of the sine and cosine, stage 20
// adds them and stage 21 scales by 2^-11 and saturates to 12 bits. Sine and
// cosine travel with the group for the slicer's error back-rotation.
module cpr_derotator (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,

  // The table steps by four phase units, so the two low bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            phase,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   delayed_valid,
  input  logic [3:0][11:0]       delayed_i,
  input  logic [3:0][11:0]       delayed_q,
  input  logic [3:0]             delayed_erase,
  input  logic                   delayed_start,

  output logic                   u_valid,
  output logic [3:0][11:0]       u_i,
  output logic [3:0][11:0]       u_q,
  output logic [3:0]             u_erase,
  output logic                   u_start,
  output logic [11:0]            u_cos,
  output logic [11:0]            u_sin
);

  logic clk_stall;

  cpr_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .clk_out     (clk_stall)
  );

  // Quarter-wave table
  // T[i] = round(2047 sin(2 pi i / 1024)) for i = 0 to 256 is built at
  // elaboration by a Taylor series in 64-bit integers with 30 fraction bits.
  // The nearest entry lies 2.4e-4 from a rounding tie, far above the error of
  // the series, so every entry rounds exactly. It is kept as two tables of
  // 256, T[r] and T[256 - r], so that each lookup is indexed by r alone.
  function automatic logic [256*11-1:0] quarter_table(bit reverse);
    logic [256*11-1:0] table_bits;
    longint angle;
    longint angle_squared;
    longint term;
    longint sum;
    int     entry;
    table_bits = '0;
    for (int r = 0; r < 256; r++) begin
      entry         = reverse ? 256 - r : r;
      angle         = (longint'(entry) * 64'sd3454217652358) >>> 19;
      angle_squared = (angle * angle) >>> 30;
      term          = angle;
      sum           = angle;
      for (int k = 1; k < 12; k++) begin
        term = -((term * angle_squared) >>> 30) / longint'((2 * k) * (2 * k + 1));
        sum  = sum + term;
      end
      table_bits[r*11 +: 11] = 11'((sum * 64'sd2047 + 64'sd536870912) >>> 30);
    end
    return table_bits;
  endfunction

  localparam logic [256*11-1:0] SINE   = quarter_table(1'b0);
  localparam logic [256*11-1:0] COSINE = quarter_table(1'b1);

  // Stage 18: sine and cosine
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [11:0] sine_base;
  logic [11:0] cosine_base;
  logic [11:0] sine_next;
  logic [11:0] cosine_next;

  assign quadrant    = phase[11:10];
  assign offset      = phase[9:2];
  assign sine_base   = {1'b0, SINE[11*offset +: 11]};
  assign cosine_base = {1'b0, COSINE[11*offset +: 11]};

  always_comb begin
    case (quadrant)
      2'd0: begin
        sine_next   = sine_base;
        cosine_next = cosine_base;
      end
      2'd1: begin
        sine_next   = cosine_base;
        cosine_next = -sine_base;
      end
      2'd2: begin
        sine_next   = -sine_base;
        cosine_next = -cosine_base;
      end
      default: begin
        sine_next   = -cosine_base;
        cosine_next = sine_base;
      end
    endcase
  end

  logic [11:0] sine_18;
  logic [11:0] cosine_18;

  always_ff @(posedge clk_stall) begin
    sine_18   <= sine_next;
    cosine_18 <= cosine_next;
  end

  // Stage 19: partial products
  // Sine and cosine are split into a signed high half and an unsigned low
  // half of six bits, so each 12 x 12 product spreads over stages 19 and 20.
  logic                   valid_19;
  logic                   start_19;
  logic [3:0]             erase_19;
  logic [11:0]            sine_19;
  logic [11:0]            cosine_19;
  logic [3:0][17:0]       i_cos_high_19;
  logic [3:0][17:0]       i_cos_low_19;
  logic [3:0][17:0]       q_sin_high_19;
  logic [3:0][17:0]       q_sin_low_19;
  logic [3:0][17:0]       q_cos_high_19;
  logic [3:0][17:0]       q_cos_low_19;
  logic [3:0][17:0]       i_sin_high_19;
  logic [3:0][17:0]       i_sin_low_19;

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      valid_19 <= 1'b0;
      start_19 <= 1'b0;
    end else begin
      valid_19 <= delayed_valid;
      start_19 <= delayed_start;
    end
  end

  always_ff @(posedge clk_stall) begin
    erase_19  <= delayed_erase;
    sine_19   <= sine_18;
    cosine_19 <= cosine_18;
    for (int j = 0; j < 4; j++) begin
      i_cos_high_19[j] <= 18'($signed(delayed_i[j]) * $signed(cosine_18[11:6]));
      i_cos_low_19[j]  <= 18'($signed(delayed_i[j]) * $signed({1'b0, cosine_18[5:0]}));
      q_sin_high_19[j] <= 18'($signed(delayed_q[j]) * $signed(sine_18[11:6]));
      q_sin_low_19[j]  <= 18'($signed(delayed_q[j]) * $signed({1'b0, sine_18[5:0]}));
      q_cos_high_19[j] <= 18'($signed(delayed_q[j]) * $signed(cosine_18[11:6]));
      q_cos_low_19[j]  <= 18'($signed(delayed_q[j]) * $signed({1'b0, cosine_18[5:0]}));
      i_sin_high_19[j] <= 18'($signed(delayed_i[j]) * $signed(sine_18[11:6]));
      i_sin_low_19[j]  <= 18'($signed(delayed_i[j]) * $signed({1'b0, sine_18[5:0]}));
    end
  end

  // Stage 20: rotation sums
  logic                   valid_20;
  logic                   start_20;
  logic [3:0]             erase_20;
  logic [11:0]            sine_20;
  logic [11:0]            cosine_20;
  logic [3:0][24:0]       i_sum_20;
  logic [3:0][24:0]       q_sum_20;

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      valid_20 <= 1'b0;
      start_20 <= 1'b0;
    end else begin
      valid_20 <= valid_19;
      start_20 <= start_19;
    end
  end

  always_ff @(posedge clk_stall) begin
    erase_20  <= erase_19;
    sine_20   <= sine_19;
    cosine_20 <= cosine_19;
    for (int j = 0; j < 4; j++) begin
      i_sum_20[j] <= ((25'($signed(i_cos_high_19[j])) + 25'($signed(q_sin_high_19[j]))) <<< 6)
                   + 25'($signed(i_cos_low_19[j]))
                   + 25'($signed(q_sin_low_19[j]));
      q_sum_20[j] <= ((25'($signed(q_cos_high_19[j])) - 25'($signed(i_sin_high_19[j]))) <<< 6)
                   + 25'($signed(q_cos_low_19[j]))
                   - 25'($signed(i_sin_low_19[j]));
    end
  end

  // Stage 21: scale and saturate
  logic [3:0][11:0] i_next;
  logic [3:0][11:0] q_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if ($signed(i_sum_20[j][24:11]) > 14'sd2047)
        i_next[j] = 12'h7ff;
      else if ($signed(i_sum_20[j][24:11]) < -14'sd2048)
        i_next[j] = 12'h800;
      else
        i_next[j] = i_sum_20[j][22:11];
      if ($signed(q_sum_20[j][24:11]) > 14'sd2047)
        q_next[j] = 12'h7ff;
      else if ($signed(q_sum_20[j][24:11]) < -14'sd2048)
        q_next[j] = 12'h800;
      else
        q_next[j] = q_sum_20[j][22:11];
    end
  end

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      u_valid <= 1'b0;
      u_start <= 1'b0;
    end else begin
      u_valid <= valid_20;
      u_start <= start_20;
    end
  end

  always_ff @(posedge clk_stall) begin
    u_erase <= erase_20;
    u_sin   <= sine_20;
    u_cos   <= cosine_20;
    u_i     <= i_next;
    u_q     <= q_next;
  end

endmodule
