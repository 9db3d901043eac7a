// Testbench of the synchronizer and reset synchronizer wrappers

`timescale 1ns/1ps

module tb_common;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic [3:0] d = 4'd0;
  logic [3:0] q;
  logic [3:0] q_set;
  logic rst_out_n;
  int failures = 0;

  always #4.2 clk = ~clk;

  napoli_sync #(.WIDTH(4)) u_sync (.clk (clk), .rst_n (rst_n), .d (d), .q (q));
  napoli_sync #(.WIDTH(4), .RESET_VALUE(4'b1010)) u_sync_set (.clk (clk), .rst_n (rst_n), .d (d), .q (q_set));
  napoli_reset_sync u_reset_sync (.clk (clk), .rst_in_n (rst_n), .test_mode (test_mode), .rst_out_n (rst_out_n));

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("FAIL at %0t: %s", $time, message);
      failures++;
    end
  endtask

  initial begin
    // assertion is asynchronous, between clock edges
    @(negedge clk);
    #1 rst_n = 1'b0;
    #0.5;
    check(rst_out_n === 1'b0, "reset not asserted at once");
    check(q === 4'd0 && q_set === 4'b1010, "synchronizer reset values");

    // release: the output follows after two rising edges
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1 check(rst_out_n === 1'b0, "reset released after one edge");
    @(posedge clk);
    #0.1 check(rst_out_n === 1'b1, "reset not released after two edges");

    // data cross in two edges
    @(negedge clk);
    d = 4'b0110;
    @(posedge clk);
    #0.1 check(q === 4'd0, "data through after one edge");
    @(posedge clk);
    #0.1 check(q === 4'b0110 && q_set === 4'b0110, "data not through after two edges");

    // test mode: the reset port drives the domain directly
    @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    #0.5 check(rst_out_n === 1'b0, "test mode: reset not passed");
    #1 rst_n = 1'b1;
    #0.5 check(rst_out_n === 1'b1, "test mode: release not passed straight through");

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
