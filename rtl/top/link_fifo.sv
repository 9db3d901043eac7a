// Eight-entry asynchronous FIFO from clk_link to clk_core, 64 data bits and link_last.
// Each side is reset by either domain's reset (write_rst_n and read_rst_n come
// from synchronizers of core_rst_n & link_rst_n), so both pointers are cleared
// together and no stale or repeated word can reach the parser. The core side
// sees a link reset as a drop of read_side_up and answers with link_abort.

module link_fifo (
  input  logic        clk_link,
  input  logic        write_rst_n,
  input  logic        packet_rst_n,
  input  logic        clk_core,
  input  logic        read_rst_n,
  input  logic        core_rst_n,

  input  logic        link_valid,
  output logic        link_ready,
  input  logic [63:0] link_data,
  input  logic        link_last,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_last,

  input  logic        traffic_stop,
  output logic        link_abort
);

  logic [8*65-1:0] entries;
  logic [3:0]      write_gray;
  logic [3:0]      read_gray;
  logic            read_side_up;
  logic            link_up;
  logic            link_up_seen;

  link_fifo_write u_write (
    .clk          (clk_link),
    .rst_n        (write_rst_n),
    .packet_rst_n (packet_rst_n),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .link_last    (link_last),
    .entries      (entries),
    .write_gray   (write_gray),
    .read_gray    (read_gray),
    .read_side_up (read_side_up),
    .traffic_stop (traffic_stop)
  );

  link_fifo_read u_read (
    .clk          (clk_core),
    .rst_n        (read_rst_n),
    .entries      (entries),
    .write_gray   (write_gray),
    .read_gray    (read_gray),
    .read_side_up (read_side_up),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_last    (word_last)
  );

  // Link reset seen from the core logic
  // read_side_up drops asynchronously with any link reset, however short, and
  // rises two clocks after the release, so the synchronizer cannot miss it.
  napoli_sync u_link_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_side_up),
    .q     (link_up)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_up_seen <= 1'b0;
      link_abort   <= 1'b0;
    end else begin
      link_up_seen <= link_up;
      link_abort   <= link_up_seen & ~link_up;
    end
  end

endmodule
