// Lane-level bench: four upsampler lanes wired as in the top level, fed with
// the slices' dec_ pixels by a model of the decode scheduler. It compares
// the pix_ outputs with the reference model's pixels and counts, for every
// pixel, the steps from its arrival on dec_ to its departure from the pins.
//
// Plusargs: +dir=<stimulus folder> +seed=<n> +stall=<percent of slots held>
// +hold=<percent of drain clocks held> +bist (March test after the frames)
// +expect_fail=<hex BIST fail bits> +print=<errors printed>
// +dump (lane 0's chroma memory) +trace (its accesses)

`timescale 1ns / 1ps

module tb_upsampler_lanes;

  parameter int CHROMA_TAPS = 4;

  localparam int LATENCY    = 2573;
  localparam int MAX_STEPS  = 1 << 17;
  localparam int MAX_FRAMES = 16;
  localparam int TIMEOUT    = 200000;

  // Clock and reset
  // The reset starts high so that its fall is an event for the lanes'
  // flip-flops, which see no clock edge while their clock gate is closed.
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // Lanes
  logic           step = 1'b0;
  logic           frame_begin = 1'b0;
  logic           chroma_format = 1'b0;
  logic [9:0]     slice_width = '0;
  logic [10:0]    pic_height = '0;
  logic [31:0]    coef_v0 = '0;
  logic [31:0]    coef_v1 = '0;
  logic [47:0]    coef_h0 = '0;
  logic [47:0]    coef_h1 = '0;
  logic [135:0]   dec = '0;
  logic           bist_start = 1'b0;

  logic [79:0]    seam_to_left;
  logic [79:0]    seam_to_right;
  logic [3:0]     pix_valid;
  logic [119:0]   pix_data;
  logic [3:0]     pix_line_start;
  logic [3:0]     pix_frame_start;
  logic [3:0]     empty;
  logic [3:0]     bist_done;
  logic [7:0]     bist_fail;

  genvar lane;

  for (lane = 0; lane < 4; lane++) begin : g_lane
    upsampler_lane #(.CHROMA_TAPS(CHROMA_TAPS)) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_scan_en     (1'b0),
      .step             (step),
      .frame_begin      (frame_begin),
      .chroma_format    (chroma_format),
      .slice_width      (slice_width),
      .pic_height       (pic_height),
      .coef_v0          (coef_v0),
      .coef_v1          (coef_v1),
      .coef_h0          (coef_h0),
      .coef_h1          (coef_h1),
      .dec_valid        (dec[34 * lane + 33]),
      .dec_luma         (dec[34 * lane + 20 +: 10]),
      .dec_cb           (dec[34 * lane + 10 +: 10]),
      .dec_cr           (dec[34 * lane +: 10]),
      .dec_chroma_valid (dec[34 * lane + 30]),
      .dec_line_start   (dec[34 * lane + 31]),
      .dec_frame_start  (dec[34 * lane + 32]),
      .seam_from_left   ((lane == 0) ? 20'd0 : seam_to_right[20 * ((lane + 3) % 4) +: 20]),
      .seam_from_right  ((lane == 3) ? 20'd0 : seam_to_left[20 * ((lane + 1) % 4) +: 20]),
      .seam_to_left     (seam_to_left[20 * lane +: 20]),
      .seam_to_right    (seam_to_right[20 * lane +: 20]),
      .is_left_edge     (lane == 0),
      .is_right_edge    (lane == 3),
      .pix_valid        (pix_valid[lane]),
      .pix_data         (pix_data[30 * lane +: 30]),
      .pix_line_start   (pix_line_start[lane]),
      .pix_frame_start  (pix_frame_start[lane]),
      .empty            (empty[lane]),
      .bist_start       (bist_start),
      .bist_done        (bist_done[lane]),
      .bist_fail        (bist_fail[2 * lane +: 2])
    );
  end

  // Stimulus
  logic [63:0]  settings [MAX_FRAMES * 8];
  logic [135:0] steps [MAX_STEPS];
  logic [127:0] expected [MAX_STEPS];
  logic [31:0]  counts [3];
  string        folder;
  int           seed;
  int           stall_percent;
  int           hold_percent;
  int           print_limit;
  logic [7:0]   expect_fail;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 0;
    end
    if (!$value$plusargs("print=%d", print_limit)) begin
      print_limit = 20;
    end
    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      expect_fail = '0;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/steps.hex"}, steps);
    $readmemh({folder, "/expected.hex"}, expected);
  end

  // Scheduler model
  // Inputs change on the falling edge. A slot is three step clocks with the
  // group's pixels on dec_; a stall holds the scheduler for a few clocks
  // between slots. After the frame's last slot the lanes step every clock
  // until they are empty, as the decode scheduler drains them.
  int  frame_index = 0;
  int  slot_clock = 0;
  int  groups_left = 0;
  int  errors = 0;
  int  stall_clocks = 0;
  int  drain_clocks = 0;
  int  hold_clocks = 0;
  bit  all_done = 1'b0;
  bit  reset_done = 1'b0;
  logic empty_before = 1'b1;

  function automatic int draw(input int limit);
    return $urandom % limit;
  endfunction

  task automatic falling;
    @(negedge clk);
  endtask

  task automatic slot;
    for (int c = 0; c < 3; c++) begin
      falling();
      step <= 1'b1;
      dec  <= steps[slot_clock];
      slot_clock++;
    end
  endtask

  task automatic idle(input int clocks);
    for (int c = 0; c < clocks; c++) begin
      falling();
      step <= 1'b0;
      dec  <= '0;
    end
  endtask

  initial begin
    void'($urandom(seed));
    falling();
    rst_n <= 1'b0;
    repeat (4) falling();
    rst_n       <= 1'b1;
    reset_done  <= 1'b1;
    repeat (4) falling();

    for (frame_index = 0; frame_index < int'(counts[0]); frame_index++) begin
      while (!(&empty)) begin
        falling();
      end
      falling();
      groups_left   = int'(settings[8 * frame_index]);
      chroma_format <= settings[8 * frame_index + 1][0];
      slice_width   <= settings[8 * frame_index + 2][9:0];
      pic_height    <= settings[8 * frame_index + 3][10:0];
      coef_v0       <= settings[8 * frame_index + 4][31:0];
      coef_v1       <= settings[8 * frame_index + 5][31:0];
      coef_h0       <= settings[8 * frame_index + 6][47:0];
      coef_h1       <= settings[8 * frame_index + 7][47:0];
      frame_begin   <= 1'b1;
      falling();
      frame_begin <= 1'b0;
      idle(4);
      while (groups_left > 0) begin
        if (draw(100) < stall_percent) begin
          int clocks;
          clocks = 1 + draw(6);
          stall_clocks += clocks;
          idle(clocks);
        end
        slot();
        groups_left--;
      end
      // drain: the step of each clock follows empty of the clock before
      empty_before = &empty;
      forever begin
        falling();
        dec <= '0;
        if (empty_before) begin
          step <= 1'b0;
          break;
        end
        if (draw(100) < hold_percent) begin
          step <= 1'b0;
          hold_clocks++;
        end else begin
          step <= 1'b1;
          drain_clocks++;
        end
        empty_before = &empty;
      end
    end
    idle(4);
    all_done = 1'b1;
  end

  // Checker
  // step_before is the number of step clocks before the current clock. A
  // pixel arriving in clock a and leaving in clock d has spent
  // step_before(d) - step_before(a) steps in the lane.
  int step_before = 0;
  int clock_count = 0;
  localparam int QUEUE = 8192;

  int arrival [4][QUEUE];
  int arrival_head [4];
  int arrival_tail [4];

  initial begin
    for (int i = 0; i < 4; i++) begin
      arrival_head[i] = 0;
      arrival_tail[i] = 0;
    end
  end

  int out_index = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int checked_pixels = 0;
  int first_line_pixels = 0;
  int last_line_pixels = 0;
  int line_of_frame = 0;
  int lines_in_frame = 0;
  int out_frame = 0;
  int out_frame_entries = 0;

  always @(posedge clk) begin
    if (reset_done) begin
      clock_count++;
      if (step) begin
        for (int i = 0; i < 4; i++) begin
          if (dec[34 * i + 33]) begin
            arrival[i][arrival_tail[i] % QUEUE] = step_before;
            arrival_tail[i]++;
          end
        end
      end

      if ((^{pix_valid, pix_line_start, pix_frame_start, empty, bist_done}) === 1'bx) begin
        $display("ERROR: clock %0d: unknown control output %b %b %b %b %b", clock_count, pix_valid,
                 pix_line_start, pix_frame_start, empty, bist_done);
        errors++;
      end
      if (pix_valid != 4'b0000 && pix_valid != 4'b1111) begin
        $display("ERROR: " , "clock %0d: pix_valid %b differs between lanes", clock_count, pix_valid);
        errors++;
      end
      for (int i = 0; i < 4; i++) begin
        if (!pix_valid[i] && ({pix_data[30 * i +: 30], pix_line_start[i], pix_frame_start[i]} !== '0)) begin
          $display("ERROR: " , "clock %0d lane %0d: outputs not zero without pix_valid", clock_count, i);
          errors++;
        end
      end

      if (pix_valid[0]) begin
        int latency [4];
        if (pix_frame_start[0]) begin
          line_of_frame  = 0;
          lines_in_frame = int'(settings[8 * out_frame + 3]);
          out_frame++;
        end else if (pix_line_start[0]) begin
          line_of_frame++;
        end
        for (int i = 0; i < 4; i++) begin
          logic [31:0] want;
          logic [31:0] got;
          if (arrival_head[i] == arrival_tail[i]) begin
            $display("ERROR: " , "clock %0d lane %0d: pixel left that never arrived", clock_count, i);
            errors++;
            latency[i] = -1;
          end else begin
            latency[i] = step_before - arrival[i][arrival_head[i] % QUEUE];
            arrival_head[i]++;
          end
          if (latency[i] < latency_min) latency_min = latency[i];
          if (latency[i] > latency_max) latency_max = latency[i];
          if (latency[i] != LATENCY) begin
            if (errors < print_limit) begin
              $display("ERROR: " , "clock %0d lane %0d: latency %0d steps", clock_count, i, latency[i]);
            end
            errors++;
          end
          want = expected[out_index][32 * i +: 32];
          got  = {pix_frame_start[i], pix_line_start[i], pix_data[30 * i +: 30]};
          if (out_index >= int'(counts[2]) || got !== want) begin
            if (errors < print_limit) begin
              $display("ERROR: " , "output %0d lane %0d (frame line %0d): got %08x want %08x", out_index, i,
                     line_of_frame, got, want);
            end
            errors++;
          end
        end
        if (line_of_frame == 0) first_line_pixels++;
        if (line_of_frame == lines_in_frame - 1) last_line_pixels++;
        checked_pixels += 4;
        out_index++;
      end

      if ($test$plusargs("trace") && step && g_lane[0].u_lane.chroma_req) begin
        $display("TRACE step %0d vline %0d prime %0d vcount %0d %s addr %0d main %0d", step_before,
                 g_lane[0].u_lane.u_sequencer.v_line, g_lane[0].u_lane.v_prime, g_lane[0].u_lane.v_count,
                 g_lane[0].u_lane.chroma_write ? "W" : "R", g_lane[0].u_lane.chroma_addr,
                 g_lane[0].u_lane.u_chroma_ctrl.main_valid);
      end
      if (step) begin
        step_before++;
      end
      if (clock_count > TIMEOUT + 4 * MAX_STEPS) begin
        $fatal(1, "time-out: frame %0d, %0d of %0d output clocks, %0d pixels waiting, empty %b",
               frame_index, out_index, counts[2], arrival_tail[0] - arrival_head[0], empty);
      end
    end
  end

  // End of the run
  initial begin
    wait (all_done);
    if (out_index != int'(counts[2])) begin
      $display("ERROR: " , "%0d of %0d output clocks seen", out_index, counts[2]);
      errors++;
    end
    for (int i = 0; i < 4; i++) begin
      if (arrival_head[i] != arrival_tail[i]) begin
        $display("ERROR: " , "lane %0d: %0d pixels never left", i, arrival_tail[i] - arrival_head[i]);
        errors++;
      end
    end

    if ($test$plusargs("dump")) begin
      $writememh("mem0.hex", g_lane[0].u_lane.u_chroma_buffer.u_macro.memory);
    end

    if ($test$plusargs("bist")) begin
      @(negedge clk);
      bist_start <= 1'b1;
      @(negedge clk);
      bist_start <= 1'b0;
      wait (&bist_done);
      @(negedge clk);
      if (bist_fail !== expect_fail) begin
        $display("ERROR: BIST fail bits %b, expected %b", bist_fail, expect_fail);
        errors++;
      end
      $display("FIGURE lane_bist_fail_bits %b", bist_fail);
      $display("FIGURE lane_bist_clocks %0d", clock_count);
    end

    $display("FIGURE lane_pixels_checked %0d", checked_pixels);
    $display("FIGURE lane_pixels_first_line %0d", 4 * first_line_pixels);
    $display("FIGURE lane_pixels_last_line %0d", 4 * last_line_pixels);
    $display("FIGURE lane_latency_steps_min %0d", latency_min);
    $display("FIGURE lane_latency_steps_max %0d", latency_max);
    $display("FIGURE lane_clocks %0d", clock_count);
    $display("FIGURE lane_steps %0d", step_before);
    $display("FIGURE lane_stall_clocks %0d", stall_clocks);
    $display("FIGURE lane_drain_steps %0d", drain_clocks);
    $display("FIGURE lane_drain_holds %0d", hold_clocks);
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
