// Scan shift bench: every chain of a stitched netlist shifts at once
//
// scan_dut is written by scripts/scan_shift.py around the level's netlist, in
// shift mode, with one clock for every scanned root. lengths.hex and
// ports.hex give each chain's flop count and scan port, in the bench's chain
// order. With +function the wrapper holds test_scan_en low, and every
// scan_out must read 0 at every check instead of the chain's stream.
module tb_scan_shift;

  parameter int CHAINS = 1;
  localparam time HALF_PERIOD = 25ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  int length [CHAINS];
  int port   [CHAINS];
  int checks [CHAINS];
  int misses [CHAINS];
  int first_miss [CHAINS];

  scan_dut u_dut (
    .clk       (clk),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // Bit k of a chain's stream: blocks of zeros, ones, alternating and
  // pseudo-random bits, each eight bits longer than the chain, so a chain
  // one flop too long or too short fails at the first change of block.
  function automatic logic stream_bit(int chain, int k);
    int block;
    logic [31:0] mixed;
    block = length[chain] + 8;
    mixed = (k + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 15);
    case (k / block)
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return k[0];
      default: return mixed[7];
    endcase
  endfunction

  int longest;
  int clocks;
  int failed;
  bit function_mode;

  initial begin
    function_mode = $test$plusargs("function");
    $readmemh("lengths.hex", length);
    $readmemh("ports.hex", port);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has no length", c);
      end
      longest = length[c] > longest ? length[c] : longest;
      checks[c] = 0;
      misses[c] = 0;
      first_miss[c] = -1;
    end
    clocks = 4 * (longest + 8) + longest;

    // Bit k goes in before rising edge k+1, and a chain of L flops shows it
    // after rising edge k+L. Inputs change and outputs are read at the
    // falling edge.
    for (int k = 0; k < clocks; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        chain_in[c] = stream_bit(c, k);
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (k + 1 >= length[c]) begin
          checks[c]++;
          if (chain_out[c] !== (function_mode ? 1'b0 : stream_bit(c, k + 1 - length[c]))) begin
            misses[c]++;
            if (first_miss[c] < 0) begin
              first_miss[c] = k + 1;
            end
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d mismatches, first at clock %0d",
               port[c], length[c], checks[c], misses[c], first_miss[c]);
      if (misses[c] != 0 || checks[c] < 4 * (length[c] + 8)) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d clocks%s", CHAINS, clocks,
               function_mode ? ", scan_out low in function mode" : "");
    end else begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
