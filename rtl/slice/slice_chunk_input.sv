// Chunk link input. Accepted words are registered and written to the rate
// buffer a clock later, and an item's descriptor is pushed with its last word,
// so the reader only sees whole items. chunk_ready is computed a clock ahead
// from the FIFO and queue occupancy. A flush is not written but empties the
// FIFO, the item queue and the reader.

module slice_chunk_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chunk_valid,
  output logic        chunk_ready,
  input  logic [31:0] chunk_data,
  input  logic [1:0]  chunk_kind,
  input  logic        chunk_last,

  output logic        write,
  output logic [8:0]  write_addr,
  output logic [31:0] wdata,
  input  logic [9:0]  read_pointer,

  output logic        push,
  output logic [1:0]  push_kind,
  output logic [7:0]  push_length,
  input  logic [2:0]  item_count,
  input  logic        item_pop,

  output logic        flush
);

  localparam logic [1:0] KIND_FLUSH = 2'd3;

  logic        accept;
  logic        accept_word;
  logic        accept_flush;
  logic        flush_waiting;
  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_step;
  logic [9:0]  write_pointer_next;
  logic [9:0]  used_stay;
  logic [9:0]  used_grow;
  logic [2:0]  items_stay;
  logic [7:0]  item_length;
  logic        stage_last;
  logic        buffer_room;
  logic        queue_room;

  assign accept        = chunk_valid & chunk_ready;
  assign accept_word   = accept & (chunk_kind != KIND_FLUSH);
  assign accept_flush  = accept & (chunk_kind == KIND_FLUSH);
  assign flush_waiting = chunk_valid & ~chunk_ready & (chunk_kind == KIND_FLUSH);

  // Occupancy a clock ahead
  // Both outcomes are counted from registers, and the word on the link only
  // picks one, because the link inputs arrive late in the clock.
  assign write_pointer_step = write_pointer + 10'd1;
  assign write_pointer_next = accept_word ? write_pointer_step : write_pointer;
  assign used_stay          = write_pointer - read_pointer;
  assign used_grow          = write_pointer_step - read_pointer;
  assign items_stay         = item_count + {2'd0, push} - {2'd0, item_pop & (item_count != 3'd0)};
  assign buffer_room        = accept_word ? (used_grow < 10'd512) : (used_stay < 10'd512);
  assign queue_room         = (accept_word & chunk_last) ? (items_stay < 3'd3) : (items_stay < 3'd4);

  // A flush must get through even when the FIFO is full, because it is sent
  // exactly when a full slice has stopped the stream. chunk_ready is therefore
  // raised for a flush that is waiting on the link, which is safe because a
  // valid word stays on the link until it is taken. It is low in the clock
  // after a flush, while the pointers clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_ready <= 1'b0;
    end else if (accept_flush) begin
      chunk_ready <= 1'b0;
    end else if (flush) begin
      chunk_ready <= 1'b1;
    end else begin
      chunk_ready <= flush_waiting | (buffer_room & queue_room);
    end
  end

  // Accepted word stage
  // An item is at most 255 words, the largest chunk count of a link packet,
  // so its length fits in eight bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write         <= 1'b0;
      write_pointer <= 10'd0;
      item_length   <= 8'd0;
      flush         <= 1'b0;
    end else if (flush) begin
      write         <= 1'b0;
      write_pointer <= 10'd0;
      item_length   <= 8'd0;
      flush         <= 1'b0;
    end else begin
      write         <= accept_word;
      write_pointer <= write_pointer_next;
      flush         <= accept_flush;
      if (accept_word) begin
        item_length <= chunk_last ? 8'd0 : item_length + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_word) begin
      write_addr  <= write_pointer[8:0];
      wdata       <= chunk_data;
      push_kind   <= chunk_kind;
      push_length <= item_length + 8'd1;
      stage_last  <= chunk_last;
    end
  end

  assign push = write & stage_last;

endmodule
