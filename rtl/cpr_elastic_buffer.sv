// Two-clock buffer of 64 entries between a lane receiver and the deskew.
// The receiver may write ahead of the committed write pointer and commit several
// entries at once. The pointer shown to the read side follows the committed one by
// one step per lane cycle, so its Gray code never changes more than one bit per
// edge. The read side keeps the head entry in a flop and refills it after each pop.
module cpr_elastic_buffer (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [3:0]  wr_offset,
  input  logic [63:0] wr_data,
  input  logic [3:0]  wr_commit,
  output logic [6:0]  wr_free,
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [6:0]  rd_level
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Write side
  logic [6:0] wr_ptr;
  logic [6:0] wr_shown;
  logic [6:0] wr_gray;
  logic [6:0] rd_gray;
  logic [6:0] rd_gray_sync;
  logic [6:0] rd_ptr_seen;

  cpr_sync #(
    .WIDTH  (7),
    .STAGES (2)
  ) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr <= 7'd0;
      wr_shown <= 7'd0;
      wr_gray <= 7'd0;
      rd_ptr_seen <= 7'd0;
    end else begin
      wr_ptr <= wr_ptr + 7'(wr_commit);
      if (wr_shown != wr_ptr) begin
        wr_shown <= wr_shown + 7'd1;
        wr_gray <= to_gray(wr_shown + 7'd1);
      end
      rd_ptr_seen <= from_gray(rd_gray_sync);
    end
  end

  // Room for the receiver's next decision, after the commit now in flight
  assign wr_free = 7'd64 - (wr_ptr + 7'(wr_commit) - rd_ptr_seen);

  // Memory
  logic        rd_issue;
  logic [6:0]  rd_ptr;
  logic [63:0] ram_data;

  cpr_sram_2clk_64x64 u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_ptr[5:0] + 6'(wr_offset)),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (rd_issue),
    .rd_addr (rd_ptr[5:0]),
    .rd_data (ram_data)
  );

  // Read side
  logic [6:0] wr_gray_sync;
  logic [6:0] wr_ptr_seen;
  logic       rd_inflight;

  cpr_sync #(
    .WIDTH  (7),
    .STAGES (2)
  ) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_issue = (wr_ptr_seen != rd_ptr) && !rd_inflight && (!rd_valid || rd_pop);
  assign rd_level = wr_ptr_seen - rd_ptr;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      wr_ptr_seen <= 7'd0;
      rd_ptr <= 7'd0;
      rd_gray <= 7'd0;
      rd_inflight <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      wr_ptr_seen <= from_gray(wr_gray_sync);
      rd_inflight <= rd_issue;
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 7'd1;
        rd_gray <= to_gray(rd_ptr + 7'd1);
      end
      if (rd_inflight) begin
        rd_valid <= 1'b1;
      end else if (rd_pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // Head entry, captured in the cycle after its read
  always_ff @(posedge rd_clk) begin
    if (rd_inflight) begin
      rd_data <= ram_data;
    end
  end

endmodule
