// Lane receiver. Each block is checked and classified, data blocks are descrambled,
// and every row becomes one buffer entry that carries its row count. While blocks
// are missing we write erased entries ahead of the write pointer, and the next good
// block commits as many as its count shows were lost, or a slip entry when the gap
// can't be explained. After lost rows the history is unknown, so the next data block
// is written as erased too.
module cpr_lane_rx #(
  parameter logic [7:0] LANE = 8'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [65:0] rx_data,
  input  logic        rx_valid,
  input  logic [6:0]  wr_free,
  output logic        wr_en,
  output logic [3:0]  wr_offset,
  output logic [63:0] wr_data,
  output logic [3:0]  wr_commit
);

  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_MARKER = 8'h4B;
  localparam logic [1:0] ENTRY_DATA = 2'd0;
  localparam logic [1:0] ENTRY_ERASED = 2'd1;
  localparam logic [1:0] ENTRY_MARKER = 2'd2;
  localparam logic [1:0] ENTRY_SLIP = 2'd3;
  localparam logic [3:0] MAX_ERASED = 4'd8;
  localparam logic [63:0] SLIP_ENTRY = {2'd0, ENTRY_SLIP, 60'd0};

  // History holds scrambled payload bits [63:6] of the last data block, the
  // only ones that the next block's bits reach back to (x^58 + x^39 + 1).
  // Bits 63:60 are the row count, which is taken a stage earlier.
  function automatic logic [59:0] descramble(input logic [59:0] payload, input logic [57:0] history);
    logic [117:0] stream;
    stream = {payload, history};
    return stream[117:58] ^ stream[78:19] ^ stream[59:0];
  endfunction

  // Input register
  logic [65:0] in_data;
  logic        in_valid;

  always_ff @(posedge clk) begin
    in_data <= rx_data;
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  // Header and type check
  logic in_is_data;
  logic in_is_control;
  logic in_is_idle;
  logic in_is_marker;
  logic in_is_missing;

  assign in_is_data = in_valid && (in_data[1:0] == 2'b01);
  assign in_is_control = in_valid && (in_data[1:0] == 2'b10);
  assign in_is_idle = in_is_control && (in_data[9:2] == TYPE_IDLE);
  assign in_is_marker = in_is_control && (in_data[9:2] == TYPE_MARKER) && (in_data[17:10] == LANE);
  assign in_is_missing = !(in_is_data || in_is_idle || in_is_marker);

  // Payload bits 63:60 of a data block depend only on their own block
  logic [3:0] in_data_count;

  assign in_data_count = in_data[65:62] ^ in_data[26:23] ^ in_data[7:4];

  // Decoded block
  logic        blk_row;
  logic        blk_data;
  logic        blk_missing;
  logic [3:0]  blk_count;
  logic [63:0] blk_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_row <= 1'b0;
      blk_data <= 1'b0;
      blk_missing <= 1'b0;
    end else begin
      blk_row <= in_is_data || in_is_marker;
      blk_data <= in_is_data;
      blk_missing <= in_is_missing;
    end
    blk_count <= in_is_data ? in_data_count : in_data[65:62];
    blk_payload <= in_data[65:2];
  end

  // Row tracking state
  logic        count_known;
  logic [3:0]  last_count;
  logic [3:0]  missing_count;
  logic [3:0]  ahead_count;
  logic        history_known;
  logic [57:0] history;
  logic        slip_owed;
  logic        held_valid;
  logic [63:0] held_entry;

  logic        next_count_known;
  logic [3:0]  next_last_count;
  logic [3:0]  next_missing_count;
  logic [3:0]  next_ahead_count;
  logic        next_history_known;
  logic [57:0] next_history;
  logic        next_slip_owed;
  logic        next_held_valid;
  logic [63:0] next_held_entry;

  // Write slot of this cycle
  logic        slot_en;
  logic [3:0]  slot_offset;
  logic [63:0] slot_entry;
  logic [3:0]  slot_commit;

  // Decision terms
  logic [6:0]  room;
  logic        slot_busy;
  logic        slot_queued;
  logic [3:0]  rows_lost;
  logic        rows_jumped;
  logic        slip_before;
  logic [59:0] plain;
  logic [63:0] row_entry;
  logic [3:0]  row_offset;

  always_comb begin
    next_count_known = count_known;
    next_last_count = last_count;
    next_missing_count = missing_count;
    next_ahead_count = ahead_count;
    next_history_known = history_known;
    next_history = history;
    next_slip_owed = slip_owed;
    next_held_valid = held_valid;
    next_held_entry = held_entry;

    slot_en = 1'b0;
    slot_offset = 4'd0;
    slot_entry = SLIP_ENTRY;
    slot_commit = 4'd0;

    room = wr_free;
    slot_busy = 1'b0;
    slot_queued = 1'b0;

    // Entries owed from earlier cycles go first, in stream order
    if (held_valid) begin
      slot_busy = 1'b1;
      if (room != 7'd0) begin
        slot_en = 1'b1;
        slot_entry = held_entry;
        slot_commit = 4'd1;
        next_held_valid = 1'b0;
        slot_queued = !slip_owed;
        room = room - 7'd1;
      end
    end else if (slip_owed) begin
      slot_busy = 1'b1;
      if (room != 7'd0) begin
        slot_en = 1'b1;
        slot_commit = 4'd1;
        next_slip_owed = 1'b0;
        slot_queued = 1'b1;
        room = room - 7'd1;
      end
    end

    // Rows lost before this block
    rows_lost = blk_count - last_count - 4'd1;
    rows_jumped = count_known && (rows_lost != 4'd0);
    slip_before = rows_jumped && (rows_lost > ahead_count);

    plain = descramble(blk_payload[59:0], history);

    if (!blk_data) begin
      row_entry = {blk_count[1:0], ENTRY_MARKER, 60'd0};
    end else if (history_known && !rows_jumped) begin
      row_entry = {blk_count[1:0], ENTRY_DATA, plain};
    end else begin
      row_entry = {blk_count[1:0], ENTRY_ERASED, 60'd0};
    end

    row_offset = (rows_jumped && !slip_before) ? rows_lost : 4'd0;

    // Missing block
    if (blk_missing) begin
      if (missing_count != 4'd9) begin
        next_missing_count = missing_count + 4'd1;
      end

      // With no count to compare, a missing block may have been a data row
      if (!count_known) begin
        next_history_known = 1'b0;
      end

      if (count_known && (missing_count == MAX_ERASED)) begin
        // Ninth missing block: the gap is too long for erased rows
        next_count_known = 1'b0;
        next_history_known = 1'b0;
        next_ahead_count = 4'd0;
        if (!slot_busy && (room != 7'd0)) begin
          slot_en = 1'b1;
          slot_commit = 4'd1;
        end else begin
          next_slip_owed = 1'b1;
        end
      end else if (count_known && !slot_busy && (7'(ahead_count) < room)) begin
        // Speculative erased row, visible only once committed
        slot_en = 1'b1;
        slot_offset = ahead_count;
        slot_entry = {2'(last_count + ahead_count + 4'd1), ENTRY_ERASED, 60'd0};
        next_ahead_count = ahead_count + 4'd1;
      end
    end

    // Good row block
    if (blk_row) begin
      next_missing_count = 4'd0;
      next_ahead_count = 4'd0;
      next_last_count = blk_count;
      next_count_known = 1'b1;

      if (blk_data) begin
        next_history = blk_payload[63:6];
        next_history_known = 1'b1;
      end else if (rows_jumped) begin
        next_history_known = 1'b0;
      end

      if (slip_before) begin
        if (!slot_busy && (room != 7'd0)) begin
          slot_en = 1'b1;
          slot_commit = 4'd1;
          next_held_valid = 1'b1;
          next_held_entry = row_entry;
        end else begin
          next_slip_owed = 1'b1;
          next_count_known = 1'b0;
          next_history_known = 1'b0;
        end
      end else if (!slot_busy && (7'(row_offset) < room)) begin
        slot_en = 1'b1;
        slot_offset = row_offset;
        slot_entry = row_entry;
        slot_commit = row_offset + 4'd1;
      end else if (slot_queued) begin
        next_held_valid = 1'b1;
        next_held_entry = row_entry;
      end else begin
        // No room: the block is lost and a slip entry follows. Without a count the next row cannot show
        // a row lost before it, so the history is dropped too.
        next_slip_owed = 1'b1;
        next_count_known = 1'b0;
        next_history_known = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_known <= 1'b0;
      last_count <= 4'd0;
      missing_count <= 4'd0;
      ahead_count <= 4'd0;
      history_known <= 1'b0;
      slip_owed <= 1'b0;
      held_valid <= 1'b0;
      wr_en <= 1'b0;
      wr_offset <= 4'd0;
      wr_commit <= 4'd0;
    end else begin
      count_known <= next_count_known;
      last_count <= next_last_count;
      missing_count <= next_missing_count;
      ahead_count <= next_ahead_count;
      history_known <= next_history_known;
      slip_owed <= next_slip_owed;
      held_valid <= next_held_valid;
      wr_en <= slot_en;
      wr_offset <= slot_offset;
      wr_commit <= slot_commit;
    end
    history <= next_history;
    held_entry <= next_held_entry;
    wr_data <= slot_entry;
  end

endmodule
