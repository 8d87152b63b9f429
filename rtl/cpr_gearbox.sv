// Gearbox. Each row of 12 symbols leaves as three groups of four, one group per
// advance. When the buffers run below their watermark we leave out one cycle,
// never sooner than SPACING advances after the last cycle without one, so the
// corrector loop sees bubbles one at a time, four at most in 27 advances.
module cpr_gearbox #(
  parameter int SPACING = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                row_valid,
  input  logic [11:0][19:0]   row_symbols,
  input  logic [11:0]         row_erase,
  input  logic                row_start,
  output logic                row_ready,
  input  logic                level_ok,
  output logic                advance,
  output logic [3:0][9:0]     grp_i,
  output logic [3:0][9:0]     grp_q,
  output logic [3:0]          grp_erase,
  output logic                grp_start
);

  // Current row
  logic [11:0][19:0] symbols;
  logic [11:0]       erase;
  logic              start;
  logic              full;
  logic [1:0]        phase;
  logic [2:0]        run_length;

  logic              emit;
  logic              last_group;
  logic [3:0][19:0]  group_symbols;
  logic [3:0]        group_erase;

  // Group of this phase
  always_comb begin
    case (phase)
      2'd0: begin
        group_symbols = symbols[3:0];
        group_erase = erase[3:0];
      end
      2'd1: begin
        group_symbols = symbols[7:4];
        group_erase = erase[7:4];
      end
      default: begin
        group_symbols = symbols[11:8];
        group_erase = erase[11:8];
      end
    endcase
  end

  assign emit = full && (level_ok || (run_length != 3'(SPACING)));
  assign last_group = phase == 2'd2;
  assign row_ready = !full || (emit && last_group);

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      phase <= 2'd0;
      run_length <= 3'd0;
      advance <= 1'b0;
      grp_erase <= 4'd0;
      grp_start <= 1'b0;
    end else begin
      advance <= emit;

      if (!emit) begin
        run_length <= 3'd0;
      end else if (run_length != 3'(SPACING)) begin
        run_length <= run_length + 3'd1;
      end

      if (row_ready && row_valid) begin
        full <= 1'b1;
        phase <= 2'd0;
      end else if (emit) begin
        full <= !last_group;
        phase <= phase + 2'd1;
      end

      if (emit) begin
        grp_erase <= group_erase;
        grp_start <= start && (phase == 2'd0);
      end
    end
  end

  // Row register and group data
  always_ff @(posedge clk) begin
    if (row_ready && row_valid) begin
      symbols <= row_symbols;
      erase <= row_erase;
      start <= row_start;
    end
    if (emit) begin
      for (int j = 0; j < 4; j++) begin
        grp_i[j] <= group_symbols[j][9:0];
        grp_q[j] <= group_symbols[j][19:10];
      end
    end
  end

endmodule
