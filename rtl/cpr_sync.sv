// Multi-flop synchronizer for level signals and Gray-coded buses
module cpr_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages carry no reset and no logic, so that each one feeds only the next.
  // They flush within STAGES cycles while the source is held in reset.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  if (STAGES == 2) begin : g_two
    assign q = stage2;
  end else begin : g_more
    logic [WIDTH-1:0] stage_more [STAGES-2];

    always_ff @(posedge clk) begin
      stage_more[0] <= stage2;
      for (int i = 1; i < STAGES - 2; i++) begin
        stage_more[i] <= stage_more[i-1];
      end
    end

    assign q = stage_more[STAGES-3];
  end

endmodule
