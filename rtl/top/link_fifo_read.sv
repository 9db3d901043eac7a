// Link FIFO read side in clk_core, with a registered output word

module link_fifo_read (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [8*65-1:0] entries,
  input  logic [3:0]      write_gray,
  output logic [3:0]      read_gray,
  output logic            read_side_up,

  output logic            word_valid,
  input  logic            word_ready,
  output logic [63:0]     word_data,
  output logic            word_last
);

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       load;

  napoli_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty             = (read_gray == write_gray_synced);
  assign load              = ~empty & (~word_valid | word_ready);
  assign read_pointer_next = read_pointer + {3'd0, load};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_side_up <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_side_up <= 1'b1;
      if (load) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  // The entry is stable here: the write pointer that made it visible was
  // synchronized two clocks after the entry was written.
  always_ff @(posedge clk) begin
    if (load) begin
      {word_last, word_data} <= entries[read_pointer[2:0]*65 +: 65];
    end
  end

endmodule
