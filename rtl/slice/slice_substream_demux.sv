// Substream funnels. Each substream keeps its unread bits right-aligned, as
// in a plain bit reader: a parse only lowers the fullness, and a fetch shifts
// the buffer up by whole words and puts the new words in at the bottom. The
// parser reads a separate register that holds the next 50 (luma) or 34
// (chroma) bits, aligned when the words are fetched. After a fetch a funnel
// holds 50 to 81 luma bits or 34 to 65 chroma bits, so that alignment is a
// shift by 0 to 31. The word count of a fetch is decided a clock ahead, so
// word_pop comes from a register and the words wait unchanged in the queue.

module slice_substream_demux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         abort,
  input  logic         line_start,
  input  logic         chroma_line,
  input  logic         consume,
  input  logic [5:0]   luma_used,
  input  logic [5:0]   cb_used,
  input  logic [5:0]   cr_used,

  input  logic [255:0] word_queue,
  input  logic [3:0]   word_count,
  output logic [2:0]   word_pop,
  output logic         fetch_pending,
  output logic         fetch_now,
  output logic         fetch_granted,
  output logic [2:0]   fetch_bound,

  output logic [49:0]  luma_top,
  output logic [14:0]  indices_next,
  output logic [33:0]  cb_top,
  output logic [33:0]  cr_top
);

  localparam int LUMA_WIDTH   = 81;
  localparam int CHROMA_WIDTH = 65;

  logic [LUMA_WIDTH-1:0]   luma_buffer;
  logic [CHROMA_WIDTH-1:0] cb_buffer;
  logic [CHROMA_WIDTH-1:0] cr_buffer;
  logic [6:0]              luma_fullness;
  logic [6:0]              cb_fullness;
  logic [6:0]              cr_fullness;
  logic                    line_chroma;

  logic [1:0]              need_luma;
  logic [1:0]              need_cb;
  logic [1:0]              need_cr;
  logic                    fetch_wait;

  logic [6:0]              luma_left;
  logic [6:0]              cb_left;
  logic [6:0]              cr_left;
  logic [1:0]              ask_luma;
  logic [1:0]              ask_cb;
  logic [1:0]              ask_cr;
  logic [2:0]              ask_total;
  logic                    ask;

  logic [31:0]             word [6];
  logic [31:0]             cb_first;
  logic [31:0]             cb_second;
  logic [31:0]             cr_first;
  logic [31:0]             cr_second;
  logic [2:0]              cr_start;
  logic [6:0]              luma_after;
  logic [6:0]              cb_after;
  logic [6:0]              cr_after;

  logic [LUMA_WIDTH-1:0]   luma_next;
  logic [49:0]             luma_top_next;
  logic [CHROMA_WIDTH-1:0] cb_next;
  logic [CHROMA_WIDTH-1:0] cr_next;
  logic [6:0]              luma_filled;
  logic [6:0]              cb_filled;
  logic [6:0]              cr_filled;
  logic [4:0]              luma_shift;
  logic [4:0]              cb_shift;
  logic [4:0]              cr_shift;

  logic                    buffer_clk;
  logic                    fullness_clk;

  assign fetch_pending = fetch_wait | fetch_now;

  // Fetch rule
  // A substream below its threshold (50 luma, 34 chroma) takes one word, and
  // a second one when it is still below after the first.
  assign luma_left = luma_fullness - {1'b0, luma_used};
  assign cb_left   = cb_fullness - {1'b0, cb_used};
  assign cr_left   = cr_fullness - {1'b0, cr_used};

  always_comb begin
    if (line_start) begin
      ask_luma = 2'd2;
      ask_cb   = chroma_line ? 2'd2 : 2'd0;
      ask_cr   = chroma_line ? 2'd2 : 2'd0;
    end else if (consume) begin
      ask_luma = (luma_left < 7'd18) ? 2'd2 : (luma_left < 7'd50) ? 2'd1 : 2'd0;
      ask_cb   = ~line_chroma ? 2'd0 : (cb_left < 7'd2) ? 2'd2 : (cb_left < 7'd34) ? 2'd1 : 2'd0;
      ask_cr   = ~line_chroma ? 2'd0 : (cr_left < 7'd2) ? 2'd2 : (cr_left < 7'd34) ? 2'd1 : 2'd0;
    end else begin
      ask_luma = need_luma;
      ask_cb   = need_cb;
      ask_cr   = need_cr;
    end
  end

  // Fullness after the fetch, which sets the alignment of the parse window
  always_comb begin
    if (line_start) begin
      luma_after = 7'd64;
      cb_after   = 7'd64;
      cr_after   = 7'd64;
    end else if (consume) begin
      luma_after = luma_left + {ask_luma, 5'd0};
      cb_after   = cb_left + {ask_cb, 5'd0};
      cr_after   = cr_left + {ask_cr, 5'd0};
    end else begin
      luma_after = luma_filled;
      cb_after   = cb_filled;
      cr_after   = cr_filled;
    end
  end

  assign ask_total     = {1'b0, ask_luma} + {1'b0, ask_cb} + {1'b0, ask_cr};

  // Most words the fetch after the next parse can take. A group uses at most
  // 50 luma and 34 chroma bits, so a luma funnel holding 68 bits or more
  // needs at most one word after it, and a chroma funnel holding 36 or more.
  assign fetch_bound = ((luma_fullness >= 7'd68) ? 3'd1 : 3'd2)
                     + (~line_chroma ? 3'd0 : (cb_fullness >= 7'd36) ? 3'd1 : 3'd2)
                     + (~line_chroma ? 3'd0 : (cr_fullness >= 7'd36) ? 3'd1 : 3'd2);
  assign ask           = line_start | consume | fetch_wait;
  assign fetch_granted = ask & ({1'b0, ask_total} <= word_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_luma   <= 2'd0;
      need_cb     <= 2'd0;
      need_cr     <= 2'd0;
      cr_start    <= 3'd0;
      luma_shift  <= 5'd0;
      cb_shift    <= 5'd0;
      cr_shift    <= 5'd0;
      fetch_wait  <= 1'b0;
      fetch_now   <= 1'b0;
      word_pop    <= 3'd0;
      line_chroma <= 1'b0;
    end else if (abort) begin
      fetch_wait <= 1'b0;
      fetch_now  <= 1'b0;
      word_pop   <= 3'd0;
    end else begin
      if (ask) begin
        need_luma  <= ask_luma;
        need_cb    <= ask_cb;
        need_cr    <= ask_cr;
        cr_start   <= {1'b0, ask_luma} + {1'b0, ask_cb};
        luma_shift <= 5'(luma_after - 7'd50);
        cb_shift   <= 5'(cb_after - 7'd34);
        cr_shift   <= 5'(cr_after - 7'd34);
      end
      fetch_wait <= ask & ~fetch_granted;
      fetch_now  <= fetch_granted;
      word_pop   <= fetch_granted ? ask_total : 3'd0;
      if (line_start) begin
        line_chroma <= chroma_line;
      end
    end
  end

  // Words for each substream, in the order luma, Cb, Cr
  for (genvar i = 0; i < 6; i++) begin : g_word
    assign word[i] = word_queue[32*i +: 32];
  end

  always_comb begin
    case (need_luma)
      2'd0:    cb_first = word[0];
      2'd1:    cb_first = word[1];
      default: cb_first = word[2];
    endcase
    case (need_luma)
      2'd0:    cb_second = word[1];
      2'd1:    cb_second = word[2];
      default: cb_second = word[3];
    endcase
    case (cr_start)
      3'd0:    cr_first = word[0];
      3'd1:    cr_first = word[1];
      3'd2:    cr_first = word[2];
      3'd3:    cr_first = word[3];
      default: cr_first = word[4];
    endcase
    case (cr_start)
      3'd0:    cr_second = word[1];
      3'd1:    cr_second = word[2];
      3'd2:    cr_second = word[3];
      3'd3:    cr_second = word[4];
      default: cr_second = word[5];
    endcase
  end

  // Appended buffers
  // Bits above the fullness are stale and are never read.
  always_comb begin
    case (need_luma)
      2'd0:    luma_next = luma_buffer;
      2'd1:    luma_next = {luma_buffer[LUMA_WIDTH-33:0], word[0]};
      default: luma_next = {luma_buffer[LUMA_WIDTH-65:0], word[0], word[1]};
    endcase
    case (need_cb)
      2'd0:    cb_next = cb_buffer;
      2'd1:    cb_next = {cb_buffer[CHROMA_WIDTH-33:0], cb_first};
      default: cb_next = {cb_buffer[CHROMA_WIDTH-65:0], cb_first, cb_second};
    endcase
    case (need_cr)
      2'd0:    cr_next = cr_buffer;
      2'd1:    cr_next = {cr_buffer[CHROMA_WIDTH-33:0], cr_first};
      default: cr_next = {cr_buffer[CHROMA_WIDTH-65:0], cr_first, cr_second};
    endcase
  end

  assign luma_filled = luma_fullness + {need_luma, 5'd0};
  assign cb_filled   = cb_fullness + {need_cb, 5'd0};
  assign cr_filled   = cr_fullness + {need_cr, 5'd0};

  // Funnels
  napoli_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (fetch_now),
    .test_enable (test_scan_en),
    .gated_clk   (buffer_clk)
  );

  napoli_clock_gate u_fullness_gate (
    .clk         (clk),
    .enable      (line_start | consume | fetch_now),
    .test_enable (test_scan_en),
    .gated_clk   (fullness_clk)
  );

  // The color history keeps its own copy of the three index fields, loaded
  // with luma_top, so the funnel does not drive its 32-way reads.
  assign luma_top_next = luma_next[7'(luma_shift) +: 50];
  assign indices_next  = luma_top_next[47:33];

  always_ff @(posedge buffer_clk) begin
    luma_buffer <= luma_next;
    cb_buffer   <= cb_next;
    cr_buffer   <= cr_next;
    luma_top    <= luma_top_next;
    cb_top      <= cb_next[7'(cb_shift) +: 34];
    cr_top      <= cr_next[7'(cr_shift) +: 34];
  end

  always_ff @(posedge fullness_clk) begin
    if (line_start) begin
      luma_fullness <= 7'd0;
      cb_fullness   <= 7'd0;
      cr_fullness   <= 7'd0;
    end else if (consume) begin
      luma_fullness <= luma_left;
      cb_fullness   <= cb_left;
      cr_fullness   <= cr_left;
    end else begin
      luma_fullness <= luma_filled;
      cb_fullness   <= cb_filled;
      cr_fullness   <= cr_filled;
    end
  end

endmodule
