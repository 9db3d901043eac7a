// Two-port 512x32 memory, written on port A and read on port B

module napoli_sram_2p_512x32 (
  input  logic        clk,

  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic [8:0]  bist_write_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_read,
  input  logic [8:0]  bist_read_addr
);

  logic [31:0] macro_dout;
  logic        read_taken;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_write_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_read_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // Read capture
  // The macro output settles late in the cycle after the request, so it is
  // registered here and never used combinationally.
  always_ff @(posedge clk) begin
    read_taken <= bist_en ? bist_read : read;
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rdata <= macro_dout;
    end
  end

endmodule
