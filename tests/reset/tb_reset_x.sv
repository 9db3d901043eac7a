// Four-state reset check of napoli_dsc: no control output unknown after reset
`timescale 1ns / 1ps

module tb_reset_x;

  localparam int RESET_CLOCKS = 8;
  localparam int RUN_CLOCKS   = 100;

  logic clk_core    = 1'b0;
  logic clk_link    = 1'b0;
  logic jtag_tck    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic link_rst_n  = 1'b0;
  logic jtag_trst_n = 1'b0;

  logic         link_ready;
  logic [3:0]   pix_valid;
  logic [119:0] pix_data;
  logic [3:0]   pix_line_start;
  logic [3:0]   pix_frame_start;
  logic         irq_stream_error;
  logic         jtag_tdo;
  logic [21:0]  scan_out;

  always #4.2   clk_core = ~clk_core;
  always #5.555 clk_link = ~clk_link;
  always #25    jtag_tck = ~jtag_tck;

  // Link idle, TAP held in Test-Logic-Reset by TMS, function mode
  napoli_dsc u_dut (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .core_rst_n       (core_rst_n),
    .link_rst_n       (link_rst_n),
    .link_valid       (1'b0),
    .link_ready       (link_ready),
    .link_data        (64'd0),
    .link_last        (1'b0),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_line_start   (pix_line_start),
    .pix_frame_start  (pix_frame_start),
    .irq_stream_error (irq_stream_error),
    .jtag_tck         (jtag_tck),
    .jtag_trst_n      (jtag_trst_n),
    .jtag_tms         (1'b1),
    .jtag_tdi         (1'b0),
    .jtag_tdo         (jtag_tdo),
    .test_mode        (1'b0),
    .test_scan_en     (1'b0),
    .scan_in          (22'd0),
    .scan_out         (scan_out)
  );

  // pix_data is only defined while its lane's pix_valid is high, so it is
  // checked in those clocks alone and its unknown bits are counted apart.
  int checks;
  int errors;
  int data_unknown;
  bit checking;

  task automatic check(string name, logic [31:0] value, int width);
    checks++;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        errors++;
        if (errors <= 20) begin
          $display("RESET X: %s[%0d] is %b at %t", name, i, value[i], $realtime);
        end
      end
    end
  endtask

  task automatic check_all;
    check("link_ready", link_ready, 1);
    check("pix_valid", pix_valid, 4);
    check("pix_line_start", pix_line_start, 4);
    check("pix_frame_start", pix_frame_start, 4);
    check("irq_stream_error", irq_stream_error, 1);
    check("jtag_tdo", jtag_tdo, 1);
    check("scan_out", scan_out, 22);
    for (int lane = 0; lane < 4; lane++) begin
      if (pix_valid[lane] === 1'b1) begin
        check($sformatf("pix_data lane %0d", lane), pix_data[30 * lane +: 30], 30);
      end
    end
    data_unknown = 0;
    for (int i = 0; i < 120; i++) begin
      data_unknown += (pix_data[i] !== 1'b0 && pix_data[i] !== 1'b1);
    end
  endtask

  // Every clock's falling edge, once the resets have been held for two core clocks
  always @(negedge clk_core) if (checking) check_all();
  always @(negedge clk_link) if (checking) check_all();
  always @(negedge jtag_tck) if (checking) check_all();

  initial begin
    $timeformat(-9, 1, " ns", 0);
    checks = 0;
    errors = 0;
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CLOCKS - 2) @(posedge clk_core);
    @(negedge jtag_tck);
    core_rst_n  = 1'b1;
    link_rst_n  = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (RUN_CLOCKS) @(posedge clk_core);
    @(negedge clk_core);
    $display("RESET at the end: link_ready %b, pix_valid %b, irq_stream_error %b, jtag_tdo %b, scan_out %h",
             link_ready, pix_valid, irq_stream_error, jtag_tdo, scan_out);
    $display("RESET pix_data bits unknown at the end: %0d of 120 (not checked while pix_valid is low)",
             data_unknown);
    $display("RESET %0d checks, %0d unknown control bits", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
