// Reads link packets, checks each header and length, and hands chunk words to
// the dealer one 32-bit word a clock. Parameter sets and panel configurations
// are collected whole and used only if the packet ends with their last word,
// and a parameter set is then dealt to slices 0 to 3 in turn. The parser keeps
// its own copy of the last whole set in range, deals it again to all four
// slices after every abort, and pushes the fields that the scheduler and lanes
// need into the frame queue at the chunk of slice 0 with first set. Between
// two such chunks each of slices 1 to 3 must get exactly one chunk with first
// set, and if not, the parser holds the next frame's first chunk until the
// dealer's time-out. Link words enter through a skid buffer, so word_ready
// is a register.

module stream_parser #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [63:0]  word_data,
  input  logic         word_last,

  output logic         deal_valid,
  input  logic         deal_ready,
  output logic [31:0]  deal_data,
  output logic [1:0]   deal_kind,
  output logic [1:0]   deal_slice,
  output logic         deal_last,

  output logic         frame_push,
  input  logic         frame_full,
  output logic         frame_wait,
  output logic [181:0] frame_settings,

  input  logic         abort_timeout,
  input  logic         abort_link,
  output logic         malformed
);

  // Coefficient reset values
  // Taps at or beyond CHROMA_TAPS are held at zero. An odd tap count takes the
  // values of the next even count, cut to length.
  function automatic logic [47:0] tap_mask(int taps);
    for (int t = 0; t < 6; t++) begin
      tap_mask[8 * t +: 8] = (t < taps) ? 8'hFF : 8'h00;
    end
  endfunction

  localparam logic [47:0] TAP_MASK = tap_mask(CHROMA_TAPS);
  localparam logic [31:0] V0_RESET = 32'hFC3412FE;
  localparam logic [31:0] V1_RESET = 32'hFE1234FC;
  localparam logic [47:0] H0_RESET = (CHROMA_TAPS <= 2) ? 48'h0000_0000_0040 :
                                     (CHROMA_TAPS <= 4) ? 48'h0000_0000_4000 :
                                                          48'h0000_0040_0000;
  localparam logic [47:0] H1_FULL  = (CHROMA_TAPS <= 2) ? 48'h0000_0000_2020 :
                                     (CHROMA_TAPS <= 4) ? 48'h0000_FC24_24FC :
                                                          48'h02F6_2828_F602;
  localparam logic [47:0] H1_RESET = H1_FULL & TAP_MASK;

  // Parameter-set fields and reset set, word by word
  localparam logic [31:0] SET_MASK [10] = '{
    32'h07FF_03FF, 32'h003F_F17F,
    32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0000_0FFF,
    32'h07FF_07FF, 32'h07FF_07FF, 32'h07FF_07FF, 32'h07FF_07FF
  };
  localparam logic [31:0] SET_RESET [10] = '{
    32'h0640_0280, 32'h0012_4178,
    32'h0FD0_0FA0, 32'h0000_0FF0, 32'h0030_0010, 32'h0000_0060,
    32'h0750_0640, 32'h0080_0760, 32'h01A2_0091, 32'h02B4_01A3
  };

  typedef enum logic [2:0] {
    HEADER,
    CHUNK,
    PARAM,
    CONFIG,
    REPLAY,
    DROP
  } state_t;

  state_t      state;
  logic        resync;
  logic        redeal;
  logic        set_taken;
  logic        half;
  logic [7:0]  remaining;
  logic        chunk_first;
  logic [1:0]  chunk_slice;
  logic [2:0]  pair_index;
  logic [63:0] pairs [5];
  logic [3:0]  replay_word;
  logic [1:0]  replay_slice;

  logic [9:0][31:0] kept_set;
  logic [31:0] coef_v0;
  logic [31:0] coef_v1;
  logic [47:0] coef_h0;
  logic [47:0] coef_h1;

  logic        abort;
  logic        deal_free;
  logic        order_bad;
  logic        deal_load;
  logic        consume;
  logic        error;

  // Input buffer
  // The FIFO's read enables take word_ready from the buffer's register. A
  // link reset has already emptied the FIFO, so the words held here belong
  // to the old stream and are dropped with the abort.
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;

  skid_buffer #(.WIDTH(65)) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (abort_link),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   ({word_last, word_data}),
    .out_valid (in_valid),
    .out_ready (consume),
    .out_data  ({in_last, in_data})
  );

  // Header fields
  logic [3:0]  header_type;
  logic [1:0]  header_slice;
  logic        header_first;
  logic [15:0] header_count;
  logic        chunk_ok;
  logic        param_ok;
  logic        config_ok;
  logic        frame_start;

  assign header_type  = in_data[63:60];
  assign header_slice = in_data[57:56];
  assign header_first = in_data[48];
  assign header_count = in_data[15:0];

  assign chunk_ok    = (header_type == 4'd3) & (header_count[15:8] == 8'd0) & (header_count[7:0] != 8'd0);
  assign param_ok    = (header_type == 4'd1) & (header_count == 16'd10);
  assign config_ok   = (header_type == 4'd2) & (header_count == 16'd5);
  assign frame_start = chunk_ok & (header_slice == 2'd0) & header_first;

  // Payload position
  logic final_word;
  logic final_pair;

  assign final_word = (remaining == 8'd1);
  assign final_pair = (remaining <= 8'd2);

  // Parameter-set range checks, the same as the slices'
  logic [31:0] set_word [10];
  logic        set_in_range;
  logic [7:0]  range_ok;

  always_comb begin
    for (int w = 0; w < 10; w++) begin
      set_word[w] = pairs[w / 2][32 * (w % 2) +: 32];
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      logic [7:0] field;
      field       = set_word[6 + r / 2][16 * (r % 2) +: 8];
      range_ok[r] = (field[3:0] <= field[7:4]) & (field[7:4] <= 4'd11);
    end
  end

  assign set_in_range = (set_word[0][9:0] >= 10'd96) & (set_word[0][9:0] <= 10'd640) & ~set_word[0][0]
                      & (set_word[0][26:16] >= 11'd2) & (set_word[0][26:16] <= 11'd1600)
                      & ~(set_word[1][8] & set_word[0][16])
                      & (set_word[1][6:0] >= 7'd96) & (set_word[1][6:0] <= 7'd120)
                      & (set_word[1][15:12] <= 4'd11)
                      & (set_word[1][19:16] <= 4'd11)
                      & (&range_ok);

  // Handshakes
  assign abort     = abort_timeout | abort_link;
  assign deal_free = ~deal_valid | deal_ready;

  always_comb begin
    consume   = 1'b0;
    deal_load = 1'b0;
    if (!abort) begin
      case (state)
        HEADER: begin
          consume = in_valid & ~redeal & ~(frame_start & ~in_last & (frame_full | order_bad));
        end
        CHUNK: begin
          deal_load = in_valid & deal_free;
          consume   = deal_load & (half | final_word);
        end
        PARAM, CONFIG, DROP: begin
          consume = in_valid;
        end
        REPLAY: begin
          deal_load = deal_free;
        end
        default: begin
          consume = 1'b0;
        end
      endcase
    end
  end

  // Frame queue push
  // The push leaves from a register to reach the queue's wide write
  // enables. The kept settings cannot change in a header clock, and the next
  // frame-start header comes two clocks later at the earliest, when full
  // already counts this push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_push <= 1'b0;
    end else begin
      frame_push <= consume & (state == HEADER) & frame_start & ~in_last;
    end
  end

  // Frame start held back by a full frame queue or a failed first-chunk check
  // The dealer's time-out also counts these clocks. A queue that fills with
  // frames the slices never start would otherwise stop the stream for good,
  // and after a failed check the time-out is the resynchronization: it comes
  // only after 4096 clocks without an advance, when every frame dealt before
  // the damage has left the slices, so the flush takes the damaged frame
  // alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_wait <= 1'b0;
    end else begin
      frame_wait <= ~abort & (state == HEADER) & ~redeal & in_valid & frame_start & ~in_last
                  & (frame_full | order_bad);
    end
  end

  // First chunks of slices 1 to 3 since the last frame start
  // A slice that lost its first chunk, or got two, decodes another frame than
  // slice 0 from then on, and with equal frame heights the scheduler cannot
  // see it. The next frame-start header then waits on the input for the
  // time-out's flush, and after the abort and the set's redeal it starts the
  // next frame. There is nothing to compare after reset or an abort
  // (order_check low).
  logic            order_check;
  logic [3:1][1:0] first_count;
  logic            frame_taken;
  logic            first_taken;

  assign frame_taken = consume & (state == HEADER) & frame_start & ~in_last;
  assign first_taken = consume & (state == HEADER) & chunk_ok & header_first & ~in_last;

  always_comb begin
    order_bad = 1'b0;
    for (int i = 1; i < 4; i++) begin
      order_bad = order_bad | (first_count[i] != 2'd1);
    end
    order_bad = order_bad & order_check;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_check <= 1'b0;
      first_count <= '0;
    end else if (abort) begin
      order_check <= 1'b0;
    end else if (frame_taken) begin
      order_check <= 1'b1;
      first_count <= '0;
    end else if (first_taken) begin
      for (int i = 1; i < 4; i++) begin
        if ((header_slice == 2'(i)) && (first_count[i] != 2'd2)) begin
          first_count[i] <= first_count[i] + 2'd1;
        end
      end
    end
  end

  // Malformed packets: unknown type or count, truncated, or too long
  always_comb begin
    error = 1'b0;
    case (state)
      HEADER: begin
        error = consume & (~(chunk_ok | param_ok | config_ok) | in_last);
      end
      CHUNK: begin
        error = consume & (final_word ? ~in_last : in_last);
      end
      PARAM, CONFIG: begin
        error = consume & (final_pair ? ~in_last : in_last);
      end
      default: begin
        error = 1'b0;
      end
    endcase
  end

  // Packet state
  // After reset and after an abort (resync) chunk packets are dropped until
  // the chunk of slice 0 with first set, so decoding restarts at a frame
  // start. Parameter sets and configurations are still taken meanwhile,
  // because they belong to the frame that follows. A chunk whose header
  // already carries link_last is malformed, is not dealt and starts no frame.
  // After an abort the kept set is dealt again (redeal) before the next
  // header is read: the flush has emptied the rate buffers, and a slice may
  // have lost a set on its way or been cut in the middle of loading one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HEADER;
      resync       <= 1'b1;
      redeal       <= 1'b0;
      half         <= 1'b0;
      remaining    <= '0;
      chunk_first  <= 1'b0;
      chunk_slice  <= '0;
      pair_index   <= '0;
      replay_word  <= '0;
      replay_slice <= '0;
      malformed    <= 1'b0;
    end else begin
      malformed <= error;

      // A link reset has emptied the FIFO, so the next word is a header
      if (abort_link) begin
        state  <= HEADER;
        resync <= 1'b1;
        redeal <= 1'b1;
      end else if (abort_timeout) begin
        resync <= 1'b1;
        redeal <= 1'b1;
        case (state)
          // The rest of the packet is still on its way
          CHUNK, PARAM, CONFIG: begin
            state <= DROP;
          end
          REPLAY: begin
            state <= HEADER;
          end
          default: begin
            state <= state;
          end
        endcase
      end else begin
        case (state)
          HEADER: begin
            half        <= 1'b0;
            pair_index  <= '0;
            replay_word <= '0;
            replay_slice <= '0;
            remaining   <= header_count[7:0];
            chunk_first <= header_first;
            chunk_slice <= header_slice;
            if (redeal) begin
              state <= REPLAY;
            end else if (consume) begin
              if (in_last) begin
                state <= HEADER;
              end else if (chunk_ok & resync & ~frame_start) begin
                state <= DROP;
              end else if (chunk_ok) begin
                state <= CHUNK;
                if (frame_start) begin
                  resync <= 1'b0;
                end
              end else if (param_ok) begin
                state <= PARAM;
              end else if (config_ok) begin
                state <= CONFIG;
              end else begin
                state <= DROP;
              end
            end
          end

          CHUNK: begin
            if (deal_load) begin
              half      <= ~half & ~final_word;
              remaining <= remaining - 8'd1;
              if (final_word && !in_last) begin
                state <= DROP;
              end else if (final_word || (half && in_last)) begin
                state <= HEADER;
              end
            end
          end

          PARAM, CONFIG: begin
            if (consume) begin
              pair_index <= pair_index + 3'd1;
              remaining  <= remaining - 8'd2;
              if (final_pair) begin
                if (!in_last) begin
                  state <= DROP;
                end else if (state == PARAM) begin
                  state <= REPLAY;
                end else begin
                  state <= HEADER;
                end
              end else if (in_last) begin
                state <= HEADER;
              end
            end
          end

          REPLAY: begin
            if (deal_load) begin
              if (replay_word == 4'd9) begin
                replay_word  <= '0;
                replay_slice <= replay_slice + 2'd1;
                if (replay_slice == 2'd3) begin
                  state  <= HEADER;
                  redeal <= 1'b0;
                end
              end else begin
                replay_word <= replay_word + 4'd1;
              end
            end
          end

          DROP: begin
            if (consume & in_last) begin
              state <= HEADER;
            end
          end

          default: begin
            state <= HEADER;
          end
        endcase
      end
    end
  end

  // Collected payload of a parameter set or panel configuration
  always_ff @(posedge clk) begin
    if (consume & ((state == PARAM) | (state == CONFIG))) begin
      pairs[pair_index] <= in_data;
    end
  end

  // Words to the dealer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deal_valid <= 1'b0;
    end else if (abort) begin
      deal_valid <= 1'b0;
    end else if (deal_load) begin
      deal_valid <= 1'b1;
    end else if (deal_ready) begin
      deal_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (deal_load) begin
      if (state == REPLAY) begin
        deal_data  <= redeal ? kept_set[replay_word] : set_word[replay_word];
        deal_kind  <= 2'd2;
        deal_slice <= replay_slice;
        deal_last  <= (replay_word == 4'd9);
      end else begin
        deal_data  <= half ? in_data[63:32] : in_data[31:0];
        deal_kind  <= {1'b0, chunk_first};
        deal_slice <= chunk_slice;
        deal_last  <= final_word | (half & in_last);
      end
    end
  end

  // Kept settings
  // A parameter set is taken in the clock after its last word was read, the
  // first clock of its deal, and is kept even if an abort comes in that clock
  // or while it is being dealt. A panel configuration is taken with its last
  // word, which is still on the input. Both are taken only if that word ends
  // the packet.
  logic set_commit;
  logic config_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_taken <= 1'b0;
    end else begin
      set_taken <= consume & (state == PARAM) & final_pair & in_last;
    end
  end

  assign set_commit    = set_taken & set_in_range;
  assign config_commit = consume & (state == CONFIG) & final_pair & in_last;

  // Only the bits of the set's fields are kept, and the others are dealt as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 10; w++) begin
        kept_set[w] <= SET_RESET[w];
      end
    end else if (set_commit) begin
      for (int w = 0; w < 10; w++) begin
        kept_set[w] <= set_word[w] & SET_MASK[w];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_v0 <= V0_RESET;
      coef_v1 <= V1_RESET;
      coef_h0 <= H0_RESET;
      coef_h1 <= H1_RESET;
    end else if (config_commit) begin
      coef_v0 <= set_word[0];
      coef_v1 <= set_word[1];
      coef_h0 <= {set_word[3][15:0], set_word[2]} & TAP_MASK;
      coef_h1 <= {set_word[3][31:16], in_data[31:0]} & TAP_MASK;
    end
  end

  assign frame_settings = {coef_h1, coef_h0, coef_v1, coef_v0, kept_set[1][8], kept_set[0][26:16], kept_set[0][9:0]};

endmodule
