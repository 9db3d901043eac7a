// Rate-buffer reader. A current reader refills the core's word queue from the
// open line chunk, while a look-ahead walker checks and loads the parameter sets
// behind it and stages the first twelve words of the next line chunk, so that
// chunk opens at line_done with its words already in the queue. Every read is
// tagged with its destination and dropped on arrival if its chunk has closed.

module slice_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         item_valid,
  input  logic [1:0]   item_kind,
  input  logic [7:0]   item_length,
  output logic         item_pop,

  output logic         read,
  output logic [8:0]   read_addr,
  input  logic [31:0]  rdata,
  output logic [9:0]   read_pointer,

  output logic         param_load,
  output logic [3:0]   param_index,
  output logic [31:0]  param_data,
  output logic         param_activate,
  input  logic [7:0]   pending_chunk_words,
  input  logic [7:0]   active_chunk_words,
  input  logic [10:0]  pending_pic_height,

  output logic         line_open,
  output logic         line_first,
  input  logic         line_done,
  output logic [255:0] word_queue,
  output logic [3:0]   word_count,
  input  logic [2:0]   word_pop,

  output logic [1:0]   errors
);

  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_PARAM  = 2'd2;
  localparam logic [3:0] PARAM_WORDS = 4'd10;

  // The queue and the staging buffer hold more words than the core sees, so
  // the six words of a line's first group leave six for the second.
  localparam int         QUEUE_DEPTH = 12;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_CHECK,
    WALK_LOAD
  } walk_t;

  typedef enum logic [1:0] {
    TO_CURRENT,
    TO_STAGED,
    TO_PARAM
  } dest_t;

  // Look-ahead walker
  walk_t       walk_state;
  walk_t       walk_state_next;
  logic [9:0]  ahead_pointer;
  logic [9:0]  ahead_pointer_next;
  logic [9:0]  param_start;
  logic [9:0]  param_start_next;
  logic [8:0]  param_addr;
  logic [8:0]  param_addr_next;
  logic [3:0]  param_issued;
  logic [3:0]  param_issued_next;
  logic [3:0]  param_arrived;
  logic [3:0]  param_arrived_next;
  logic        param_ok;
  logic        param_ok_next;
  logic        height_odd;
  logic        height_odd_next;
  logic        word_ok;

  // Staged chunk
  logic        staged_valid;
  logic        staged_valid_next;
  logic        staged_first;
  logic        staged_length_error;
  logic [9:0]  staged_start;
  logic [9:0]  staged_start_next;
  logic [9:0]  staged_addr;
  logic [9:0]  staged_addr_next;
  logic [7:0]  staged_left;
  logic [7:0]  staged_left_next;
  logic [3:0]  staged_issued;
  logic [3:0]  staged_issued_next;
  logic [3:0]  staged_count;
  logic [3:0]  staged_count_next;
  logic [31:0] staged_word [QUEUE_DEPTH];

  // Current chunk
  logic        line_open_next;
  logic [9:0]  current_addr;
  logic [9:0]  current_addr_next;
  logic [7:0]  current_left;
  logic [7:0]  current_left_next;
  logic [31:0] queue_word [QUEUE_DEPTH];
  logic [31:0] queue_word_next [QUEUE_DEPTH];
  logic [6:0]  pop_select;
  logic [31:0] padded [QUEUE_DEPTH + 6];
  logic [31:0] shifted [QUEUE_DEPTH];
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic [7:0]  queue_show;
  logic [3:0]  kept_count;
  logic [QUEUE_DEPTH-1:0] insert_kept;
  logic [QUEUE_DEPTH-1:0] insert_staged;
  logic        current_all_read;

  // Reads in flight: stage 1 is the clock after the request, stage 2 the clock the data are on rdata
  logic        stage1_valid;
  dest_t       stage1_dest;
  logic        stage2_valid;
  dest_t       stage2_dest;
  logic        stage1_valid_next;
  dest_t       stage1_dest_next;
  logic        stage2_valid_next;
  dest_t       stage2_dest_next;
  logic [1:0]  inflight_current;

  // Line and frame
  logic        frame_active;
  logic        frame_active_next;
  logic        frame_continues;
  logic [10:0] lines_left;
  logic [10:0] lines_left_next;
  logic [9:0]  read_pointer_next;

  // Events
  logic        close;
  logic        take_staged;
  logic        open_staged;
  logic        open_when_idle;
  logic        open_at_close;
  logic        drop_staged;
  logic        issue_current;
  logic        issue_staged;
  logic        issue_param;
  logic        arrive_current;
  logic        arrive_staged;
  logic        arrive_param;
  logic        pop_line;
  logic        pop_param;
  logic        param_length_error;
  logic        param_check_error;
  logic [7:0]  chunk_words;
  logic [7:0]  deliverable;

  // line_done comes late from the core, so the outcomes of a close are
  // decoded from registers and line_done only enables them.
  assign close           = line_open & line_done;
  assign frame_continues = frame_active & ~(close & (lines_left == 11'd0));
  assign take_staged     = staged_valid & (close | ~line_open);
  assign open_when_idle  = staged_valid & ~line_open & (staged_first | frame_active);
  assign open_at_close   = staged_valid & line_open & (staged_first | (frame_active & (lines_left != 11'd0)));
  assign open_staged     = open_when_idle | (line_done & open_at_close);
  assign drop_staged     = take_staged & ~(staged_first | frame_continues);

  // Read requests
  // The requests depend on registers only, so no path runs from the core to
  // the memory pins. Queue space is counted before this clock's pops.
  assign inflight_current = {1'b0, stage1_valid & (stage1_dest == TO_CURRENT)}
                          + {1'b0, stage2_valid & (stage2_dest == TO_CURRENT)};

  assign issue_current = line_open & (current_left != 8'd0)
                       & (queue_count + {2'd0, inflight_current} < 4'(QUEUE_DEPTH));
  assign issue_staged  = ~issue_current & staged_valid & (staged_left != 8'd0)
                       & (staged_issued < 4'(QUEUE_DEPTH));
  assign issue_param   = ~issue_current & ((walk_state == WALK_CHECK) | (walk_state == WALK_LOAD))
                       & (param_issued < PARAM_WORDS);

  assign read = issue_current | issue_staged | issue_param;

  always_comb begin
    if (issue_current) begin
      read_addr = current_addr[8:0];
    end else if (staged_valid) begin
      read_addr = staged_addr[8:0];
    end else begin
      read_addr = param_addr;
    end
  end

  // Item selection
  assign item_pop    = (walk_state == WALK_IDLE) & item_valid & ~staged_valid;
  assign pop_line    = item_pop & (item_kind != KIND_PARAM);
  assign pop_param   = item_pop & (item_kind == KIND_PARAM);
  assign chunk_words = (item_kind == KIND_FIRST) ? pending_chunk_words : active_chunk_words;
  assign deliverable = (item_length < chunk_words) ? item_length : chunk_words;
  // A parameter set that is not ten words long is skipped with one error
  assign param_length_error = pop_param & (item_length != {4'd0, PARAM_WORDS});

  // Parameter-set field checks
  // A set is read twice, checked on the first pass and loaded on the second,
  // so a bad set never touches the pending registers.
  always_comb begin
    word_ok         = 1'b1;
    height_odd_next = height_odd;
    case (param_arrived)
      4'd0: begin
        word_ok         = (rdata[9:0] >= 10'd96) & (rdata[9:0] <= 10'd640) & ~rdata[0]
                        & (rdata[26:16] >= 11'd2) & (rdata[26:16] <= 11'd1600);
        height_odd_next = rdata[16];
      end
      4'd1: begin
        word_ok = (rdata[6:0] >= 7'd96) & (rdata[6:0] <= 7'd120)
                & ~(rdata[8] & height_odd)
                & (rdata[15:12] <= 4'd11) & (rdata[19:16] <= 4'd11);
      end
      4'd6,
      4'd7,
      4'd8,
      4'd9: begin
        word_ok = (rdata[3:0] <= rdata[7:4]) & (rdata[7:4] <= 4'd11)
                & (rdata[19:16] <= rdata[23:20]) & (rdata[23:20] <= 4'd11);
      end
      default: begin
        word_ok = 1'b1;
      end
    endcase
  end

  assign arrive_param      = stage2_valid & (stage2_dest == TO_PARAM);
  assign param_load        = arrive_param & (walk_state == WALK_LOAD);
  assign param_index       = param_arrived;
  assign param_data        = rdata;
  assign param_check_error = (walk_state == WALK_CHECK) & (param_arrived == PARAM_WORDS) & ~param_ok;

  // Look-ahead walker
  always_comb begin
    walk_state_next    = walk_state;
    ahead_pointer_next = ahead_pointer;
    param_start_next   = param_start;
    param_addr_next    = param_addr;
    param_issued_next  = param_issued;
    param_arrived_next = param_arrived;
    param_ok_next      = param_ok;

    if (arrive_param) begin
      param_arrived_next = param_arrived + 4'd1;
      if (walk_state == WALK_CHECK) begin
        param_ok_next = param_ok & word_ok;
      end
    end

    case (walk_state)
      WALK_IDLE: begin
        if (item_pop) begin
          ahead_pointer_next = ahead_pointer + {2'd0, item_length};
        end
        if (pop_param && !param_length_error) begin
          walk_state_next    = WALK_CHECK;
          param_start_next   = ahead_pointer;
          param_addr_next    = ahead_pointer[8:0];
          param_issued_next  = 4'd0;
          param_arrived_next = 4'd0;
          param_ok_next      = 1'b1;
        end
      end

      WALK_CHECK,
      WALK_LOAD: begin
        if (issue_param) begin
          param_addr_next   = param_addr + 9'd1;
          param_issued_next = param_issued + 4'd1;
        end
        if (param_arrived == PARAM_WORDS) begin
          if (walk_state == WALK_CHECK && param_ok) begin
            walk_state_next    = WALK_LOAD;
            param_addr_next    = param_start[8:0];
            param_issued_next  = 4'd0;
            param_arrived_next = 4'd0;
          end else begin
            walk_state_next = WALK_IDLE;
          end
        end
      end

      default: begin
        walk_state_next = WALK_IDLE;
      end
    endcase
  end

  // Staged chunk
  always_comb begin
    staged_valid_next  = staged_valid;
    staged_start_next  = staged_start;
    staged_addr_next   = staged_addr + {9'd0, issue_staged};
    staged_left_next   = staged_left - {7'd0, issue_staged};
    staged_issued_next = staged_issued + {3'd0, issue_staged};
    staged_count_next  = staged_count + {3'd0, arrive_staged};
    if (take_staged) begin
      staged_valid_next = 1'b0;
      staged_count_next = 4'd0;
    end
    if (pop_line) begin
      staged_valid_next  = 1'b1;
      staged_start_next  = ahead_pointer;
      staged_addr_next   = ahead_pointer;
      staged_left_next   = deliverable;
      staged_issued_next = 4'd0;
      staged_count_next  = 4'd0;
    end
  end

  // Current chunk
  always_comb begin
    current_addr_next = current_addr + {9'd0, issue_current};
    current_left_next = current_left - {7'd0, issue_current};
    if (close) begin
      current_left_next = 8'd0;
    end
    if (open_staged) begin
      current_addr_next = staged_addr_next;
      current_left_next = staged_left_next;
    end
  end

  // Reads in flight
  // Reads of the current chunk are dropped when its line closes, reads of
  // the staged chunk when that chunk is dropped, and staged reads become
  // current ones when their chunk opens.
  always_comb begin
    if (issue_current) begin
      stage1_dest_next = TO_CURRENT;
    end else if (issue_staged && open_staged) begin
      stage1_dest_next = TO_CURRENT;
    end else if (issue_staged) begin
      stage1_dest_next = TO_STAGED;
    end else begin
      stage1_dest_next = TO_PARAM;
    end
    stage1_valid_next = read & ~(issue_current & close) & ~(issue_staged & drop_staged);

    if (stage1_dest == TO_STAGED && open_staged) begin
      stage2_dest_next = TO_CURRENT;
    end else begin
      stage2_dest_next = stage1_dest;
    end
    stage2_valid_next = stage1_valid
                      & ~((stage1_dest == TO_CURRENT) & close)
                      & ~((stage1_dest == TO_STAGED) & drop_staged);
  end

  assign arrive_current = stage2_valid
                        & (((stage2_dest == TO_CURRENT) & ~close) | ((stage2_dest == TO_STAGED) & open_staged));
  assign arrive_staged  = stage2_valid & (stage2_dest == TO_STAGED) & ~take_staged;

  // Word queue
  // Pops past the words held are zero words beyond the chunk end. They leave
  // the queue empty, so the words are shifted by word_pop straight from its
  // register and only the count saturates. Entries at or above queue_count
  // hold stale words and are masked at the output.
  // The pop count is decoded first, so the shift is one select of seven
  // rather than three stages in a row, each with the fanout of the queue.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      pop_select[k] = word_pop == 3'(k);
    end
    for (int i = 0; i < QUEUE_DEPTH + 6; i++) begin
      padded[i] = queue_word[(i < QUEUE_DEPTH) ? i : QUEUE_DEPTH - 1];
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      shifted[i] = '0;
      for (int k = 0; k < 7; k++) begin
        shifted[i] = shifted[i] | (padded[i + k] & {32{pop_select[k]}});
      end
    end
  end

  // The insert positions are decoded for both outcomes from registers and
  // word_pop, and line_done only picks one at the end, because it arrives
  // late from the core and fans out to every queue bit. Words held after a
  // close without an opening are stale, so a close needs no term here.
  assign kept_count = (queue_count > {1'b0, word_pop}) ? queue_count - {1'b0, word_pop} : 4'd0;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      insert_kept[i]   = stage2_valid & (stage2_dest == TO_CURRENT) & (kept_count == 4'(i));
      insert_staged[i] = stage2_valid & (stage2_dest == TO_STAGED) & (staged_count == 4'(i));
      if (open_staged) begin
        queue_word_next[i] = insert_staged[i] ? rdata : staged_word[i];
      end else begin
        queue_word_next[i] = insert_kept[i] ? rdata : shifted[i];
      end
    end
    if (open_staged) begin
      queue_count_next = staged_count + {3'd0, arrive_current};
    end else if (close) begin
      queue_count_next = 4'd0;
    end else begin
      queue_count_next = kept_count + {3'd0, arrive_current};
    end
  end

  // Line and frame
  always_comb begin
    line_open_next    = line_open & ~close;
    frame_active_next = frame_continues;
    lines_left_next   = lines_left;
    if (open_staged) begin
      line_open_next    = 1'b1;
      frame_active_next = 1'b1;
      lines_left_next   = staged_first ? pending_pic_height - 11'd1 : lines_left - 11'd1;
    end
  end

  assign param_activate = open_staged & staged_first;

  // Errors found in this clock; a first line that ends a frame early can also have the wrong length
  assign errors = {1'b0, param_length_error | param_check_error | drop_staged}
                + {1'b0, open_staged & staged_length_error}
                + {1'b0, open_staged & staged_first & frame_continues};

  // Free pointer
  // Words are released up to the oldest word that a reader may still fetch.
  always_comb begin
    if (line_open_next && current_left_next != 8'd0) begin
      read_pointer_next = current_addr_next;
    end else if (staged_valid_next) begin
      read_pointer_next = staged_start_next;
    end else if (walk_state_next != WALK_IDLE) begin
      read_pointer_next = param_start_next;
    end else begin
      read_pointer_next = ahead_pointer_next;
    end
  end

  // Word count seen by the core
  // Once every word of the chunk up to its length has arrived, the core may
  // take any number of words, and the ones beyond the queue read as zero.
  assign current_all_read = (current_left_next == 8'd0)
                          & ~(stage1_valid_next & (stage1_dest_next == TO_CURRENT))
                          & ~(stage2_valid_next & (stage2_dest_next == TO_CURRENT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state    <= WALK_IDLE;
      ahead_pointer <= 10'd0;
      param_start   <= 10'd0;
      param_issued  <= 4'd0;
      param_arrived <= 4'd0;
      param_ok      <= 1'b0;
      height_odd    <= 1'b0;
      staged_valid  <= 1'b0;
      staged_start  <= 10'd0;
      staged_left   <= 8'd0;
      staged_issued <= 4'd0;
      staged_count  <= 4'd0;
      current_left  <= 8'd0;
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      queue_count   <= 4'd0;
      queue_show    <= 8'd0;
      word_count    <= 4'd0;
      line_open     <= 1'b0;
      line_first    <= 1'b0;
      frame_active  <= 1'b0;
      lines_left    <= 11'd0;
      read_pointer  <= 10'd0;
    end else if (flush) begin
      walk_state    <= WALK_IDLE;
      ahead_pointer <= 10'd0;
      param_issued  <= 4'd0;
      param_arrived <= 4'd0;
      staged_valid  <= 1'b0;
      staged_count  <= 4'd0;
      current_left  <= 8'd0;
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      queue_count   <= 4'd0;
      queue_show    <= 8'd0;
      word_count    <= 4'd0;
      line_open     <= 1'b0;
      frame_active  <= 1'b0;
      read_pointer  <= 10'd0;
    end else begin
      walk_state    <= walk_state_next;
      ahead_pointer <= ahead_pointer_next;
      param_start   <= param_start_next;
      param_issued  <= param_issued_next;
      param_arrived <= param_arrived_next;
      param_ok      <= param_ok_next;
      if (arrive_param && walk_state == WALK_CHECK) begin
        height_odd <= height_odd_next;
      end
      staged_valid  <= staged_valid_next;
      staged_start  <= staged_start_next;
      staged_left   <= staged_left_next;
      staged_issued <= staged_issued_next;
      staged_count  <= staged_count_next;
      current_left  <= current_left_next;
      stage1_valid  <= stage1_valid_next;
      stage2_valid  <= stage2_valid_next;
      queue_count   <= queue_count_next;
      for (int i = 0; i < 8; i++) begin
        queue_show[i] <= queue_count_next > i[3:0];
      end
      word_count    <= (line_open_next && (current_all_read || queue_count_next >= 4'd8)) ? 4'd8 : queue_count_next;
      line_open     <= line_open_next;
      if (open_staged) begin
        line_first <= staged_first;
      end
      frame_active  <= frame_active_next;
      lines_left    <= lines_left_next;
      read_pointer  <= read_pointer_next;
    end
  end

  // Addresses, words and chunk flags
  always_ff @(posedge clk) begin
    param_addr   <= param_addr_next;
    staged_addr  <= staged_addr_next;
    current_addr <= current_addr_next;
    stage1_dest  <= stage1_dest_next;
    stage2_dest  <= stage2_dest_next;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_word[i] <= queue_word_next[i];
    end
    if (arrive_staged) begin
      staged_word[staged_count] <= rdata;
    end
    if (pop_line) begin
      staged_first        <= item_kind == KIND_FIRST;
      staged_length_error <= item_length != chunk_words;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_queue[32*i +: 32] = queue_word[i] & {32{queue_show[i]}};
    end
  end

endmodule
