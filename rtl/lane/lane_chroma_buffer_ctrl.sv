// Chroma line buffer control. Incoming chroma is packed three positions to a
// word and written to a ring of 512 words, chroma line j from word j * Lw.
// For every three output positions the vertical timer reads four words, one
// for each filter tap, in fixed turns, and writes and seam reads use the
// turns left over. A read issued in step s is taken in step s + 2, from the
// wrapper's capture register or, after a stall, from the landing register.

module lane_chroma_buffer_ctrl #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        last_step,
  input  logic        restart,

  input  logic        chroma_format,
  input  logic [10:0] pic_height,
  input  logic [6:0]  line_words,
  input  logic [1:0]  last_slot,
  input  logic [8:0]  last_position,
  input  logic [9:0]  word0_start,
  input  logic [9:0]  seam_open,
  input  logic [9:0]  seam_close,

  input  logic        v_begin,
  input  logic        v_active,
  input  logic        v_prime,
  input  logic        v_last,
  input  logic        v_wrap,
  input  logic [9:0]  v_count,

  input  logic        in_chroma_valid,
  input  logic        in_line_start,
  input  logic        in_frame_start,
  input  logic [19:0] in_chroma,

  output logic        mem_req,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  output logic [59:0] tap_word [4],
  output logic [19:0] seam_sample [4][(CHROMA_TAPS > 2) ? (CHROMA_TAPS - 1) / 2 : 1],
  output logic [19:0] arrival [(CHROMA_TAPS > 2) ? (CHROMA_TAPS - 1) / 2 : 1],
  output logic        arrival_match
);

  localparam int CENTRE     = (CHROMA_TAPS - 1) / 2;
  localparam int SEAMS      = (CENTRE > 0) ? CENTRE : 1;
  localparam int SEAM_READS = 4 * CENTRE;

  // Incoming words
  logic        take;
  logic        word_done;
  logic [8:0]  position;
  logic [1:0]  slot;
  logic [8:0]  line_base;
  logic [8:0]  word_addr;
  logic [9:0]  last_line;
  logic [8:0]  this_position;
  logic [1:0]  this_slot;
  logic [8:0]  this_base;
  logic [8:0]  this_addr;

  logic        collect_sel;
  logic [59:0] collect [2];
  logic [1:0]  pending;
  logic [8:0]  pending_addr [2];
  logic        write_sel;
  logic        write_pending;
  logic        write_bypass;
  logic [59:0] bypass_word;
  logic        to_tail;
  logic        tail_pending;
  logic [19:0] tail;
  logic [8:0]  tail_addr;

  assign take          = step & in_chroma_valid;
  assign this_position = in_line_start ? 9'd0 : position;
  assign this_slot     = in_line_start ? 2'd0 : slot;
  assign this_base     = in_frame_start ? 9'd0 : line_base + 9'(line_words);
  assign this_addr     = in_line_start ? this_base : word_addr;
  assign word_done     = (this_slot == 2'd2) | (this_position == last_position);

  // A line's last word can hold a single position (Wc = 3n + 1). It goes to
  // the tail register, not to the next collect buffer, so that in 4:2:2 the
  // next line's first word does not reuse a buffer whose write may still be
  // held off by a full turn of planned reads.
  assign to_tail = take & (this_slot == 2'd0) & (this_position == last_position);

  always_comb begin
    bypass_word = collect[collect_sel];
    bypass_word[20 * this_slot +: 20] = in_chroma;
  end

  always_ff @(posedge clk) begin
    if (take && !to_tail) begin
      collect[collect_sel][20 * this_slot +: 20] <= in_chroma;
    end
    if (to_tail) begin
      tail      <= in_chroma;
      tail_addr <= this_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= '0;
      slot      <= '0;
      line_base <= '0;
      word_addr <= '0;
      last_line <= '0;
    end else if (take) begin
      position <= this_position + 9'd1;
      if (in_line_start) begin
        line_base <= this_base;
        last_line <= in_frame_start ? 10'd0 : last_line + 10'd1;
      end
      if (word_done) begin
        slot      <= '0;
        word_addr <= this_addr + 9'd1;
      end else begin
        slot      <= this_slot + 2'd1;
        word_addr <= this_addr;
      end
    end
  end

  // Seam positions as they arrive
  for (genvar d = 0; d < SEAMS; d++) begin : g_arrival
    always_ff @(posedge clk) begin
      if (take && this_position == last_position - 9'(d)) begin
        arrival[d] <= in_chroma;
      end
    end
  end

  // Reads planned one step ahead
  logic        main_valid;
  logic [1:0]  main_tap;
  logic [8:0]  main_addr;
  logic [2:0]  turn;
  logic [6:0]  turn_word;
  logic        regular_next;
  logic        word0_next;
  logic [9:0]  word0_offset;

  logic [8:0]  line_base_now [4];
  logic [8:0]  line_base_next [4];
  logic [9:0]  tap3_line_now;
  logic [9:0]  tap3_line_next;
  logic signed [11:0] raw_next;
  logic        odd_next;
  logic [3:0]  advance;
  logic        raw_advance;
  logic signed [11:0] chroma_last_but_one;
  logic [9:0]  chroma_lines_last;

  // turn and turn_word are (v_count + 5) mod 6 and div 6, so the next
  // step's count q' satisfies q' = 6 * turn_word - 4 + turn.
  assign regular_next = v_active & ~v_prime & ~v_wrap & (turn < 3'd4) & (turn_word != 7'd0)
                      & (turn_word < line_words);
  assign word0_offset = v_count - word0_start;
  assign word0_next   = v_active & ~v_last & (word0_offset < 10'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn       <= '0;
      turn_word  <= '0;
      main_valid <= 1'b0;
      main_tap   <= '0;
      main_addr  <= '0;
    end else begin
      if (v_wrap) begin
        turn      <= 3'd5;
        turn_word <= '0;
      end else if (turn == 3'd5) begin
        turn      <= '0;
        turn_word <= turn_word + 7'd1;
      end else begin
        turn <= turn + 3'd1;
      end
      main_valid <= regular_next | word0_next;
      if (regular_next) begin
        main_tap  <= turn[1:0];
        main_addr <= line_base_now[turn[1:0]] + 9'(turn_word);
      end else begin
        main_tap  <= word0_offset[1:0];
        main_addr <= line_base_next[word0_offset[1:0]];
      end
    end
  end

  // Line bases of the four taps
  // Tap t of output line y reads chroma line clamp((y >> 1) - 2 + (y & 1) + t)
  // in 4:2:0 and line y in 4:2:2. The bases of the next line are advanced at
  // each wrap of the vertical timer, and line 0 is set up when it starts.
  assign chroma_lines_last   = pic_height[10:1] - 10'd1;
  assign chroma_last_but_one = $signed({2'b00, pic_height[10:1]}) - 12'sd2;

  assign raw_advance = ~chroma_format | ~odd_next;

  always_comb begin
    logic signed [11:0] raw;
    for (int t = 0; t < 4; t++) begin
      raw        = raw_next + 12'(t);
      advance[t] = ~chroma_format | (~odd_next & (raw >= 12'sd0) & (raw <= chroma_last_but_one));
    end
  end

  always_ff @(posedge clk) begin
    if (v_begin) begin
      for (int t = 0; t < 3; t++) begin
        line_base_next[t] <= '0;
      end
      line_base_next[3] <= (chroma_format && chroma_lines_last != 10'd0) ? 9'(line_words) : 9'd0;
      tap3_line_next    <= (chroma_format && chroma_lines_last != 10'd0) ? 10'd1 : 10'd0;
      raw_next          <= -12'sd2;
      odd_next          <= 1'b0;
    end else if (v_wrap) begin
      for (int t = 0; t < 4; t++) begin
        line_base_now[t]  <= line_base_next[t];
        line_base_next[t] <= line_base_next[t] + (advance[t] ? 9'(line_words) : 9'd0);
      end
      tap3_line_now  <= tap3_line_next;
      tap3_line_next <= tap3_line_next + 10'(advance[3]);
      raw_next       <= raw_next + 12'(raw_advance);
      odd_next       <= ~odd_next;
    end
  end

  // The newest tap of a seam position comes from the arrival registers while
  // its chroma line is still the last one to have arrived.
  assign arrival_match = (tap3_line_now == last_line);

  // Seam reads for the next line
  logic [3:0]  seam_item;
  logic [3:0]  seam_item_next;
  logic [8:0]  seam_addr;
  logic        seam_ready;
  logic        seam_now;
  logic [1:0]  item_tap;
  logic        item_seam;
  logic [1:0]  slot_of [2];
  logic [6:0]  word_of [2];

  assign slot_of[0] = last_slot;
  assign slot_of[1] = (last_slot == 2'd0) ? 2'd2 : last_slot - 2'd1;
  assign word_of[0] = line_words - 7'd1;
  assign word_of[1] = (last_slot == 2'd0) ? line_words - 7'd2 : line_words - 7'd1;

  assign seam_ready = v_active & ~v_last & (v_count >= seam_open) & (v_count <= seam_close)
                    & (seam_item < 4'(SEAM_READS));

  always_comb begin
    seam_item_next = seam_now ? seam_item + 4'd1 : seam_item;
    if (v_wrap || v_begin) begin
      seam_item_next = '0;
    end
    if (CENTRE > 1) begin
      item_tap  = seam_item_next[2:1];
      item_seam = seam_item_next[0];
    end else begin
      item_tap  = seam_item_next[1:0];
      item_seam = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_item <= '0;
    end else begin
      seam_item <= seam_item_next;
    end
  end

  always_ff @(posedge clk) begin
    seam_addr <= line_base_next[item_tap] + 9'(word_of[item_seam]);
  end

  // Port turns: planned reads first, then the oldest finished word, then a
  // seam read, then the tail.
  logic        write_now;
  logic        word_now;
  logic        tail_now;
  logic [1:0]  seam_tap;
  logic        seam_index;

  assign write_pending = pending[write_sel];
  assign write_bypass  = take & word_done & ~to_tail & (collect_sel == write_sel) & ~pending[write_sel];
  assign word_now      = ~main_valid & (write_pending | write_bypass);
  assign seam_now      = step & ~main_valid & ~write_pending & ~write_bypass & seam_ready;
  assign tail_now      = ~main_valid & ~word_now & ~seam_ready & tail_pending;
  assign write_now     = word_now | tail_now;
  assign seam_tap      = (CENTRE > 1) ? seam_item[2:1] : seam_item[1:0];
  assign seam_index    = (CENTRE > 1) ? seam_item[0] : 1'b0;

  always_comb begin
    mem_addr  = seam_addr;
    mem_wdata = {44'b0, tail};
    if (main_valid) begin
      mem_addr = main_addr;
    end else if (write_pending) begin
      mem_addr  = pending_addr[write_sel];
      mem_wdata = {4'b0, collect[write_sel]};
    end else if (write_bypass) begin
      mem_addr  = this_addr;
      mem_wdata = {4'b0, bypass_word};
    end else if (tail_now) begin
      mem_addr = tail_addr;
    end
  end

  assign mem_req   = (step & (main_valid | write_now)) | seam_now;
  assign mem_write = write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_sel  <= 1'b0;
      write_sel    <= 1'b0;
      pending      <= '0;
      tail_pending <= 1'b0;
    end else if (restart) begin
      collect_sel  <= 1'b0;
      write_sel    <= 1'b0;
      pending      <= '0;
      tail_pending <= 1'b0;
    end else begin
      if (word_now) begin
        write_sel <= ~write_sel;
        if (write_pending) begin
          pending[write_sel] <= 1'b0;
        end
      end
      if (take && word_done && !to_tail) begin
        collect_sel <= ~collect_sel;
        if (!(word_now && !write_pending)) begin
          pending[collect_sel] <= 1'b1;
        end
      end
      if (to_tail) begin
        tail_pending <= 1'b1;
      end else if (tail_now) begin
        tail_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && word_done && !to_tail) begin
      pending_addr[collect_sel] <= this_addr;
    end
  end

  // Schedule checks
  // A collect buffer must be written before its next word starts, the tail
  // before the next tail, and every seam read must go out before the line
  // ends. These hold for every slice width and stall pattern.
  always_ff @(posedge clk) begin
    assert (!(take && !to_tail && this_slot == 2'd0 && pending[collect_sel]
              && !(word_now && write_sel == collect_sel)));
    assert (!(to_tail && tail_pending && !tail_now));
    assert (!(v_wrap && !v_last && seam_item != 4'(SEAM_READS)));
  end

  // Read capture
  logic        tag_valid [2];
  logic        tag_seam [2];
  logic [1:0]  tag_tap [2];
  logic        tag_index [2];
  logic [59:0] landing;
  logic [59:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= main_valid | seam_now;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_seam[0]  <= ~main_valid;
    tag_tap[0]   <= main_valid ? main_tap : seam_tap;
    tag_index[0] <= seam_index;
    tag_seam[1]  <= tag_seam[0];
    tag_tap[1]   <= tag_tap[0];
    tag_index[1] <= tag_index[0];
  end

  // The wrapper keeps read data only until the next read returns, so the
  // clock after the last step before a stall copies it here.
  always_ff @(posedge core_clk) begin
    if (last_step && !step) begin
      landing <= mem_rdata[59:0];
    end
  end

  assign read_word = last_step ? mem_rdata[59:0] : landing;

  always_ff @(posedge clk) begin
    if (tag_valid[1] && !tag_seam[1]) begin
      tap_word[tag_tap[1]] <= read_word;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_seam_tap
    for (genvar d = 0; d < SEAMS; d++) begin : g_seam_index
      always_ff @(posedge clk) begin
        if (tag_valid[1] && tag_seam[1] && tag_tap[1] == 2'(t) && tag_index[1] == 1'(d)) begin
          seam_sample[t][d] <= read_word[20 * slot_of[d] +: 20];
        end
      end
    end
  end

endmodule
