// Line-buffer control. The memory is read and written on alternate clocks.
// Reads run ahead of the decoder as a stream of previous-line words into a
// short queue whose first three entries are the window of the next group;
// stage 1 drops one or two words from its front. A word may be read once the
// line before has written it, which we see from two running counts of words
// read and written in the frame. Writes come from a small queue of finished
// words, two pixels each, assembled from the reconstructed groups.

module slice_line_buffer_ctrl #(
  // Six words, three beyond the window. With five, a two-word drop on a
  // write turn leaves the next window a word short, and slices whose turn
  // flags differ in phase then stall the lockstep by turns.
  parameter int DEPTH       = 6,
  parameter int WRITE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         abort,
  input  logic         frame_start,
  input  logic [8:0]   half_width,
  input  logic [10:0]  frame_lines,

  input  logic         advance,
  input  logic [1:0]   drop,
  output logic [119:0] window,
  output logic [2:0]   window_supply,

  input  logic         group_done,
  input  logic         group_odd,
  input  logic         group_second,
  input  logic         group_luma_only,
  input  logic [8:0]   group_address,
  input  logic         group_tag,
  input  logic         frame_tag,
  input  logic [29:0]  store_luma,
  input  logic [19:0]  store_cb,
  input  logic [19:0]  store_cr,

  output logic         busy,

  output logic         lb_req,
  output logic         lb_write,
  output logic [8:0]   lb_addr,
  output logic [63:0]  lb_wdata,
  output logic [63:0]  lb_wmask,
  input  logic [63:0]  lb_rdata
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int QUEUE_BITS = $clog2(WRITE_DEPTH + 1);

  localparam logic [63:0] LUMA_MASK   = 64'h3ff0_0000_3ff0_0000;
  localparam logic [63:0] CHROMA_MASK = 64'h3ff0_0000_3fff_ffff;

  // Read stream
  logic                  read_active;
  logic [8:0]            read_word;
  logic [10:0]           read_line;
  logic [9:0]            read_total;
  logic [9:0]            write_total;
  logic                  read_first;
  logic                  read_second;
  logic                  read_issued;
  logic                  read_wanted;
  logic                  read_go;
  logic                  write_go;
  logic                  write_turn;

  // Word queue
  logic [39:0]           entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;
  logic [COUNT_BITS-1:0] kept_after_drop;
  logic [1:0]            drop_held;
  logic                  drop_one;
  logic                  drop_two;
  logic                  consume;
  logic                  shift_one;
  logic                  shift_two;
  logic [DEPTH-1:0]      insert_plain;
  logic [DEPTH-1:0]      insert_after_drop;
  logic [DEPTH-1:0]      insert;
  logic [COUNT_BITS+1:0] occupancy;
  logic [39:0]           arriving;

  // Write queue
  logic                  store_valid;
  logic                  store_odd;
  logic                  store_second;
  logic                  store_luma_only;
  logic [8:0]            store_address;
  logic                  store_tag;
  logic                  store;
  logic [9:0]            store_cb_first;
  logic [9:0]            store_cr_first;
  logic                  group_clk;
  logic [49:0]           pending [WRITE_DEPTH];
  logic [QUEUE_BITS-1:0] pending_count;
  logic [QUEUE_BITS-1:0] pending_kept;
  logic [29:0]           carry;
  logic [49:0]           first_word;
  logic [49:0]           second_word;
  logic [1:0]            push_count;

  logic                  data_clk;
  logic [39:0]           write_data;
  logic                  write_luma_only;
  logic                  entry_clk;
  logic                  pending_clk;
  logic                  carry_clk;

  assign arriving = {lb_rdata[29:20], lb_rdata[61:52], lb_rdata[19:10], lb_rdata[9:0]};

  for (genvar i = 0; i < 3; i++) begin : g_window
    assign window[40*i +: 40] = entry[i];
  end

  // The supply counts the words held and those arriving in the next two
  // clocks, but not a read issued in this clock, which would reach the
  // window too late for the neighbour setup.
  assign read_issued   = lb_req & ~lb_write;
  assign window_supply = 3'(count + COUNT_BITS'(read_second) + COUNT_BITS'(read_first));

  // Drops of the group being parsed
  // The group's drop is registered in every clock. The group position stays
  // still in the clock before an advance, because the advances come at
  // least three clocks apart and a new line opens at least two clocks before
  // its first advance, so at the advance the register holds the drop of
  // that group. The advance then only selects between decodes that are
  // ready, which keeps it off the queue's adders.
  always_ff @(posedge clk) begin
    drop_held <= drop;
    drop_one  <= drop == 2'd1;
    drop_two  <= drop == 2'd2;
  end

  assign consume         = advance & (drop_one | drop_two);
  assign shift_one       = advance & drop_one;
  assign shift_two       = advance & drop_two;
  assign kept_after_drop = count - COUNT_BITS'(drop_held);
  assign kept            = advance ? kept_after_drop : count;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      insert_plain[i]      = read_second & (count == COUNT_BITS'(i));
      insert_after_drop[i] = read_second & (kept_after_drop == COUNT_BITS'(i));
    end
  end

  assign insert = advance ? insert_after_drop : insert_plain;

  // Room is counted for every word in flight, so the queue never overflows.
  // Words that stage 1 drops in this clock are not counted as free yet.
  assign occupancy   = (COUNT_BITS+2)'(count) + (COUNT_BITS+2)'(read_second) + (COUNT_BITS+2)'(read_first)
                     + (COUNT_BITS+2)'(read_issued);
  assign read_wanted = read_active & (read_total != write_total) & (occupancy < (COUNT_BITS+2)'(DEPTH));
  assign read_go     = ~write_turn & read_wanted;
  assign write_go    = write_turn & (pending_count != '0);

  assign busy = lb_req | read_first | read_second | read_wanted | store_valid | (pending_count != '0);

  // Memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_req     <= 1'b0;
      lb_write   <= 1'b0;
      lb_addr    <= 9'd0;
      write_turn <= 1'b0;
    end else begin
      write_turn <= ~write_turn;
      lb_req     <= (read_go | write_go) & ~abort & ~frame_start;
      lb_write   <= write_go;
      if (write_go) begin
        lb_addr <= pending[0][48:40];
      end else if (read_go) begin
        lb_addr <= read_word;
      end
    end
  end

  napoli_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (test_scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data      <= pending[0][39:0];
    write_luma_only <= pending[0][49];
  end

  assign lb_wdata = {2'b00, write_data[29:20], 20'd0, 2'b00, write_data[39:30], write_data[19:0]};
  assign lb_wmask = write_luma_only ? LUMA_MASK : CHROMA_MASK;

  // Read stream position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word   <= 9'd0;
      read_line   <= 11'd0;
      read_total  <= 10'd0;
      write_total <= 10'd0;
      read_first  <= 1'b0;
      read_second <= 1'b0;
    end else if (abort || frame_start) begin
      read_active <= frame_start & ~abort;
      read_word   <= 9'd0;
      read_line   <= 11'd0;
      read_total  <= 10'd0;
      write_total <= 10'd0;
      read_first  <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first  <= read_issued;
      read_second <= read_first;
      if (write_go) begin
        write_total <= write_total + 10'd1;
      end
      if (read_go) begin
        read_total <= read_total + 10'd1;
        if (read_word == half_width - 9'd1) begin
          read_word <= 9'd0;
          read_line <= read_line + 11'd1;
          if (read_line + 11'd2 == frame_lines) begin
            read_active <= 1'b0;
          end
        end else begin
          read_word <= read_word + 9'd1;
        end
      end
    end
  end

  // Word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (abort || frame_start) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_BITS'(read_second);
    end
  end

  napoli_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (consume | read_second),
    .test_enable (test_scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert[i]) begin
        entry[i] <= arriving;
      end else if (shift_two) begin
        entry[i] <= (i + 2 < DEPTH) ? entry[(i + 2) % DEPTH] : entry[i];
      end else if (shift_one) begin
        entry[i] <= (i + 1 < DEPTH) ? entry[(i + 1) % DEPTH] : entry[i];
      end
    end
  end

  // Reconstructed group
  // The group's position is registered here, next to the write queue, in the
  // clock after stage 3. The recent pixels still hold the group then. A
  // group of a frame that has since ended is not stored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (abort) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= group_done;
    end
  end

  napoli_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_done),
    .test_enable (test_scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    store_odd       <= group_odd;
    store_second    <= group_second;
    store_luma_only <= group_luma_only;
    store_address   <= group_address;
    store_tag       <= group_tag;
  end

  // The group's first chroma position is the newest recent one in an odd
  // group and the one before it in an even group.
  assign store          = store_valid & (store_tag == frame_tag);
  assign store_cb_first = store_odd ? store_cb[9:0] : store_cb[19:10];
  assign store_cr_first = store_odd ? store_cr[9:0] : store_cr[19:10];

  // Words of a reconstructed group
  // An even group completes the word of its first two pixels and leaves its
  // third for the next group; an odd group completes one word with that pixel
  // and a second one unless its last pixels lie beyond the slice.
  always_comb begin
    if (store_odd) begin
      first_word  = {store_luma_only, store_address, carry[29:20], store_luma[9:0], carry[19:0]};
      second_word = {store_luma_only, store_address + 9'd1, store_luma[19:10], store_luma[29:20],
                     store_cb_first, store_cr_first};
      push_count  = store_second ? 2'd2 : 2'd1;
    end else begin
      first_word  = {store_luma_only, store_address, store_luma[9:0], store_luma[19:10],
                     store_cb_first, store_cr_first};
      second_word = first_word;
      push_count  = 2'd1;
    end
  end

  napoli_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (store & ~store_odd),
    .test_enable (test_scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= {store_luma[29:20], store_cb[9:0], store_cr[9:0]};
  end

  // Write queue
  assign pending_kept = write_go ? pending_count - QUEUE_BITS'(1) : pending_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else if (abort || frame_start) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_kept + (store ? QUEUE_BITS'(push_count) : '0);
    end
  end

  napoli_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (store | write_go),
    .test_enable (test_scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (store && QUEUE_BITS'(i) == pending_kept) begin
        pending[i] <= first_word;
      end else if (store && push_count == 2'd2 && QUEUE_BITS'(i) == pending_kept + QUEUE_BITS'(1)) begin
        pending[i] <= second_word;
      end else if (write_go) begin
        pending[i] <= (i + 1 < WRITE_DEPTH) ? pending[(i + 1) % WRITE_DEPTH] : pending[i];
      end
    end
  end

endmodule
