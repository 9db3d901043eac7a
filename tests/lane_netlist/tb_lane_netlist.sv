// Lane latency on the netlist. The top-level bench napoli_tb drives the
// netlist of napoli_dsc with one case and checks its pixels, and this module
// counts the lane steps of every pixel from the partition's dec_valid to the
// lane's pix_valid. The nets it watches come from lane_probes.svh, which
// run_lane_netlist.py writes from the netlist.

`timescale 1ns / 1ps

module tb_lane_netlist;

  napoli_tb bench ();

  logic [3:0] dec_valid;
  logic [3:0] step;
  logic [3:0] pix_valid;

`include "lane_probes.svh"

  localparam int QUEUE = 1 << 14;

  int latency_limit;
  int step_before [4];
  int arrival [4][QUEUE];
  int arrival_head [4];
  int arrival_tail [4];
  int latency_min [4];
  int latency_max [4];
  int departures [4];
  int unequal_clocks;
  int errors;

  initial begin
    if (!$value$plusargs("latency=%d", latency_limit))
      latency_limit = 2573;
    for (int lane = 0; lane < 4; lane++) begin
      step_before[lane] = 0;
      arrival_head[lane] = 0;
      arrival_tail[lane] = 0;
      latency_min[lane] = 1 << 30;
      latency_max[lane] = -1;
      departures[lane] = 0;
    end
    unequal_clocks = 0;
    errors = 0;
  end

  // Counting starts with the core reset released, when the bench starts
  // its own output checks.
  always @(posedge bench.clk_core) begin
    if (bench.monitor_on && bench.core_rst_n) begin
      int latency [4];
      for (int lane = 0; lane < 4; lane++) begin
        if (step[lane] && dec_valid[lane]) begin
          if (arrival_tail[lane] - arrival_head[lane] == QUEUE) begin
            if (errors < 10)
              $display("LATENCY error: lane %0d holds more than %0d pixels", lane, QUEUE);
            errors++;
          end else begin
            arrival[lane][arrival_tail[lane] % QUEUE] = step_before[lane];
            arrival_tail[lane]++;
          end
        end

        latency[lane] = -1;
        if (pix_valid[lane]) begin
          departures[lane]++;
          if (arrival_head[lane] == arrival_tail[lane]) begin
            if (errors < 10)
              $display("LATENCY error at %0.1f ns: lane %0d sends a pixel that never arrived", $realtime, lane);
            errors++;
          end else begin
            latency[lane] = step_before[lane] - arrival[lane][arrival_head[lane] % QUEUE];
            arrival_head[lane]++;
            if (latency[lane] < latency_min[lane])
              latency_min[lane] = latency[lane];
            if (latency[lane] > latency_max[lane])
              latency_max[lane] = latency[lane];
            if (latency[lane] > latency_limit) begin
              if (errors < 10)
                $display("LATENCY error at %0.1f ns: lane %0d pixel %0d took %0d steps, limit %0d",
                         $realtime, lane, departures[lane] - 1, latency[lane], latency_limit);
              errors++;
            end
          end
        end

        if (step[lane])
          step_before[lane]++;
      end

      if (pix_valid != 4'b0000 && (pix_valid != 4'b1111 || latency[1] != latency[0] || latency[2] != latency[0]
                                   || latency[3] != latency[0])) begin
        if (errors < 10)
          $display("LATENCY error at %0.1f ns: lanes differ, pix_valid %b, steps %0d %0d %0d %0d", $realtime,
                   pix_valid, latency[0], latency[1], latency[2], latency[3]);
        unequal_clocks++;
        errors++;
      end
    end
  end

  final begin
    for (int lane = 0; lane < 4; lane++) begin
      $display("FIGURE lane%0d_pixels %0d", lane, departures[lane]);
      $display("FIGURE lane%0d_latency_min %0d", lane, latency_min[lane]);
      $display("FIGURE lane%0d_latency_max %0d", lane, latency_max[lane]);
      $display("FIGURE lane%0d_steps %0d", lane, step_before[lane]);
      if (arrival_tail[lane] != arrival_head[lane]) begin
        $display("LATENCY error: lane %0d still holds %0d pixels at the end", lane,
                 arrival_tail[lane] - arrival_head[lane]);
        errors++;
      end
      if (departures[lane] == 0 || departures[lane] != bench.entry_count) begin
        $display("LATENCY error: lane %0d sent %0d pixels, the case has %0d", lane, departures[lane],
                 bench.entry_count);
        errors++;
      end
    end
    $display("FIGURE lane_unequal_clocks %0d", unequal_clocks);
    $display("LATENCY %s: %0d errors, limit %0d steps", errors == 0 ? "PASS" : "FAIL", errors, latency_limit);
  end

endmodule
