// Deskew. While unaligned it drops entries from each lane until every head is a
// marker, then takes that marker row and is aligned. A marker that waits with 24
// or more entries behind it while another lane has none at its head is stale, so
// we drop it as well and align at the next marker row. While aligned it takes one
// entry from every lane together and sorts the row into data, marker or bad, and a
// bad row or a lane leaving reset ends alignment. After each alignment data rows
// wait until every buffer holds WATERMARK entries, so that later gaps on a lane
// are covered by the entries already queued.
module cpr_deskew #(
  parameter int WATERMARK = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [3:0]          lane_up,
  input  logic [3:0]          head_valid,
  input  logic [3:0][63:0]    head_data,
  input  logic [3:0][6:0]     head_level,
  output logic [3:0]          head_pop,
  output logic                row_valid,
  output logic [11:0][19:0]   row_symbols,
  output logic [11:0]         row_erase,
  output logic                row_start,
  input  logic                row_ready,
  output logic                level_ok,
  output logic                aligned,
  output logic [3:0]          erased_event,
  output logic [3:0]          slip_event,
  output logic                realign_event,
  output logic                marker_event
);

  localparam logic [1:0] ENTRY_DATA = 2'd0;
  localparam logic [1:0] ENTRY_ERASED = 2'd1;
  localparam logic [1:0] ENTRY_MARKER = 2'd2;
  localparam logic [1:0] ENTRY_SLIP = 2'd3;
  localparam int STALE_LEVEL = 24;

  // Head fields
  logic [3:0][1:0] head_type;
  logic [3:0][1:0] head_count;
  logic [3:0]      head_is_data;
  logic [3:0]      head_is_erased;
  logic [3:0]      head_is_marker;
  logic [3:0]      head_is_slip;

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign head_type[k] = head_data[k][61:60];
    assign head_count[k] = head_data[k][63:62];
    assign head_is_data[k] = head_type[k] == ENTRY_DATA;
    assign head_is_erased[k] = head_type[k] == ENTRY_ERASED;
    assign head_is_marker[k] = head_type[k] == ENTRY_MARKER;
    assign head_is_slip[k] = head_type[k] == ENTRY_SLIP;
  end

  // Row classification
  logic all_valid;
  logic counts_equal;
  logic marker_row;
  logic data_row;
  logic bad_row;

  assign all_valid = &head_valid;
  assign counts_equal = (head_count[1] == head_count[0])
                     && (head_count[2] == head_count[0])
                     && (head_count[3] == head_count[0]);
  assign marker_row = all_valid && counts_equal && (|head_is_marker) && !(|head_is_data) && !(|head_is_slip);
  assign data_row = all_valid && counts_equal && !(|head_is_marker) && !(|head_is_slip);
  assign bad_row = all_valid && !marker_row && !data_row;

  // Stale markers
  // The level compare is registered to keep the pointer subtraction off the pop
  // path. A head is valid only two cycles after its read, so the flag always
  // belongs to the current head and can only lag behind a growing queue.
  logic [3:0] marker_head;
  logic [3:0] long_queue;
  logic [3:0] stale_marker;

  assign marker_head = head_valid & head_is_marker;
  assign stale_marker = marker_head & long_queue;

  // Row decisions
  logic filling;
  logic start_pending;
  logic lane_lost;
  logic align_now;
  logic take_row;
  logic take_data;
  logic lose_alignment;

  assign lane_lost = aligned && !(&lane_up);
  assign align_now = !aligned && all_valid && (&head_is_marker);
  assign take_data = aligned && !lane_lost && data_row && !filling && (!row_valid || row_ready);
  assign take_row = aligned && !lane_lost && (take_data || marker_row || bad_row);
  assign lose_alignment = lane_lost || (aligned && bad_row);

  // Unaligned lanes drop everything up to a marker. The last branch runs only
  // while some lane shows no marker at its head, so a long queue there is enough
  // to call a marker stale.
  always_comb begin
    if (aligned) begin
      head_pop = {4{take_row}};
    end else if (align_now) begin
      head_pop = 4'b1111;
    end else begin
      head_pop = (head_valid & ~head_is_marker) | stale_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      filling <= 1'b0;
      start_pending <= 1'b0;
      level_ok <= 1'b0;
      long_queue <= 4'd0;
      row_valid <= 1'b0;
      row_start <= 1'b0;
      erased_event <= 4'd0;
      slip_event <= 4'd0;
      realign_event <= 1'b0;
      marker_event <= 1'b0;
    end else begin
      if (align_now) begin
        aligned <= 1'b1;
      end else if (lose_alignment) begin
        aligned <= 1'b0;
      end

      if (align_now) begin
        filling <= 1'b1;
      end else if (level_ok) begin
        filling <= 1'b0;
      end

      if (align_now || (take_row && marker_row)) begin
        start_pending <= 1'b1;
      end else if (take_data || lose_alignment) begin
        start_pending <= 1'b0;
      end

      level_ok <= (head_level[0] >= 7'(WATERMARK))
               && (head_level[1] >= 7'(WATERMARK))
               && (head_level[2] >= 7'(WATERMARK))
               && (head_level[3] >= 7'(WATERMARK));

      for (int k = 0; k < 4; k++) begin
        long_queue[k] <= head_level[k] >= 7'(STALE_LEVEL);
      end

      if (take_data) begin
        row_valid <= 1'b1;
        row_start <= start_pending;
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end

      erased_event <= (take_row ? 4'b1111 : 4'b0000) & head_is_erased;
      slip_event <= head_pop & head_is_slip;
      realign_event <= lose_alignment;
      marker_event <= align_now || (take_row && marker_row);
    end
  end

  // Row symbols, lane k giving symbols 3k to 3k+2
  always_ff @(posedge clk) begin
    if (take_data) begin
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 3; p++) begin
          row_symbols[3*k+p] <= head_data[k][20*p +: 20];
          row_erase[3*k+p] <= head_is_erased[k];
        end
      end
    end
  end

endmodule
