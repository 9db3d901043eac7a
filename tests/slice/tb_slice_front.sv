// Testbench of the slice front end (chunk input, rate buffer, reader, parameter registers)
// with a behavioural consumer in place of the decoder core.

`timescale 1ns/1ps

module tb_slice_front;

  localparam int MAX_ITEMS = 400;
  localparam int MAX_WORDS = 40000;
  localparam int MAX_LINES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial #1 rst_n = 1'b0;

  always #4.2 clk = ~clk;

  // Link
  logic        chunk_valid = 1'b0;
  logic        chunk_ready;
  logic [31:0] chunk_data = '0;
  logic [1:0]  chunk_kind = '0;
  logic        chunk_last = 1'b0;

  // Internal nets
  logic         rate_write;
  logic [8:0]   rate_write_addr;
  logic [31:0]  rate_wdata;
  logic         rate_read;
  logic [8:0]   rate_read_addr;
  logic [31:0]  rate_rdata;
  logic [9:0]   read_pointer;
  logic         flush;
  logic         item_push;
  logic [1:0]   item_push_kind;
  logic [7:0]   item_push_length;
  logic         item_pop;
  logic         item_valid;
  logic [1:0]   item_kind;
  logic [7:0]   item_length;
  logic [2:0]   item_count;
  logic         param_load;
  logic [3:0]   param_index;
  logic [31:0]  param_data;
  logic         param_activate;
  logic [7:0]   pending_chunk_words;
  logic [10:0]  pending_pic_height;
  logic [7:0]   active_chunk_words;
  logic [9:0]   slice_width;
  logic [10:0]  pic_height;
  logic [6:0]   bpp16;
  logic         chroma_format;
  logic [3:0]   init_qp;
  logic [3:0]   flat_qp;
  logic [1:0]   chroma_qp_offset;
  logic [83:0]  rc_thresholds;
  logic [31:0]  rc_min_qp;
  logic [31:0]  rc_max_qp;
  logic [23:0]  rc_step;
  logic         line_open;
  logic         line_first;
  logic         line_done = 1'b0;
  logic [255:0] word_queue;
  logic [3:0]   word_count;
  logic [2:0]   word_pop = '0;
  logic [1:0]   reader_errors;

  slice_chunk_input u_chunk_input (
    .clk (clk), .rst_n (rst_n),
    .chunk_valid (chunk_valid), .chunk_ready (chunk_ready), .chunk_data (chunk_data),
    .chunk_kind (chunk_kind), .chunk_last (chunk_last),
    .write (rate_write), .write_addr (rate_write_addr), .wdata (rate_wdata),
    .read_pointer (read_pointer),
    .push (item_push), .push_kind (item_push_kind), .push_length (item_push_length),
    .item_count (item_count), .item_pop (item_pop), .flush (flush)
  );

  slice_item_queue u_item_queue (
    .clk (clk), .rst_n (rst_n), .clear (flush),
    .push (item_push), .push_kind (item_push_kind), .push_length (item_push_length),
    .pop (item_pop), .head_valid (item_valid), .head_kind (item_kind), .head_length (item_length),
    .count (item_count)
  );

  napoli_sram_2p_512x32 u_rate_buffer (
    .clk (clk),
    .write (rate_write), .write_addr (rate_write_addr), .wdata (rate_wdata),
    .read (rate_read), .read_addr (rate_read_addr), .rdata (rate_rdata),
    .bist_en (1'b0), .bist_write (1'b0), .bist_write_addr (9'd0), .bist_wdata (32'd0),
    .bist_read (1'b0), .bist_read_addr (9'd0)
  );

  slice_reader u_reader (
    .clk (clk), .rst_n (rst_n), .flush (flush),
    .item_valid (item_valid), .item_kind (item_kind), .item_length (item_length), .item_pop (item_pop),
    .read (rate_read), .read_addr (rate_read_addr), .rdata (rate_rdata), .read_pointer (read_pointer),
    .param_load (param_load), .param_index (param_index), .param_data (param_data),
    .param_activate (param_activate),
    .pending_chunk_words (pending_chunk_words), .active_chunk_words (active_chunk_words),
    .pending_pic_height (pending_pic_height),
    .line_open (line_open), .line_first (line_first), .line_done (line_done),
    .word_queue (word_queue), .word_count (word_count), .word_pop (word_pop),
    .errors (reader_errors)
  );

  slice_param_regs u_param_regs (
    .clk (clk), .rst_n (rst_n), .test_scan_en (1'b0),
    .load (param_load), .load_index (param_index), .load_data (param_data), .activate (param_activate),
    .pending_chunk_words (pending_chunk_words), .pending_pic_height (pending_pic_height),
    .active_chunk_words (active_chunk_words),
    .slice_width (slice_width), .pic_height (pic_height), .bpp16 (bpp16), .chroma_format (chroma_format),
    .init_qp (init_qp), .flat_qp (flat_qp), .chroma_qp_offset (chroma_qp_offset),
    .rc_thresholds (rc_thresholds), .rc_min_qp (rc_min_qp), .rc_max_qp (rc_max_qp), .rc_step (rc_step)
  );

  // Stimulus and expected results
  int item_kind_of   [MAX_ITEMS];
  int item_length_of [MAX_ITEMS];
  int item_base      [MAX_ITEMS];
  int item_total;
  logic [31:0] word_store [MAX_WORDS];
  int word_total;

  int          line_item     [MAX_LINES];
  int          line_first_of [MAX_LINES];
  int          line_deliver  [MAX_LINES];
  int          line_param    [MAX_LINES];
  int          line_total;
  int          expected_errors;

  int failures = 0;
  int errors_seen = 0;
  int lines_seen = 0;
  int words_checked = 0;
  int gap_clocks = 0;
  int gap_lines = 0;
  bit consumer_enable = 1'b0;
  bit random_gaps = 1'b1;
  int seed = 1;

  logic [31:0] reset_words [10];

  function automatic int chunk_words_of(int width, int rate);
    return (width * rate + 511) / 512;
  endfunction

  function automatic bit param_valid(int base);
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] wr;
    w0 = word_store[base];
    w1 = word_store[base + 1];
    if (w0[9:0] < 96 || w0[9:0] > 640 || w0[0]) return 0;
    if (w0[26:16] < 2 || w0[26:16] > 1600) return 0;
    if (w1[8] && w0[16]) return 0;
    if (w1[6:0] < 96 || w1[6:0] > 120) return 0;
    if (w1[15:12] > 11 || w1[19:16] > 11) return 0;
    for (int i = 6; i < 10; i++) begin
      wr = word_store[base + i];
      if (wr[3:0] > wr[7:4] || wr[7:4] > 11) return 0;
      if (wr[19:16] > wr[23:20] || wr[23:20] > 11) return 0;
    end
    return 1;
  endfunction

  // Item generation
  function automatic void add_param(int width, int height, int rate, bit format, int damage);
    int base;
    int length;
    base = word_total;
    length = (damage == 3) ? 9 : 10;
    word_store[base]     = {5'd0, height[10:0], 6'd0, width[9:0]};
    word_store[base + 1] = {10'd0, 2'($urandom_range(0, 3)), 4'($urandom_range(0, 11)), 4'($urandom_range(0, 11)),
                            3'd0, format, 1'b0, rate[6:0]};
    for (int i = 2; i < 6; i++) begin
      word_store[base + i] = $urandom;
    end
    for (int i = 6; i < 10; i++) begin
      logic [3:0] lo0, hi0, lo1, hi1;
      hi0 = 4'($urandom_range(0, 11));
      lo0 = 4'($urandom_range(0, hi0));
      hi1 = 4'($urandom_range(0, 11));
      lo1 = 4'($urandom_range(0, hi1));
      word_store[base + i] = {5'($urandom), 3'($urandom), hi1, lo1, 5'($urandom), 3'($urandom), hi0, lo0};
    end
    case (damage)
      1: word_store[base + 1][6:0] = 7'd121;
      2: word_store[base + 8][23:20] = 4'd12;
      4: word_store[base][9:0] = 10'(width + 1);
      5: word_store[base][9:0] = 10'd642;
      6: word_store[base][26:16] = 11'd1601;
      7: word_store[base + 1][15:12] = 4'd12;
      8: word_store[base + 1][19:16] = 4'd12;
      9: word_store[base + 6][7:4] = 4'd15;
      10: word_store[base + 7][3:0] = word_store[base + 7][7:4] + 4'd1;
      11: word_store[base + 9][19:16] = word_store[base + 9][23:20] + 4'd1;
      12: begin
        word_store[base][16] = 1'b1;
        word_store[base + 1][8] = 1'b1;
      end
      13: word_store[base + 1][6:0] = 7'd95;
      14: word_store[base][9:0] = 10'd94;
      15: word_store[base][26:16] = 11'd0;
      default: begin
      end
    endcase
    // an odd height is fine in 4:2:2
    if (damage == 0 && !format) word_store[base][16] = 1'($urandom);
    item_kind_of[item_total] = 2;
    item_length_of[item_total] = length;
    item_base[item_total] = base;
    item_total++;
    word_total += length;
  endfunction

  function automatic void add_chunk(int kind, int length);
    item_kind_of[item_total] = kind;
    item_length_of[item_total] = length;
    item_base[item_total] = word_total;
    for (int i = 0; i < length; i++) begin
      word_store[word_total + i] = $urandom;
    end
    item_total++;
    word_total += length;
  endfunction

  // Reference walk of the item list, the rules of the chunk input and reader
  function automatic void expect_items(int first_item, int last_item, bit start_fresh);
    static int pending = -1;
    static int active = -1;
    static bit frame_active = 0;
    static int lines_left = 0;
    int cw;
    int height;
    if (start_fresh) begin
      frame_active = 0;
    end
    for (int i = first_item; i < last_item; i++) begin
      if ($test$plusargs("trace")) $display("model item %0d kind %0d length %0d errors so far %0d frame %b left %0d", i, item_kind_of[i], item_length_of[i], expected_errors, frame_active, lines_left);
      if (item_kind_of[i] == 2) begin
        if ($test$plusargs("trace") && (item_length_of[i] != 10 || !param_valid(item_base[i]))) $display("model: bad set %0d", i);
        if (item_length_of[i] != 10 || !param_valid(item_base[i])) expected_errors++;
        else pending = item_base[i];
      end else if (item_kind_of[i] == 1) begin
        if (frame_active) expected_errors++;
        active = pending;
        height = (active < 0) ? 1600 : int'(word_store[active][26:16]);
        cw = (active < 0) ? 150 : chunk_words_of(int'(word_store[active][9:0]), int'(word_store[active + 1][6:0]));
        if (item_length_of[i] != cw) expected_errors++;
        line_item[line_total] = i;
        line_first_of[line_total] = 1;
        line_deliver[line_total] = (item_length_of[i] < cw) ? item_length_of[i] : cw;
        line_param[line_total] = active;
        line_total++;
        lines_left = height - 1;
        frame_active = 1;
      end else begin
        if (!frame_active) begin
          expected_errors++;
        end else begin
          cw = (active < 0) ? 150 : chunk_words_of(int'(word_store[active][9:0]), int'(word_store[active + 1][6:0]));
          if (item_length_of[i] != cw) expected_errors++;
          line_item[line_total] = i;
          line_first_of[line_total] = 0;
          line_deliver[line_total] = (item_length_of[i] < cw) ? item_length_of[i] : cw;
          line_param[line_total] = active;
          line_total++;
          lines_left--;
          if (lines_left == 0) frame_active = 0;
        end
      end
    end
  endfunction

  // Random frames: parameter sets (some damaged), line chunks of the active
  // length with some short or long ones, stray chunks outside frames
  function automatic void build_random(int frames);
    int width;
    int height;
    int rate;
    int cw;
    int length;
    int damage;
    bit format;
    int active_cw;
    active_cw = 150;
    for (int f = 0; f < frames; f++) begin
      width  = 2 * $urandom_range(48, 320);
      rate   = $urandom_range(96, 120);
      format = 1'($urandom);
      height = 2 * $urandom_range(1, 3);
      damage = ($urandom_range(0, 4) == 0) ? $urandom_range(1, 15) : 0;
      if ($urandom_range(0, 3) != 0 || f == 0) begin
        add_param(width, height, rate, format, damage);
        if (damage == 0) active_cw = chunk_words_of(width, rate);
        if (damage == 0) height = int'(word_store[item_base[item_total - 1]][26:16]);
      end
      if ($urandom_range(0, 6) == 0) add_chunk(0, $urandom_range(1, 20));
      for (int line = 0; line < height + 1; line++) begin
        cw = active_cw;
        length = cw;
        if ($urandom_range(0, 7) == 0) length = $urandom_range(1, cw);
        if ($urandom_range(0, 7) == 0) length = cw + $urandom_range(1, 20);
        if (length > 255) length = 255;
        // one frame in four ends early with a new first line
        if (line == height && $urandom_range(0, 1) == 0) break;
        if (line == height - 1 && $urandom_range(0, 5) == 0) break;
        add_chunk(line == 0 ? 1 : 0, length);
      end
      // a parameter set between frames only takes effect at the next first line
      if ($urandom_range(0, 4) == 0) begin
        add_param(2 * $urandom_range(48, 320), 2, $urandom_range(96, 120), 1'b0, 0);
        active_cw = -1;
      end
      if (active_cw < 0) begin
        active_cw = chunk_words_of(int'(word_store[item_base[item_total - 1]][9:0]),
                                   int'(word_store[item_base[item_total - 1] + 1][6:0]));
      end
    end
  endfunction

  // Link driver
  // Inputs change on the falling edge, and a word is taken at the rising edge
  // that follows a falling edge at which chunk_ready was high.
  task automatic send_word(logic [1:0] kind, logic [31:0] data, logic last);
    @(negedge clk);
    while (random_gaps && $urandom_range(0, 3) == 0) @(negedge clk);
    chunk_valid = 1'b1;
    chunk_kind  = kind;
    chunk_data  = data;
    chunk_last  = last;
    while (!chunk_ready) @(negedge clk);
    @(posedge clk);
    #1;
    chunk_valid = 1'b0;
  endtask

  task automatic send_items(int first_item, int last_item);
    for (int i = first_item; i < last_item; i++) begin
      for (int w = 0; w < item_length_of[i]; w++) begin
        send_word(2'(item_kind_of[i]), word_store[item_base[i] + w], w == item_length_of[i] - 1);
      end
    end
  endtask

  task automatic send_flush();
    send_word(2'd3, $urandom, 1'b1);
  endtask

  // Consumer in place of the core
  int consume_line = 0;
  int consume_need;
  int consume_taken;
  bit consume_active = 0;
  int consume_after = 0;
  int gap_count = 0;
  bit gap_open = 0;
  bit measure_gaps = 0;
  int consume_period = 8;

  function automatic logic [31:0] expected_word(int line, int index);
    if (index < line_deliver[line]) return word_store[item_base[line_item[line]] + index];
    return 32'd0;
  endfunction

  function automatic void check_params(int line);
    int base;
    logic [31:0] expect_w0;
    logic [31:0] expect_w1;
    base = line_param[line];
    if (base < 0) begin
      expect_w0 = {5'd0, 11'd1600, 6'd0, 10'd640};
      expect_w1 = {10'd0, 2'd1, 4'd2, 4'd4, 3'd0, 1'b1, 1'b0, 7'd120};
      if (rc_thresholds != {12'd96, 12'd48, 12'd16, 12'd0, -12'sd16, -12'sd48, -12'sd96}
          || rc_min_qp != 32'h43210000 || rc_max_qp != 32'hBAA98654) begin
        $display("FAIL: line %0d opened without the reset rate-control set", line);
        failures++;
      end
    end else begin
      expect_w0 = word_store[base];
      expect_w1 = word_store[base + 1];
      for (int t = 0; t < 7; t++) begin
        logic [31:0] tw;
        tw = word_store[base + 2 + t / 2];
        if (rc_thresholds[12*t +: 12] != ((t % 2) ? tw[27:16] : tw[11:0])) begin
          $display("FAIL: line %0d threshold %0d", line, t);
          failures++;
        end
      end
      for (int r = 0; r < 8; r++) begin
        logic [31:0] rw;
        logic [15:0] field;
        rw = word_store[base + 6 + r / 2];
        field = (r % 2) ? rw[31:16] : rw[15:0];
        if (rc_min_qp[4*r +: 4] != field[3:0] || rc_max_qp[4*r +: 4] != field[7:4] || rc_step[3*r +: 3] != field[10:8]) begin
          $display("FAIL: line %0d range %0d", line, r);
          failures++;
        end
      end
    end
    if (slice_width != expect_w0[9:0] || pic_height != expect_w0[26:16] || bpp16 != expect_w1[6:0]
        || chroma_format != expect_w1[8] || init_qp != expect_w1[15:12] || flat_qp != expect_w1[19:16]
        || chroma_qp_offset != expect_w1[21:20]) begin
      $display("FAIL: line %0d active set %h %h, expected %h %h", line, slice_width, bpp16, expect_w0, expect_w1);
      failures++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) errors_seen += int'(reader_errors);
    if ($test$plusargs("trace")) begin
      if (reader_errors != 0) $display("%t %0d errors", $time, reader_errors);
      if (flush) $display("%t flush", $time);
      if (item_pop) $display("%t pop kind %0d length %0d", $time, item_kind, item_length);
      if (line_done) $display("%t line_done", $time);
      if (u_reader.open_staged) $display("%t open first=%b", $time, u_reader.staged_first);
      if (chunk_valid && chunk_kind == 3) $display("%t flush on link, ready %b", $time, chunk_ready);
    end
  end

  // The consumer works on the falling edge, so what it pops is exactly what it
  // has checked, as in a core that registers nothing in between.
  int consume_clock = 0;
  int used_words;

  assign used_words = int'(10'(u_chunk_input.write_pointer - read_pointer));

  always @(negedge clk) begin
    int take;
    consume_clock++;
    line_done = 1'b0;
    word_pop  = 3'd0;
    if (!rst_n || flush) begin
      consume_active = 0;
    end else if (consumer_enable && line_open && !consume_active) begin
      if (consume_line >= line_total) begin
        $display("FAIL: line opened beyond the %0d expected", line_total);
        failures++;
      end
      if (line_first !== 1'(line_first_of[consume_line])) begin
        $display("FAIL: line %0d first flag %b", consume_line, line_first);
        failures++;
      end
      check_params(consume_line);
      consume_active = 1;
      consume_taken = 0;
      consume_need = $urandom_range(1, line_deliver[consume_line] + 6);
      if ($urandom_range(0, 3) == 0 || measure_gaps) consume_need = line_deliver[consume_line];
      consume_after = $urandom_range(0, 2);
    end
    if (consume_active) begin
      take = $urandom_range(0, 6);
      // in the measured block a group of six words every eight clocks, slower than the link
      if (measure_gaps) take = (consume_clock % consume_period == 0) ? 6 : 0;
      if (take > word_count) take = word_count;
      if (take > consume_need - consume_taken) take = consume_need - consume_taken;
      for (int k = 0; k < take; k++) begin
        if (word_queue[32*k +: 32] !== expected_word(consume_line, consume_taken + k)) begin
          $display("FAIL: line %0d word %0d is %h, expected %h", consume_line, consume_taken + k,
                   word_queue[32*k +: 32], expected_word(consume_line, consume_taken + k));
          failures++;
        end
      end
      words_checked += take;
      word_pop = 3'(take);
      consume_taken += take;
      if (consume_taken == consume_need) begin
        if (consume_after == 0) begin
          line_done = 1'b1;
          consume_active = 0;
          consume_line++;
          lines_seen++;
          gap_open = measure_gaps;
          gap_count = 0;
        end else begin
          consume_after--;
        end
      end
    end
    if (gap_open) begin
      if (line_open && word_count >= 6) begin
        if ($test$plusargs("trace")) $display("line change after %0d clocks", gap_count);
        gap_clocks += gap_count;
        gap_lines++;
        gap_open = 0;
      end else begin
        gap_count++;
      end
    end
  end

  // Stall until every expected line has been taken
  task automatic wait_lines(int limit);
    int clocks;
    clocks = 0;
    while (consume_line < line_total && clocks < limit) begin
      @(posedge clk);
      clocks++;
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    int first;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    item_total = 0;
    word_total = 0;
    line_total = 0;
    expected_errors = 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Reset state: the chunk input is ready a clock after reset
    if (chunk_ready !== 1'b1) begin
      $display("FAIL: chunk_ready low after reset");
      failures++;
    end

    // Random frames at full link rate and with gaps
    consumer_enable = 1;
    build_random(14);
    expect_items(0, item_total, 0);
    send_items(0, item_total);
    wait_lines(200000);
    if (consume_line != line_total) begin
      $display("FAIL: %0d of %0d lines taken", consume_line, line_total);
      failures++;
    end

    // Back-to-back lines with the consumer taking words at full rate, to
    // measure the gap at a line change
    random_gaps = 0;
    measure_gaps = 1;
    gap_clocks = 0;
    gap_lines = 0;
    gap_open = 0;
    first = item_total;
    add_param(640, 8, 120, 1'b0, 0);
    for (int line = 0; line < 8; line++) add_chunk(line == 0, 150);
    expect_items(first, item_total, 0);
    send_items(first, item_total);
    wait_lines(50000);
    $display("line change: %0d clocks without six words over %0d changes", gap_clocks, gap_lines);
    // with the next chunk in the buffer, the next line opens with its words at once
    if (gap_clocks != 0 || gap_lines != 8) begin
      $display("FAIL: line changes took %0d clocks", gap_clocks);
      failures++;
    end

    // Full FIFO at full link rate: the consumer takes six words every 16
    // clocks, so the writer runs right behind the reader for most of the block
    consume_period = 16;
    first = item_total;
    add_param(640, 13, 120, 1'b0, 0);
    word_store[item_base[item_total - 1]][26:16] = 11'd13;
    for (int line = 0; line < 13; line++) add_chunk(line == 0, 150);
    expect_items(first, item_total, 0);
    fork
      send_items(first, item_total);
      begin
        int full_clocks;
        full_clocks = 0;
        while (consume_line < line_total) begin
          @(posedge clk);
          if (!chunk_ready && chunk_valid) full_clocks++;
        end
        $display("link held by a full FIFO in %0d clocks", full_clocks);
        if (full_clocks < 500) begin
          $display("FAIL: the FIFO never filled");
          failures++;
        end
      end
    join
    repeat (20) @(posedge clk);
    random_gaps = 1;
    measure_gaps = 0;

    // Item queue limit: a short line is open and a short chunk is staged, so
    // the walker holds and the parameter sets behind them fill the queue
    consumer_enable = 0;
    first = item_total;
    add_param(640, 4, 120, 1'b0, 0);
    word_store[item_base[item_total - 1]][26:16] = 11'd4;
    add_chunk(1, 8);
    add_chunk(0, 5);
    for (int k = 0; k < 5; k++) add_param(2 * $urandom_range(48, 320), 4, $urandom_range(96, 120), 1'b1, 0);
    expect_items(first, item_total, 0);
    fork
      send_items(first, item_total);
      begin
        repeat (300) @(posedge clk);
        if (chunk_ready !== 1'b0 || item_count != 3'd4 || used_words > 100) begin
          $display("FAIL: item queue limit, ready %b, %0d items", chunk_ready, item_count);
          failures++;
        end
        consumer_enable = 1;
      end
    join
    wait_lines(20000);

    // A parameter set behind a full FIFO: the walker holds as above while
    // long chunks fill the FIFO, and the writer must not take the set's words
    // before its second pass has read them
    consumer_enable = 0;
    first = item_total;
    add_param(640, 4, 120, 1'b0, 0);
    word_store[item_base[item_total - 1]][26:16] = 11'd4;
    add_chunk(1, 8);
    add_chunk(0, 5);
    add_param(2 * $urandom_range(48, 320), 2, $urandom_range(96, 120), 1'b1, 0);
    add_chunk(1, 255);
    add_chunk(0, 255);
    add_chunk(0, 255);
    expect_items(first, item_total, 0);
    fork
      send_items(first, item_total);
      begin
        repeat (1000) @(posedge clk);
        if (chunk_ready !== 1'b0 || used_words < 500) begin
          $display("FAIL: FIFO not full behind a held walker, %0d words", used_words);
          failures++;
        end
        consumer_enable = 1;
      end
    join
    wait_lines(20000);

    // Flush with the buffer full: the consumer is held, so the FIFO fills
    consumer_enable = 0;
    first = item_total;
    add_param(640, 4, 120, 1'b0, 0);
    for (int line = 0; line < 4; line++) add_chunk(line == 0, 150);
    expect_items(first, first + 1, 0);
    fork
      send_items(first, item_total);
    join_none
    repeat (2000) @(posedge clk);
    if (chunk_ready !== 1'b0) begin
      $display("FAIL: chunk_ready high with the FIFO full");
      failures++;
    end
    disable fork;
    // the dealer gives up its waiting word and sends the flush in its place
    @(negedge clk);
    send_flush();
    @(posedge clk);
    #1;
    if (line_open !== 1'b0) begin
      $display("FAIL: line still open after a flush");
      failures++;
    end
    // The frame in progress is gone: stray lines are skipped until a first line
    consumer_enable = 1;
    consume_line = line_total;
    first = item_total;
    add_chunk(0, 150);
    add_chunk(0, 150);
    add_chunk(1, 150);
    add_chunk(0, 150);
    expect_items(first, item_total, 1);
    send_items(first, item_total);
    wait_lines(20000);

    // Flush in the middle of an item
    first = item_total;
    add_chunk(1, 150);
    item_length_of[first] = 60;
    for (int w = 0; w < 60; w++) begin
      send_word(2'd1, word_store[item_base[first] + w], 1'b0);
    end
    send_flush();
    item_total = first;
    add_chunk(1, 150);
    add_chunk(0, 150);
    expect_items(first, item_total, 1);
    send_items(first, item_total);
    wait_lines(20000);

    repeat (50) @(posedge clk);
    if (consume_line != line_total) begin
      $display("FAIL: %0d of %0d lines taken", consume_line, line_total);
      failures++;
    end
    if (errors_seen != expected_errors) begin
      $display("FAIL: %0d slice errors, expected %0d", errors_seen, expected_errors);
      failures++;
    end
    $display("items %0d, lines %0d, words checked %0d, errors %0d", item_total, lines_seen, words_checked, errors_seen);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
