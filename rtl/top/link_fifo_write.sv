// Link FIFO write side in clk_link: storage, write pointer and link_ready.
// It is reset by either reset (rst_n), while the in-packet flag follows
// link_rst_n alone (packet_rst_n), so after a core reset that came inside a
// packet the words up to and including the next link_last are taken and
// dropped.

module link_fifo_write (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          packet_rst_n,

  input  logic          link_valid,
  output logic          link_ready,
  input  logic [63:0]   link_data,
  input  logic          link_last,

  output logic [8*65-1:0] entries,
  output logic [3:0]    write_gray,
  input  logic [3:0]    read_gray,
  input  logic          read_side_up,
  input  logic          traffic_stop
);

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray_next;
  logic [3:0] read_gray_synced;
  logic       core_up;
  logic       stop;
  logic       accept;
  logic       write;
  logic       drop;
  logic       full_next;
  logic       in_packet;
  logic       packet_open;

  // Crossings from clk_core
  napoli_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  napoli_sync u_core_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_side_up),
    .q     (core_up)
  );

  napoli_sync u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (traffic_stop),
    .q     (stop)
  );

  // Accept and drop
  assign accept = link_valid & link_ready;
  assign drop   = in_packet & ~packet_open;
  assign write  = accept & ~drop;

  always_ff @(posedge clk or negedge packet_rst_n) begin
    if (!packet_rst_n) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= ~link_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (write) begin
      packet_open <= ~link_last;
    end
  end

  // Storage
  // Each entry has its own write enable and a constant slice, because a
  // variable part-select on the left was read by Yosys as a bitwise mux that
  // did not keep the other entries.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (write && write_pointer[2:0] == 3'(entry)) begin
        entries[entry*65 +: 65] <= {link_last, link_data};
      end
    end
  end

  // Pointer and full flag
  assign write_pointer_next = write_pointer + {3'd0, write};
  assign write_gray_next    = write_pointer_next ^ (write_pointer_next >> 1);
  assign full_next          = (write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      link_ready    <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_gray_next;
      link_ready    <= core_up & ~stop & ~full_next;
    end
  end

endmodule
