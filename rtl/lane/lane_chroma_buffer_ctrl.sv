// Chroma line buffer control. Incoming chroma is packed three positions to a
// word and written to a ring of 512 words, chroma line j from word j * Lw.
// For every three output positions the vertical timer reads four words, one
// for each filter tap, in fixed turns, and writes and seam reads use the
// turns left over. A read issued in step s is taken in step s + 2, from the
// wrapper's capture register or, after a stall, from the landing register.
// Wide registers that load now and then have their own clock gates.

module lane_chroma_buffer_ctrl #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        step,
  input  logic        last_step,
  input  logic        restart,

  input  logic        chroma_format,
  input  logic [10:0] pic_height,
  input  logic [6:0]  line_words,
  input  logic [1:0]  last_slot,
  input  logic [8:0]  last_position,

  input  logic        v_begin,
  input  logic        v_active,
  input  logic        v_prime,
  input  logic        v_last,
  input  logic        v_wrap,
  input  logic [9:0]  v_count,
  input  logic [9:0]  v_left,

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
  logic [59:0] write_word;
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

  // Collect buffers and tail
  for (genvar b = 0; b < 2; b++) begin : g_collect
    for (genvar s = 0; s < 3; s++) begin : g_slot
      logic        slot_clk;
      logic [19:0] sample;

      napoli_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (take & ~to_tail & (collect_sel == 1'(b)) & (this_slot == 2'(s))),
        .test_enable (test_scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        sample <= in_chroma;
      end

      assign collect[b][20 * s +: 20] = sample;
    end
  end

  logic tail_clk;

  napoli_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (to_tail),
    .test_enable (test_scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail      <= in_chroma;
    tail_addr <= this_addr;
  end

  // Position and line counters
  logic take_clk;
  logic line_clk;

  napoli_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_scan_en),
    .gated_clk   (take_clk)
  );

  napoli_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (take & in_line_start),
    .test_enable (test_scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= '0;
      slot      <= '0;
      word_addr <= '0;
    end else begin
      position  <= this_position + 9'd1;
      slot      <= word_done ? 2'd0 : this_slot + 2'd1;
      word_addr <= word_done ? this_addr + 9'd1 : this_addr;
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_base <= '0;
      last_line <= '0;
    end else begin
      line_base <= this_base;
      last_line <= in_frame_start ? 10'd0 : last_line + 10'd1;
    end
  end

  // Seam positions as they arrive
  if (CENTRE > 0) begin : g_arrivals
    for (genvar d = 0; d < CENTRE; d++) begin : g_arrival
      logic        arrival_clk;
      logic [19:0] sample;

      napoli_clock_gate u_arrival_gate (
        .clk         (clk),
        .enable      (take & (this_position == last_position - 9'(d))),
        .test_enable (test_scan_en),
        .gated_clk   (arrival_clk)
      );

      always_ff @(posedge arrival_clk) begin
        sample <= in_chroma;
      end

      assign arrival[d] = sample;
    end
  end else begin : g_no_arrival
    assign arrival[0] = '0;
  end

  // Reads planned one step ahead
  // A line's last word holding a single position is read one step earlier
  // than the others and goes into slot 0 of its tap register alone, where the
  // word before no longer needs it. Word 0 of the next line is then read with
  // 3 to 0 steps left in the line in either parity of P, so that its first
  // position is in the tap registers a step before the filter starts on it.
  logic        main_valid;
  logic [1:0]  main_tap;
  logic [8:0]  main_addr;
  logic        main_single;
  logic [2:0]  turn;
  logic [6:0]  turn_word;
  logic        planned;
  logic        single_word;
  logic [6:0]  last_word;
  logic        regular_next;
  logic        single_next;
  logic        word0_next;
  logic [1:0]  plan_tap;
  logic [6:0]  plan_word;
  logic [8:0]  plan_base;

  logic [8:0]  line_base_now [4];
  logic [8:0]  line_base_next [4];
  logic [8:0]  base3_advanced;
  logic [9:0]  tap3_line_now;
  logic [9:0]  tap3_line_next;
  logic        odd_next;
  logic        advance3;
  logic [9:0]  chroma_lines_last;

  // turn and turn_word are (v_count + 5) mod 6 and div 6, so the next
  // step's count q' satisfies q' = 6 * turn_word - 4 + turn.
  assign planned      = v_active & ~v_prime & ~v_wrap;
  assign single_word  = (last_slot == 2'd0);
  assign last_word    = line_words - 7'd1;
  assign regular_next = planned & (turn < 3'd4) & (turn_word != 7'd0) & (turn_word < line_words)
                      & ~(single_word & (turn_word == last_word));
  assign single_next  = planned & single_word & (((turn == 3'd5) & (turn_word == last_word - 7'd1))
                      | ((turn < 3'd3) & (turn_word == last_word)));
  assign word0_next   = v_active & ~v_last & (v_left >= 10'd1) & (v_left <= 10'd4);

  always_comb begin
    plan_tap  = 2'd0 - v_left[1:0];
    plan_word = '0;
    plan_base = line_base_next[plan_tap];
    if (regular_next) begin
      plan_tap  = turn[1:0];
      plan_word = turn_word;
      plan_base = line_base_now[plan_tap];
    end
    if (single_next) begin
      plan_tap  = (turn == 3'd5) ? 2'd0 : turn[1:0] + 2'd1;
      plan_word = last_word;
      plan_base = line_base_now[plan_tap];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn        <= '0;
      turn_word   <= '0;
      main_valid  <= 1'b0;
      main_tap    <= '0;
      main_addr   <= '0;
      main_single <= 1'b0;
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
      main_valid  <= regular_next | single_next | word0_next;
      main_tap    <= plan_tap;
      main_addr   <= plan_base + 9'(plan_word);
      main_single <= single_next;
    end
  end

  // Line bases of the four taps
  // Tap t of output line y reads chroma line clamp((y >> 1) - 2 + (y & 1) + t)
  // in 4:2:0 and line y in 4:2:2. The bases of the next line are advanced at
  // each wrap of the vertical timer, and line 0 is set up when it starts.
  // In 4:2:0 the taps move on by one line every second output line: taps 0
  // to 2 take the bases of taps 1 to 3, and tap 3 moves on unless it sits on
  // the last line. The clamp at line 0 needs no care, because a tap below
  // line 0 has the same base as the tap after it.
  logic base_clk;

  assign chroma_lines_last = pic_height[10:1] - 10'd1;
  assign advance3          = ~chroma_format | (~odd_next & (tap3_line_next < chroma_lines_last));
  assign base3_advanced    = line_base_next[3] + (advance3 ? 9'(line_words) : 9'd0);

  napoli_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (v_begin | v_wrap),
    .test_enable (test_scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (v_begin) begin
      for (int t = 0; t < 3; t++) begin
        line_base_next[t] <= '0;
      end
      line_base_next[3] <= (chroma_format && chroma_lines_last != 10'd0) ? 9'(line_words) : 9'd0;
      tap3_line_next    <= (chroma_format && chroma_lines_last != 10'd0) ? 10'd1 : 10'd0;
      odd_next          <= 1'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        line_base_now[t] <= line_base_next[t];
      end
      for (int t = 0; t < 3; t++) begin
        if (!chroma_format) begin
          line_base_next[t] <= base3_advanced;
        end else if (!odd_next) begin
          line_base_next[t] <= line_base_next[t + 1];
        end
      end
      line_base_next[3] <= base3_advanced;
      tap3_line_now     <= tap3_line_next;
      tap3_line_next    <= tap3_line_next + 10'(advance3);
      odd_next          <= ~odd_next;
    end
  end

  // The newest tap of a seam position comes from the arrival registers while
  // its chroma line is still the last one to have arrived.
  assign arrival_match = (tap3_line_now == last_line);

  // Seam reads for the next line, with 80 to 4 steps left in the line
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

  assign seam_ready = v_active & ~v_last & (v_left >= 10'd4) & (v_left <= 10'd80)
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

  // A word written in the step in which it is finished is the buffer that
  // write_sel points to, with its last position still in the input register.
  // The slot is chosen by a compare for each constant slice, because Yosys
  // reads a variable part-select on the left as a bitwise mux that drops the
  // other slots.
  always_comb begin
    write_word = collect[write_sel];
    for (int slot_index = 0; slot_index < 3; slot_index++) begin
      if (write_bypass && this_slot == 2'(slot_index)) begin
        write_word[20 * slot_index +: 20] = in_chroma;
      end
    end
  end

  assign mem_wdata = tail_now ? {44'b0, tail} : {4'b0, write_word};

  always_comb begin
    mem_addr = (CENTRE > 0) ? seam_addr : main_addr;
    if (main_valid) begin
      mem_addr = main_addr;
    end else if (write_pending) begin
      mem_addr = pending_addr[write_sel];
    end else if (write_bypass) begin
      mem_addr = this_addr;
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

  for (genvar b = 0; b < 2; b++) begin : g_pending
    logic       pending_clk;
    logic [8:0] address;

    napoli_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (take & word_done & ~to_tail & (collect_sel == 1'(b))),
      .test_enable (test_scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      address <= this_addr;
    end

    assign pending_addr[b] = address;
  end

  // Schedule checks
  // A collect buffer must be written before its next word starts, the tail
  // before the next tail, and every seam read must go out before the line
  // ends. These hold for every slice width and stall pattern. They start at
  // the first reset, because gate-level runs begin with random register
  // values.
`ifndef SYNTHESIS
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(take && !to_tail && this_slot == 2'd0 && pending[collect_sel]
                && !(word_now && write_sel == collect_sel)));
      assert (!(to_tail && tail_pending && !tail_now));
      assert (!(v_wrap && !v_last && seam_item != 4'(SEAM_READS)));
    end
  end
`endif

  // Read capture
  logic        tag_valid [2];
  logic        tag_seam [2];
  logic [1:0]  tag_tap [2];
  logic        tag_index [2];
  logic        tag_single [2];
  logic [59:0] landing;
  logic [59:0] read_word;
  logic        landing_clk;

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
    tag_seam[0]   <= ~main_valid;
    tag_tap[0]    <= main_valid ? main_tap : seam_tap;
    tag_index[0]  <= seam_index;
    tag_single[0] <= main_single;
    tag_seam[1]   <= tag_seam[0];
    tag_tap[1]    <= tag_tap[0];
    tag_index[1]  <= tag_index[0];
    tag_single[1] <= tag_single[0];
  end

  // The wrapper keeps read data only until the next read returns, so the
  // clock after the last step before a stall copies it here.
  napoli_clock_gate u_landing_gate (
    .clk         (core_clk),
    .enable      (last_step & ~step),
    .test_enable (test_scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing <= mem_rdata[59:0];
  end

  assign read_word = last_step ? mem_rdata[59:0] : landing;

  // Tap registers, slot 0 apart from slots 1 and 2
  for (genvar t = 0; t < 4; t++) begin : g_tap
    logic        take_tap;
    logic        first_clk;
    logic        rest_clk;
    logic [19:0] first;
    logic [39:0] rest;

    assign take_tap = tag_valid[1] & ~tag_seam[1] & (tag_tap[1] == 2'(t));

    napoli_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (take_tap),
      .test_enable (test_scan_en),
      .gated_clk   (first_clk)
    );

    napoli_clock_gate u_rest_gate (
      .clk         (clk),
      .enable      (take_tap & ~tag_single[1]),
      .test_enable (test_scan_en),
      .gated_clk   (rest_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= read_word[19:0];
    end

    always_ff @(posedge rest_clk) begin
      rest <= read_word[59:20];
    end

    assign tap_word[t] = {rest, first};
  end

  // Seam samples
  if (CENTRE > 0) begin : g_seam_samples
    for (genvar t = 0; t < 4; t++) begin : g_seam_tap
      for (genvar d = 0; d < CENTRE; d++) begin : g_seam_index
        logic        seam_clk;
        logic [19:0] sample;

        napoli_clock_gate u_seam_gate (
          .clk         (clk),
          .enable      (tag_valid[1] & tag_seam[1] & (tag_tap[1] == 2'(t)) & (tag_index[1] == 1'(d))),
          .test_enable (test_scan_en),
          .gated_clk   (seam_clk)
        );

        always_ff @(posedge seam_clk) begin
          sample <= read_word[20 * slot_of[d] +: 20];
        end

        assign seam_sample[t][d] = sample;
      end
    end
  end else begin : g_no_seam_samples
    for (genvar t = 0; t < 4; t++) begin : g_seam_tap
      assign seam_sample[t][0] = '0;
    end
  end

endmodule
