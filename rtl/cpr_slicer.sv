// Decisions, labels and soft values for the symbol output, and the sign of
// the decision error turned back into the corrector's frame. Stage 22 decides
// each dimension and forms the error, stage 23 adds the differential quadrant
// and is the output register, and stages 24 and 25 rotate the error back by
// the group's own sine and cosine and keep only the signs.
module cpr_slicer (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic [1:0]             modulation,

  input  logic                   u_valid,
  input  logic [3:0][11:0]       u_i,
  input  logic [3:0][11:0]       u_q,
  input  logic [3:0]             u_erase,
  input  logic                   u_start,
  input  logic [11:0]            u_cos,
  input  logic [11:0]            u_sin,

  output logic [95:0]            sym_out_data,
  output logic                   sym_out_valid,
  output logic                   sym_out_start,

  output logic                   err_valid,
  output logic [3:0][1:0]        eci,
  output logic [3:0][1:0]        ecq
);

  logic clk_stall;

  cpr_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .clk_out     (clk_stall)
  );

  // Stage 22: decisions and error
  // A dimension is folded to its magnitude side (one's complement), so the
  // level index is a plain shift clipped to the outer level.
  logic [3:0]       level_shift;
  logic [1:0]       level_limit;

  always_comb begin
    case (modulation)
      2'd0: begin
        level_shift = 4'd9;
        level_limit = 2'd0;
      end
      2'd1: begin
        level_shift = 4'd8;
        level_limit = 2'd1;
      end
      default: begin
        level_shift = 4'd7;
        level_limit = 2'd3;
      end
    endcase
  end

  logic [3:0][1:0]  level_i;
  logic [3:0][1:0]  level_q;
  logic [3:0][11:0] error_i_next;
  logic [3:0][11:0] error_q_next;
  logic [3:0][8:0]  soft_i_next;
  logic [3:0][8:0]  soft_q_next;
  logic [3:0][1:0]  quadrant_next;
  logic [3:0][3:0]  point_next;

  function automatic logic [1:0] level_index(logic [11:0] value, logic [3:0] shift, logic [1:0] limit);
    logic [10:0] folded;
    logic [10:0] index;
    folded = value[10:0] ^ {11{value[11]}};
    index  = folded >> shift;
    return (index > 11'(limit)) ? limit : index[1:0];
  endfunction

  function automatic logic [11:0] decision_error(logic [11:0] value, logic [1:0] level, logic [3:0] shift);
    logic [11:0] magnitude;
    magnitude = ((12'(level) << 1) + 12'd1) << (shift - 4'd1);
    return value[11] ? value + magnitude : value - magnitude;
  endfunction

  function automatic logic [8:0] soft_value(logic [9:0] quarter);
    if ($signed(quarter) > 10'sd255)
      return 9'h0ff;
    else if ($signed(quarter) < -10'sd256)
      return 9'h100;
    else
      return quarter[8:0];
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      level_i[j]       = level_index(u_i[j], level_shift, level_limit);
      level_q[j]       = level_index(u_q[j], level_shift, level_limit);
      error_i_next[j]  = u_erase[j] ? 12'd0 : decision_error(u_i[j], level_i[j], level_shift);
      error_q_next[j]  = u_erase[j] ? 12'd0 : decision_error(u_q[j], level_q[j], level_shift);
      soft_i_next[j]   = soft_value(u_i[j][11:2]);
      soft_q_next[j]   = soft_value(u_q[j][11:2]);
      quadrant_next[j] = {u_q[j][11], u_i[j][11] ^ u_q[j][11]};

      // Odd quadrants swap the dimensions when turned into the first one
      if (quadrant_next[j][0]) begin
        if (modulation == 2'd1)
          point_next[j] = {2'b00, level_i[j][0], level_q[j][0]};
        else
          point_next[j] = {level_i[j], level_q[j]};
      end else begin
        if (modulation == 2'd1)
          point_next[j] = {2'b00, level_q[j][0], level_i[j][0]};
        else
          point_next[j] = {level_q[j], level_i[j]};
      end
    end
  end

  logic                   valid_22;
  logic                   start_22;
  logic [3:0]             erase_22;
  logic [11:0]            cos_22;
  logic [11:0]            sin_22;
  logic [3:0][11:0]       error_i_22;
  logic [3:0][11:0]       error_q_22;
  logic [3:0][8:0]        soft_i_22;
  logic [3:0][8:0]        soft_q_22;
  logic [3:0][1:0]        quadrant_22;
  logic [3:0][3:0]        point_22;

  always_ff @(posedge clk_stall) begin
    if (rst) begin
      valid_22 <= 1'b0;
      start_22 <= 1'b0;
    end else begin
      valid_22 <= u_valid;
      start_22 <= u_start;
    end
  end

  always_ff @(posedge clk_stall) begin
    erase_22    <= u_erase;
    cos_22      <= u_cos;
    sin_22      <= u_sin;
    error_i_22  <= error_i_next;
    error_q_22  <= error_q_next;
    soft_i_22   <= soft_i_next;
    soft_q_22   <= soft_q_next;
    quadrant_22 <= quadrant_next;
    point_22    <= point_next;
  end

  // Stage 23: differential quadrant and output register
  // Each symbol is labelled against the last symbol before it in stream
  // order that was not erased, which may lie in an earlier group.
  logic [1:0]       previous_quadrant;
  logic [1:0]       reference;
  logic [95:0]      word_next;

  always_comb begin
    reference = previous_quadrant;
    for (int j = 0; j < 4; j++) begin
      if (erase_22[j]) begin
        word_next[24*j +: 24] = '0;
      end else begin
        word_next[24*j +: 24] = {soft_q_22[j], soft_i_22[j], point_22[j], quadrant_22[j] - reference};
        reference = quadrant_22[j];
      end
    end
  end

  always_ff @(posedge clk_stall) begin
    if (rst)
      previous_quadrant <= 2'd0;
    else if (valid_22)
      previous_quadrant <= reference;
  end

  // The word is cleared through reset and the empty stages behind it, so
  // the output is never unknown before the first group.
  always_ff @(posedge clk_stall) begin
    if (rst || !valid_22)
      sym_out_data <= '0;
    else
      sym_out_data <= word_next;
  end

  // The output flags run on the free clock, so a group held through a
  // bubble is flagged only in the cycle after it arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_out_valid <= 1'b0;
      sym_out_start <= 1'b0;
    end else begin
      sym_out_valid <= advance & valid_22;
      sym_out_start <= advance & start_22;
    end
  end

  logic                   valid_23;
  logic [11:0]            cos_23;
  logic [11:0]            sin_23;
  logic [3:0][11:0]       error_i_23;
  logic [3:0][11:0]       error_q_23;

  always_ff @(posedge clk_stall) begin
    if (rst)
      valid_23 <= 1'b0;
    else
      valid_23 <= valid_22;
  end

  always_ff @(posedge clk_stall) begin
    cos_23     <= cos_22;
    sin_23     <= sin_22;
    error_i_23 <= error_i_22;
    error_q_23 <= error_q_22;
  end

  // Stage 24: back-rotation partial products
  logic                   valid_24;
  logic [3:0][17:0]       i_cos_high_24;
  logic [3:0][17:0]       i_cos_low_24;
  logic [3:0][17:0]       q_sin_high_24;
  logic [3:0][17:0]       q_sin_low_24;
  logic [3:0][17:0]       q_cos_high_24;
  logic [3:0][17:0]       q_cos_low_24;
  logic [3:0][17:0]       i_sin_high_24;
  logic [3:0][17:0]       i_sin_low_24;

  always_ff @(posedge clk_stall) begin
    if (rst)
      valid_24 <= 1'b0;
    else
      valid_24 <= valid_23;
  end

  always_ff @(posedge clk_stall) begin
    for (int j = 0; j < 4; j++) begin
      i_cos_high_24[j] <= 18'($signed(error_i_23[j]) * $signed(cos_23[11:6]));
      i_cos_low_24[j]  <= 18'($signed(error_i_23[j]) * $signed({1'b0, cos_23[5:0]}));
      q_sin_high_24[j] <= 18'($signed(error_q_23[j]) * $signed(sin_23[11:6]));
      q_sin_low_24[j]  <= 18'($signed(error_q_23[j]) * $signed({1'b0, sin_23[5:0]}));
      q_cos_high_24[j] <= 18'($signed(error_q_23[j]) * $signed(cos_23[11:6]));
      q_cos_low_24[j]  <= 18'($signed(error_q_23[j]) * $signed({1'b0, cos_23[5:0]}));
      i_sin_high_24[j] <= 18'($signed(error_i_23[j]) * $signed(sin_23[11:6]));
      i_sin_low_24[j]  <= 18'($signed(error_i_23[j]) * $signed({1'b0, sin_23[5:0]}));
    end
  end

  // Stage 25: signs of the back-rotated error
  logic [3:0][24:0] i_back;
  logic [3:0][24:0] q_back;

  function automatic logic [1:0] sign_of(logic [24:0] value);
    if (value[24])
      return 2'b11;
    else if (value != '0)
      return 2'b01;
    else
      return 2'b00;
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      i_back[j] = ((25'($signed(i_cos_high_24[j])) - 25'($signed(q_sin_high_24[j]))) <<< 6)
                + 25'($signed(i_cos_low_24[j]))
                - 25'($signed(q_sin_low_24[j]));
      q_back[j] = ((25'($signed(q_cos_high_24[j])) + 25'($signed(i_sin_high_24[j]))) <<< 6)
                + 25'($signed(q_cos_low_24[j]))
                + 25'($signed(i_sin_low_24[j]));
    end
  end

  always_ff @(posedge clk_stall) begin
    if (rst)
      err_valid <= 1'b0;
    else
      err_valid <= valid_24;
  end

  always_ff @(posedge clk_stall) begin
    for (int j = 0; j < 4; j++) begin
      eci[j] <= sign_of(i_back[j]);
      ecq[j] <= sign_of(q_back[j]);
    end
  end

endmodule
