// Deals the parser's words to the four slice links, one word a clock, through
// a two-entry skid buffer for each slice. A word that has waited 4096 clocks
// on a full slice with no advance is a stream time-out, and so is a frame
// start that the parser has held as long at a full frame queue or after a
// failed first-chunk check. The scheduler asks for the same action (resync)
// when the slices are out of step. On a time-out and on a link reset the words waiting in every skid
// buffer are dropped and a flush (kind 3, one word) takes their place.
// Nothing is dealt while BIST holds traffic.

module chunk_dealer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         deal_valid,
  output logic         deal_ready,
  input  logic [31:0]  deal_data,
  input  logic [1:0]   deal_kind,
  input  logic [1:0]   deal_slice,
  input  logic         deal_last,

  output logic [3:0]   chunk_valid,
  input  logic [3:0]   chunk_ready,
  output logic [127:0] chunk_data,
  output logic [7:0]   chunk_kind,
  output logic [3:0]   chunk_last,

  input  logic         frame_wait,
  input  logic         resync,
  input  logic         advance,
  input  logic         hold,
  input  logic         link_abort,
  output logic         timeout,
  output logic [3:0]   flush_taken,
  output logic         transfer
);

  logic [3:0]  skid_full;
  logic [3:0]  push;
  logic        flush;
  logic        deal_take;
  logic        waiting;
  logic        timeout_hit;
  logic [11:0] wait_count;

  // No word is taken in the clock after a time-out's flush, in which the
  // parser sees the time-out and drops its word. A word pushed in the clock
  // of a flush is lost to the flush, so deal_ready need not wait for
  // link_abort, which would make it a chain from the link FIFO.
  assign flush      = timeout_hit | link_abort;
  assign deal_ready = ~hold & ~timeout & ~skid_full[deal_slice];
  assign deal_take  = deal_valid & deal_ready;

  // Skid buffers
  for (genvar i = 0; i < 4; i++) begin : g_skid
    assign push[i] = deal_take & (deal_slice == i);

    chunk_skid u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (push[i]),
      .push_data   (deal_data),
      .push_kind   (deal_kind),
      .push_last   (deal_last),
      .flush       (flush),
      .full        (skid_full[i]),
      .chunk_valid (chunk_valid[i]),
      .chunk_ready (chunk_ready[i]),
      .chunk_data  (chunk_data[32 * i +: 32]),
      .chunk_kind  (chunk_kind[2 * i +: 2]),
      .chunk_last  (chunk_last[i])
    );
  end

  // Flushes taken and words moved, a clock late
  // The four chunk_ready come from slices up to 2 mm apart, so these leave
  // for the scheduler and the BIST controller from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_taken <= '0;
      transfer    <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        flush_taken[i] <= chunk_valid[i] & chunk_ready[i] & (chunk_kind[2 * i +: 2] == 2'd3);
      end
      transfer <= |(chunk_valid & chunk_ready);
    end
  end

  // Stream time-out
  // The count runs while the dealer's word waits on a full skid buffer or the
  // parser holds a frame start, and restarts with every advance and every
  // word dealt.
  assign waiting     = ((deal_valid & skid_full[deal_slice]) | frame_wait) & ~hold & ~timeout;
  assign timeout_hit = (waiting & ~advance & (wait_count == 12'd4095)) | resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      timeout    <= 1'b0;
    end else begin
      timeout <= timeout_hit;
      if (!waiting || advance || deal_take || timeout_hit) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 12'd1;
      end
    end
  end

endmodule
