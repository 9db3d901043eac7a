// Self-checking top-level testbench of napoli_dsc; runs are chosen with +test=NAME
module napoli_tb;

  localparam int LINK_WORDS_MAX    = 1 << 16;
  localparam int PIXEL_ENTRIES_MAX = 1 << 17;
  localparam int FRAMES_MAX        = 64;
  localparam int MARKS_MAX         = 64;
  localparam int LOOSE_MAX         = 4096;
  localparam int WATCHDOG_CLOCKS   = 40000;
  localparam int ERRORS_PRINTED    = 10;
  localparam int ERRORS_MAX        = 1000;

  localparam logic [31:0] IDCODE_VALUE = 32'h1D5C0001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STAT = 4'b1001;
  localparam logic [3:0]  IR_STATUS    = 4'b1010;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;

  localparam real TCK_PERIOD_NS = 50.0;

  // BIST timing from the rising jtag_tck edge that leaves Update-DR with the start: from an idle block
  // done is set 5,250 to 5,270 core clocks later, never earlier, and BIST_STATUS shows it from the
  // fourth rising jtag_tck edge after that
  localparam int BIST_DONE_MIN_CLOCKS = 5250;
  localparam int BIST_DONE_MAX_CLOCKS = 5270;
  localparam int BIST_STATUS_TCK_EDGES = 4;

  // Design ports
  logic         clk_core;
  logic         clk_link;
  logic         core_rst_n;
  logic         link_rst_n;
  logic         link_valid;
  logic         link_ready;
  logic [63:0]  link_data;
  logic         link_last;
  logic [3:0]   pix_valid;
  logic [119:0] pix_data;
  logic [3:0]   pix_line_start;
  logic [3:0]   pix_frame_start;
  logic         irq_stream_error;
  logic         jtag_tck;
  logic         jtag_trst_n;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         test_mode;
  logic         test_scan_en;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

  napoli_dsc dut (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .core_rst_n       (core_rst_n),
    .link_rst_n       (link_rst_n),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_data        (link_data),
    .link_last        (link_last),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_line_start   (pix_line_start),
    .pix_frame_start  (pix_frame_start),
    .irq_stream_error (irq_stream_error),
    .jtag_tck         (jtag_tck),
    .jtag_trst_n      (jtag_trst_n),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_tdo         (jtag_tdo),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run selection and case data
  string test_name;
  string case_name;
  string fault_list;
  int    throttle_seed;

  logic [67:0]  link_words    [LINK_WORDS_MAX];
  logic [127:0] pixel_entries [PIXEL_ENTRIES_MAX];
  logic [31:0]  frame_table   [3 * FRAMES_MAX];
  logic [31:0]  case_info     [8];
  logic [31:0]  case_marks    [MARKS_MAX];
  logic [31:0]  loose_list    [LOOSE_MAX];
  bit           loose_chroma  [PIXEL_ENTRIES_MAX];
  int           mark_count;

  int link_count;
  int entry_count;
  int frame_count;
  int expected_irq_pulses;
  int slice_width;

  // Error counting. $finish takes effect at the end of the time step, so once the verdict is printed
  // every later message and error is dropped to keep the verdict on the last line.
  int   errors;
  logic run_over;
  int   entries_compared;
  int   irq_pulses;
  int   link_taken;

  // A run is a list of parts (+test=NAME[,NAME...]), each begun from reset with its own case. A part that
  // fails or hangs ends alone and the next one still runs. The first ten errors of each part are printed.
  string run_name;
  string part_names [$];
  logic  in_part;
  logic  part_stop;
  int    part_errors;
  int    part_limit_us;

  function automatic void note(string message);
    if (!run_over)
      $display("%s", message);
  endfunction

  function automatic void report_error(string message);
    if (run_over)
      return;
    errors++;
    part_errors++;
    if (part_errors <= ERRORS_PRINTED)
      $display("error at %0.3f ns: %s", part_time(), message);
    if (part_errors == ERRORS_MAX) begin
      $display("stopping after %0d errors", part_errors);
      stop_part();
    end
  endfunction

  function automatic void part_summary();
    note($sformatf("%s: %0d errors, %0d pixel entries compared, %0d irq_stream_error pulses, %0d link words taken",
                   test_name, part_errors, entries_compared, irq_pulses, link_taken));
  endfunction

  function automatic void end_run();
    if (run_over)
      return;
    if (in_part)
      part_summary();
    if (part_names.size() > 1)
      $display("%s: %0d errors in %0d parts", run_name, errors, part_names.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    run_over = 1'b1;
    $finish;
  endfunction

  function automatic void stop_part();
    if (in_part)
      part_stop = 1'b1;
    else
      end_run();
  endfunction

  // Ends the calling thread with its part
  task automatic stop_run();
    stop_part();
    forever
      @(posedge clk_core);
  endtask

  // Clocks; the core period comes from +period_ns. Every part starts them again as at time zero, and
  // the bench prints times from that start, so a part sees the same clock phases as a run of its own.
  real  core_period_ns;
  real  part_origin;
  event clocks_restart;

  function automatic real part_time();
    return $realtime - part_origin;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.4;
    forever begin
      clk_core = 1'b0;
      fork
        forever begin
          #(core_period_ns / 2.0);
          clk_core = ~clk_core;
        end
      join_none
      @(clocks_restart);
      disable fork;
    end
  end

  // Link and test clocks start off the core's edges
  initial begin
    forever begin
      clk_link = 1'b0;
      fork
        begin
          #1.3;
          forever begin
            #5.5555;
            clk_link = ~clk_link;
          end
        end
      join_none
      @(clocks_restart);
      disable fork;
    end
  end

  initial begin
    forever begin
      jtag_tck = 1'b0;
      fork
        begin
          #3.1;
          forever begin
            #(TCK_PERIOD_NS / 2.0);
            jtag_tck = ~jtag_tck;
          end
        end
      join_none
      @(clocks_restart);
      disable fork;
    end
  end

  // Case tables
  function automatic int frame_link(int frame);
    return int'(frame_table[3 * frame]);
  endfunction

  function automatic int frame_first(int frame);
    return int'(frame_table[3 * frame + 1]);
  endfunction

  function automatic int frame_entries(int frame);
    return int'(frame_table[3 * frame + 2]);
  endfunction

  function automatic bit is_header(int index);
    return index == 0 || link_words[index - 1][64];
  endfunction

  // Frame whose packets hold link word index, or -1 before the first frame
  function automatic int frame_of_link(int index);
    int found;
    found = -1;
    for (int f = 0; f < frame_count; f++)
      if (frame_link(f) <= index)
        found = f;
    return found;
  endfunction

  function automatic int frame_of_entry(int entry);
    for (int f = 0; f < frame_count; f++)
      if (entry >= frame_first(f) && entry < frame_first(f) + frame_entries(f))
        return f;
    return -1;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    foreach (case_info[i])
      case_info[i] = '0;
    if (!file_exists({directory, "info.hex"}) || !file_exists({directory, "link.hex"}) ||
        !file_exists({directory, "pixels.hex"}) || !file_exists({directory, "frames.hex"})) begin
      report_error($sformatf("case %s is incomplete in %s", name, directory));
      stop_run();
    end
    $readmemh({directory, "info.hex"}, case_info);
    link_count = int'(case_info[0]);
    entry_count = int'(case_info[1]);
    frame_count = int'(case_info[2]);
    expected_irq_pulses = int'(case_info[3]);
    slice_width = int'(case_info[4]);
    if (link_count < 1 || link_count > LINK_WORDS_MAX || entry_count > PIXEL_ENTRIES_MAX ||
        frame_count < 1 || frame_count > FRAMES_MAX) begin
      report_error($sformatf("case %s: sizes out of the bench's range (%0d link words, %0d entries, %0d frames)",
                             name, link_count, entry_count, frame_count));
      stop_run();
    end
    $readmemh({directory, "link.hex"}, link_words, 0, link_count - 1);
    if (entry_count > 0)
      $readmemh({directory, "pixels.hex"}, pixel_entries, 0, entry_count - 1);
    $readmemh({directory, "frames.hex"}, frame_table, 0, 3 * frame_count - 1);

    // Each listed frame must begin with a frame-start entry inside the pixel file
    for (int f = 0; f < frame_count; f++) begin
      if (frame_first(f) + frame_entries(f) > entry_count || frame_link(f) >= link_count)
        report_error($sformatf("case %s: frame %0d lies outside the case files", name, f));
      else if (frame_entries(f) > 0 && pixel_entries[frame_first(f)][31] !== 1'b1)
        report_error($sformatf("case %s: entry %0d, the first of frame %0d, has no frame start", name, frame_first(f), f));
    end
    note($sformatf("case %s: %0d link words, %0d pixel entries, %0d frames, %0d irq pulses, slice width %0d",
             name, link_count, entry_count, frame_count, expected_irq_pulses, slice_width));
  endtask

  // Link layer: offers the case's words in order up to offer_end and holds each until it is taken. A link
  // reset restarts it at restart_index, and replay_request moves it to replay_index once no word is on
  // offer. With throttling, an idle cycle offers a word with probability 1/3.
  logic        link_enable;
  logic        link_throttle;
  int          restart_index;
  int          offer_index;
  int          offer_end;
  logic        replay_request;
  int          replay_index;
  logic [15:0] throttle_lfsr;

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  always @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_valid <= 1'b0;
      link_data <= '0;
      link_last <= 1'b0;
      offer_index <= restart_index;
    end else begin
      int next_index;
      logic offer;
      throttle_lfsr <= lfsr_step(throttle_lfsr);
      next_index = (link_valid && link_ready) ? offer_index + 1 : offer_index;
      if (replay_request && !link_valid) begin
        next_index = replay_index;
        replay_request = 1'b0;
      end
      offer = link_enable && next_index < offer_end && (!link_throttle || throttle_lfsr[7:0] < 8'd85);
      if (!(link_valid && !link_ready)) begin
        offer_index <= next_index;
        link_valid <= offer;
        link_data <= offer ? link_words[next_index][63:0] : 64'h0;
        link_last <= offer ? link_words[next_index][64] : 1'b0;
      end
    end
  end

  // Link checks: link_ready is low during either reset, and a transfer happens only while traffic may flow.
  // After each reset the first cycle with link_ready high must take the word on offer.
  int   link_clock;
  logic link_activity;
  logic link_stop_required;
  logic await_first_transfer;
  int   first_transfer_index;
  int   release_link_clock;
  int   first_ready_delay;

  // Core clock count and time of its last rising edge, kept by the output checks, and the count and phase
  // at which word timed_index is taken
  int   core_clock;
  real  core_edge_time;
  int   timed_index;
  int   timed_clock;
  real  timed_phase;

  always @(posedge clk_link) begin
    link_clock++;
    if (link_clock > 2 && (!core_rst_n || !link_rst_n) && link_ready)
      report_error("link_ready is high during a reset");
    if (link_valid && link_ready && core_rst_n && link_rst_n) begin
      link_taken++;
      link_activity = 1'b1;
      if (link_stop_required)
        report_error($sformatf("link word %0d taken while traffic is stopped for BIST", offer_index));
      if (offer_index == timed_index && timed_clock < 0) begin
        timed_clock = core_clock;
        timed_phase = $realtime - core_edge_time;
      end
    end
    if (await_first_transfer && core_rst_n && link_rst_n && link_ready) begin
      await_first_transfer = 1'b0;
      first_ready_delay = link_clock - release_link_clock;
      if (!link_valid)
        report_error("the bench offered no word in the first cycle of link_ready");
      else
        first_transfer_index = offer_index;
    end
  end

  function automatic bit link_done();
    return offer_index >= offer_end && !link_valid;
  endfunction

  // Output checks
  typedef enum {
    COMPARE,    // every valid pixel is the next expected entry
    IGNORE,     // output is not compared
    CLOSED,     // no valid pixel may appear
    HUNT,       // waiting for the frame start of hunt_frame
    TRIAL,      // inside a frame that began like hunt_frame
    SEEK,       // waiting for the frame start of any frame from seek_low to seek_high
    SEEK_TRIAL, // inside frames that began like one of them
    CUT         // a frame cut by a reset, then the next frame whole
  } monitor_mode_t;

  monitor_mode_t monitor_mode;
  logic          monitor_on;
  int            expect_next;
  int            expect_end;
  int            hunt_frame;
  int            frame_start_clock;
  int            idle_clocks;
  int            position_line;
  int            position_pixel;

  // Line timing of the workload
  logic          timing_check;
  logic          timing_in_frame;
  int            timing_clock;
  int            line_period;
  int            first_pixel_clock;
  int            last_pixel_clock;
  int            valid_clocks;
  int            stall_frames;

  function automatic logic [127:0] seen_entry();
    logic [127:0] seen;
    for (int lane = 0; lane < 4; lane++) begin
      seen[32 * lane + 31] = pix_frame_start[lane];
      seen[32 * lane + 30] = pix_line_start[lane];
      seen[32 * lane +: 30] = pix_data[30 * lane +: 30];
    end
    return seen;
  endfunction

  function automatic string lane_text(logic [31:0] lane_word);
    return $sformatf("Y %0d Cb %0d Cr %0d frame_start %0d line_start %0d",
                     lane_word[29:20], lane_word[19:10], lane_word[9:0], lane_word[31], lane_word[30]);
  endfunction

  function automatic void step_position(logic [127:0] entry);
    if (entry[31]) begin
      position_line = 0;
      position_pixel = 0;
    end else if (entry[30]) begin
      position_line++;
      position_pixel = 0;
    end else begin
      position_pixel++;
    end
  endfunction

  function automatic void compare_entry(logic [127:0] seen);
    logic [127:0] expected;
    if (expect_next >= expect_end) begin
      report_error($sformatf("valid pixel after the last expected entry: %h", seen));
      return;
    end
    expected = pixel_entries[expect_next];
    if (loose_chroma[expect_next])
      expected = with_seen_chroma(expected, seen);
    step_position(expected);
    entries_compared++;
    if (seen !== expected) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (seen[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
          report_error($sformatf("pixel mismatch in frame %0d line %0d pixel %0d lane %0d (entry %0d): expected %s, seen %s",
                                 frame_of_entry(expect_next), position_line, position_pixel, lane, expect_next,
                                 lane_text(expected[32 * lane +: 32]), lane_text(seen[32 * lane +: 32])));
          break;
        end
      end
    end
    expect_next++;
  endfunction

  function automatic void hunt_entry(logic [127:0] seen);
    int first;
    first = frame_first(hunt_frame);
    if (monitor_mode == TRIAL) begin
      if (seen === pixel_entries[expect_next]) begin
        expect_next++;
        entries_compared++;
        if (expect_next == first + frame_entries(hunt_frame)) begin
          note($sformatf("frame %0d matched whole after the reset", hunt_frame));
          monitor_mode = COMPARE;
        end
        return;
      end
      monitor_mode = HUNT;
    end
    if (seen[31] && seen === pixel_entries[first]) begin
      monitor_mode = TRIAL;
      entries_compared++;
      expect_next = first + 1;
      position_line = 0;
      position_pixel = 0;
    end
  endfunction

  // Workload line timing: inside a frame each line is slice_width valid clocks and then its pad clocks
  function automatic void check_line_timing(logic valid, logic frame_start);
    if (valid && frame_start) begin
      timing_in_frame = 1'b1;
      timing_clock = 0;
    end else if (timing_in_frame) begin
      timing_clock++;
    end
    if (timing_in_frame && valid != ((timing_clock % line_period) < slice_width)) begin
      stall_frames++;
      report_error($sformatf("stall in frame %0d: valid %0d at clock %0d of line %0d",
                             frame_of_entry(expect_next - 1), valid, timing_clock % line_period, timing_clock / line_period));
      timing_in_frame = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin
    logic [127:0] seen;
    logic         lane_valid;
    core_clock++;
    core_edge_time = $realtime;
    idle_clocks++;
    if (link_activity) begin
      link_activity = 1'b0;
      idle_clocks = 0;
    end

    if (monitor_on) begin
      lane_valid = pix_valid[0];
      if (pix_valid != {4{lane_valid}} || pix_line_start != {4{pix_line_start[0]}} || pix_frame_start != {4{pix_frame_start[0]}})
        report_error($sformatf("lanes out of step: valid %b line_start %b frame_start %b", pix_valid, pix_line_start, pix_frame_start));
      if (core_rst_n && !lane_valid && (pix_data != '0 || pix_line_start != '0 || pix_frame_start != '0))
        report_error($sformatf("pix_data or a strobe is not zero while pix_valid is low: data %h line_start %b frame_start %b",
                               pix_data, pix_line_start, pix_frame_start));
      if (core_rst_n && irq_stream_error)
        irq_pulses++;

      if (lane_valid) begin
        idle_clocks = 0;
        seen = seen_entry();
        if (valid_clocks == 0)
          first_pixel_clock = core_clock;
        if (pix_frame_start[0])
          frame_start_clock = core_clock;
        last_pixel_clock = core_clock;
        valid_clocks++;
        case (monitor_mode)
          COMPARE: compare_entry(seen);
          CLOSED:  report_error($sformatf("valid pixel while the design must be silent: %h", seen));
          HUNT:    hunt_entry(seen);
          TRIAL:   hunt_entry(seen);
          SEEK:       seek_entry(seen);
          SEEK_TRIAL: seek_entry(seen);
          CUT:     cut_entry(seen);
          default: ;
        endcase
        if (monitor_mode == COMPARE)
          open_window();
      end

      if (timing_check && monitor_mode == COMPARE) begin
        check_line_timing(lane_valid, pix_frame_start[0]);
        if (lane_valid && expect_next > 0 && frame_of_entry(expect_next - 1) >= 0) begin
          int frame;
          frame = frame_of_entry(expect_next - 1);
          if (expect_next == frame_first(frame) + frame_entries(frame))
            timing_in_frame = 1'b0;
        end
      end
    end

    if (idle_clocks == WATCHDOG_CLOCKS) begin
      report_error($sformatf("watchdog: no pixel and no link word for %0d clocks", WATCHDOG_CLOCKS));
      stop_part();
    end
  end

  // TAP model of the bench, for the rule that jtag_tdo is zero outside Shift-IR and Shift-DR
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  logic       tdo_check_armed;

  // IEEE 1149.1 transitions, by state in enum order, for TMS 0 and TMS 1
  tap_state_t tap_next_zero [16] = '{
    RUN_TEST_IDLE, RUN_TEST_IDLE,
    CAPTURE_DR, SHIFT_DR, SHIFT_DR, PAUSE_DR, PAUSE_DR, SHIFT_DR, RUN_TEST_IDLE,
    CAPTURE_IR, SHIFT_IR, SHIFT_IR, PAUSE_IR, PAUSE_IR, SHIFT_IR, RUN_TEST_IDLE
  };
  tap_state_t tap_next_one [16] = '{
    TEST_LOGIC_RESET, SELECT_DR,
    SELECT_IR, EXIT1_DR, EXIT1_DR, UPDATE_DR, EXIT2_DR, UPDATE_DR, SELECT_DR,
    TEST_LOGIC_RESET, EXIT1_IR, EXIT1_IR, UPDATE_IR, EXIT2_IR, UPDATE_IR, SELECT_DR
  };

  always @(negedge jtag_tck)
    tdo_check_armed <= jtag_trst_n && monitor_on;

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tdo_check_armed && tap_state != SHIFT_DR && tap_state != SHIFT_IR && jtag_tdo)
        report_error($sformatf("jtag_tdo is high in TAP state %s", tap_state.name()));
      if (jtag_tms)
        tap_state <= tap_next_one[tap_state];
      else
        tap_state <= tap_next_zero[tap_state];
    end
  end

  // JTAG access: TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic jtag_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Shift length bits from Shift-IR or Shift-DR, leave through Exit1 and Update to Run-Test/Idle
  task automatic jtag_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  // As jtag_shift, with a stop in Pause after the first split bits
  task automatic jtag_shift_paused(input int length, input int split, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == split - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == split - 1) begin
        jtag_step(1'b0, 1'b0, tdo);
        jtag_step(1'b0, 1'b0, tdo);
        jtag_step(1'b1, 1'b0, tdo);
        jtag_step(1'b0, 1'b0, tdo);
      end
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle
  task automatic ir_scan(input logic [3:0] instruction);
    logic        tdo;
    logic [63:0] captured;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_shift(4, 64'(instruction), captured);
    if (captured[3:0] !== IR_CAPTURE)
      report_error($sformatf("Capture-IR gave %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  // Time of the last Capture-DR: the rising jtag_tck edge that leaves Capture-DR
  real dr_capture_time;

  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    dr_capture_time = $realtime;
    jtag_shift(length, data_in, data_out);
  endtask

  task automatic read_register(input logic [3:0] instruction, input int length, output logic [63:0] value);
    ir_scan(instruction);
    dr_scan(length, 64'h0, value);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] value;
    read_register(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE %s reads %h, expected %h", when, value[31:0], IDCODE_VALUE));
  endtask

  // Scans that stop in Pause-IR and Pause-DR, an unlisted code that must act as BYPASS, and a
  // Test-Logic-Reset reached with TMS alone that must select IDCODE again
  task automatic walk_tap();
    logic        tdo;
    logic [63:0] value;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_shift_paused(4, 2, 64'(IR_IDCODE), value);
    if (value[3:0] !== IR_CAPTURE)
      report_error($sformatf("Capture-IR gave %b in a paused scan, expected %b", value[3:0], IR_CAPTURE));
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_shift_paused(32, 16, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE read with a pause gives %h, expected %h", value[31:0], IDCODE_VALUE));

    ir_scan(4'b0110);
    dr_scan(9, 64'h0b5, value);
    if (value[8:0] !== 9'h16a)
      report_error($sformatf("unlisted instruction 0110 shifted out %b, expected BYPASS %b", value[8:0], 9'h16a));

    for (int i = 0; i < 5; i++)
      jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    dr_scan(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE after Test-Logic-Reset by TMS reads %h, expected %h", value[31:0], IDCODE_VALUE));
  endtask

  // STATUS: bits 7:0 malformed packets, 15:8 slice errors, 16 link_ready, 17 traffic stopped. Both
  // counts together must equal the irq pulses, and an idle design has link_ready high.
  task automatic check_status_counts();
    logic [63:0] value;
    read_register(IR_STATUS, 18, value);
    if (int'(value[7:0]) + int'(value[15:8]) != expected_irq_pulses)
      report_error($sformatf("STATUS counts %0d malformed packets and %0d slice errors, expected %0d events together",
                             value[7:0], value[15:8], expected_irq_pulses));
    if (value[17:16] !== 2'b01)
      report_error($sformatf("STATUS at the end shows link_ready %0d and traffic stopped %0d, expected 1 and 0",
                             value[16], value[17]));
  endtask

  // Neither reset is a stream error event, and the design drops the chunks that follow a reset up to the
  // next frame start without one, so a reset run of an error-free case ends with no irq pulse at all
  task automatic check_no_stream_errors();
    if (expected_irq_pulses != 0) begin
      report_error($sformatf("a reset run needs a case without stream errors, this one has %0d", expected_irq_pulses));
      return;
    end
    if (irq_pulses != 0)
      report_error($sformatf("%0d irq_stream_error pulses in a run with resets, expected none", irq_pulses));
    check_status_counts();
  endtask

  // With BIST_CTRL already in the instruction register
  task automatic start_bist();
    logic [63:0] value;
    dr_scan(1, 64'h1, value);
    if (value[0] !== 1'b0)
      report_error("BIST_CTRL captured 1, expected 0");
  endtask

  // Fail bit of each memory, as BIST_STATUS reports it
  function automatic string memory_name(int bit_index);
    if (bit_index < 8)
      return $sformatf("u_slice%0d.%s", bit_index / 2, bit_index % 2 == 0 ? "u_rate_buffer" : "u_line_buffer");
    if (bit_index < 12)
      return $sformatf("u_lane%0d.u_chroma_buffer", bit_index - 8);
    return $sformatf("u_lane%0d.u_delay_buffer", bit_index - 12);
  endfunction

  function automatic logic [15:0] fault_mask(string list);
    logic [15:0] mask;
    int          start;
    string       item;
    logic        known;
    mask = '0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          item = list.substr(start, i - 1);
          known = 1'b0;
          for (int b = 0; b < 16; b++) begin
            if (item == memory_name(b)) begin
              mask[b] = 1'b1;
              known = 1'b1;
            end
          end
          if (!known)
            report_error($sformatf("+fault_mem names no memory: %s", item));
        end
        start = i + 1;
      end
    end
    return mask;
  endfunction

  // The BIST_STATUS scan just made, captured with done as given, against the BIST timing: no capture
  // before the earliest done may show it, and from an idle block every capture from the fourth rising
  // jtag_tck edge after the latest done must show it. In mid-traffic the drain comes on top, so only the
  // first holds.
  task automatic check_bist_done_time(input logic done, input real start_time, input logic from_idle);
    real clocks;
    clocks = (dr_capture_time - start_time) / core_period_ns;
    if (done === 1'b1 && clocks < real'(BIST_DONE_MIN_CLOCKS))
      report_error($sformatf("BIST_STATUS shows done %0.1f core clocks after the start, earlier than %0d",
                             clocks, BIST_DONE_MIN_CLOCKS));
    if (from_idle && done !== 1'b1 &&
        dr_capture_time - start_time >= real'(BIST_DONE_MAX_CLOCKS) * core_period_ns + real'(BIST_STATUS_TCK_EDGES) * TCK_PERIOD_NS)
      report_error($sformatf("BIST_STATUS shows no done %0.1f core clocks after the start from an idle block, later than %0d and %0d TCK",
                             clocks, BIST_DONE_MAX_CLOCKS, BIST_STATUS_TCK_EDGES));
  endtask

  // Poll BIST_STATUS until done; bits 15:0 fail, 16 done, 17 running
  task automatic run_bist(input logic [15:0] expected_fail, input logic during_traffic);
    logic [63:0] status;
    logic        was_running;
    int          polls;
    real         start_time;
    ir_scan(IR_BIST_CTRL);
    if (during_traffic) begin
      wait_mid_traffic(1'b0);
      note($sformatf("BIST start at link word %0d (frame %0d), %0d pixel clocks out", offer_index,
                     frame_of_link(offer_index), valid_clocks));
      monitor_mode = IGNORE;
    end
    start_bist();
    start_time = $realtime;
    if (during_traffic) begin
      repeat (64) @(posedge clk_link);
      if (link_ready)
        report_error("link_ready is still high 64 link clocks after the BIST start");
      link_stop_required = 1'b1;
    end
    read_register(IR_STATUS, 18, status);
    if (status[17] !== 1'b1 || status[16] !== 1'b0)
      report_error($sformatf("STATUS after the BIST start: stopped %0d link_ready %0d, expected 1 and 0", status[17], status[16]));

    ir_scan(IR_BIST_STAT);
    dr_scan(18, 64'h0, status);
    check_bist_done_time(status[16], start_time, !during_traffic);
    was_running = status[17];

    // Any instruction is served while BIST runs, and a second start is ignored
    if (status[17] === 1'b1) begin
      check_idcode("while BIST runs");
      ir_scan(IR_BIST_CTRL);
      start_bist();
      ir_scan(IR_BIST_STAT);
    end

    polls = 0;
    while (status[16] !== 1'b1 && polls < 200) begin
      dr_scan(18, 64'h0, status);
      check_bist_done_time(status[16], start_time, !during_traffic);
      if (status[17] === 1'b1)
        was_running = 1'b1;
      polls++;
    end
    note($sformatf("BIST done after %0d polls at %0.1f ns, captured %0.1f core clocks after the start: BIST_STATUS %h",
                   polls, part_time(), (dr_capture_time - start_time) / core_period_ns, status[17:0]));
    if (status[16] !== 1'b1)
      report_error("BIST not done after 200 polls of BIST_STATUS");
    else if (status[17] !== 1'b0)
      report_error("BIST_STATUS shows running together with done");
    if (!was_running)
      report_error("BIST_STATUS never showed running");
    if (status[15:0] !== expected_fail)
      report_error($sformatf("BIST fail bits %b, expected %b", status[15:0], expected_fail));
    for (int b = 0; b < 16; b++)
      if (status[b] !== expected_fail[b])
        note($sformatf("  fail bit %0d (%s) is %0d", b, memory_name(b), status[b]));
  endtask

  // Mid-traffic point: output has begun, a later frame is still to come, and, for a reset, the link layer
  // is held inside a chunk packet with the FIFO full. In the frame stream this falls in the long first
  // frame, while the slices decode and hold queued lines.
  task automatic wait_mid_traffic(input logic inside_packet);
    int frame;
    for (int i = 0; i < 200000; i++) begin
      @(posedge clk_link);
      frame = frame_of_link(offer_index);
      if (frame >= 0 && frame <= frame_count - 2 && valid_clocks > 0 &&
          (!inside_packet || (link_valid && !link_ready && !is_header(offer_index) &&
                              link_words[packet_start(offer_index)][63:60] == 4'd3)))
        return;
    end
    report_error("no mid-traffic point with a later frame to come");
    stop_run();
  endtask

  function automatic int packet_start(int index);
    int start;
    start = index;
    while (!is_header(start))
      start--;
    return start;
  endfunction

  function automatic bit is_frame_chunk(int index);
    return link_words[index][63:60] == 4'd3 && link_words[index][57:56] == 2'd0 && link_words[index][48];
  endfunction

  // A frame whose leading packets hold both a parameter set and a configuration decodes the same after a
  // core reset as in the model
  function automatic bit sends_settings(int frame);
    bit has_params;
    bit has_config;
    has_params = 1'b0;
    has_config = 1'b0;
    for (int i = frame_link(frame); i < link_count && !(is_header(i) && is_frame_chunk(i)); i++) begin
      if (is_header(i)) begin
        has_params |= link_words[i][63:60] == 4'd1;
        has_config |= link_words[i][63:60] == 4'd2;
      end
    end
    return has_params && has_config;
  endfunction

  // After a core reset the design drops the rest of a packet it was inside, and decodes from the next chunk
  // of slice 0 with first set. The reset also restores the reset parameter set and configuration, so a
  // frame can be predicted only when all of its packets follow the first word taken and they send both.
  // When that is the frame the design restarts with, it is compared whole with nothing before it.
  // Otherwise the bench hunts for the first such frame.
  task automatic resume_after_core_reset();
    int start;
    int frame;
    int settled;
    await_first_transfer = 1'b1;
    release_link_clock = link_clock;
    monitor_mode = CLOSED;
    for (int i = 0; i < 2000 && await_first_transfer; i++)
      @(posedge clk_link);
    if (await_first_transfer) begin
      report_error("link_ready did not rise within 2000 link clocks after the reset");
      stop_run();
    end
    start = first_transfer_index;
    if (!is_header(start)) begin
      while (start < link_count && !link_words[start][64])
        start++;
      start++;
    end
    frame = -1;
    for (int i = start; i < link_count && frame < 0; i++)
      if (is_header(i) && is_frame_chunk(i))
        frame = frame_of_link(i);
    note($sformatf("reset released: link word %0d taken %0d link clocks later, the design restarts with frame %0d",
             first_transfer_index, first_ready_delay, frame));
    settled = -1;
    for (int f = (frame < 0) ? frame_count : frame; f < frame_count && settled < 0; f++)
      if (frame_link(f) >= start && sends_settings(f))
        settled = f;
    if (settled < 0) begin
      report_error("no frame with its own parameter set and configuration follows the reset");
      stop_run();
    end
    if (settled != frame) begin
      note($sformatf("frame %0d cannot be predicted after the reset, so the bench hunts for frame %0d", frame, settled));
      hunt_frame = settled;
      monitor_mode = HUNT;
      return;
    end
    expect_next = frame_first(frame);
    position_line = 0;
    position_pixel = 0;
    monitor_mode = COMPARE;
  endtask

  task automatic core_reset_pulse();
    @(negedge clk_core);
    monitor_mode = CLOSED;
    link_stop_required = 1'b0;
    core_rst_n = 1'b0;
    repeat (16) @(negedge clk_core);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_for_end(input int tail_clocks);
    while (!(monitor_mode == COMPARE && expect_next >= expect_end && link_done()))
      @(posedge clk_core);
    repeat (tail_clocks) @(posedge clk_core);
  endtask

  // Sends frame f again to the idle design and compares it whole. The link layer starts one link clock
  // after an edge that lies phase_ns after a core edge, so that a second replay meets the core clock as the
  // first did. A negative phase_ns takes the next link clock and returns its phase. The delays are counted
  // in core clocks from the first word taken to the frame start and to the frame's last pixel.
  task automatic replay_frame(input int frame, inout real phase_ns, output real taken_phase,
                              output int start_delay, output int last_delay);
    real phase;
    int  tries;
    expect_next = frame_first(frame);
    expect_end = frame_first(frame) + frame_entries(frame);
    position_line = 0;
    position_pixel = 0;
    monitor_mode = COMPARE;

    tries = 0;
    forever begin
      @(posedge clk_link);
      phase = $realtime - core_edge_time;
      if (phase_ns < 0.0 || (phase > phase_ns - 0.0005 && phase < phase_ns + 0.0005))
        break;
      tries++;
      if (tries == 4000) begin
        report_error($sformatf("no link clock within 4000 meets the core clock at %0.3f ns", phase_ns));
        stop_run();
      end
    end
    phase_ns = phase;
    #1.0;

    timed_index = frame_link(frame);
    timed_clock = -1;
    offer_end = (frame + 1 < frame_count) ? frame_link(frame + 1) : link_count;
    replay_index = frame_link(frame);
    replay_request = 1'b1;
    wait_for_end(200);
    if (timed_clock < 0) begin
      report_error($sformatf("the first word of frame %0d was not taken in its replay", frame));
      stop_run();
    end
    taken_phase = timed_phase;
    start_delay = frame_start_clock - timed_clock;
    last_delay = last_pixel_clock - timed_clock;
  endtask

  // Marks and loose chroma. marks.hex lists the link words that a run acts on. loose.hex lists the pixel
  // entries whose Cb and Cr are not compared, because in a frame that ended early a vertical tap falls on
  // a line that never arrived.
  localparam int LOSS_FRAMES = 4;

  // Long enough for the stream time-out of 4,096 clocks to show in the irq count
  localparam int TIMEOUT_WATCH_CLOCKS = 5000;
  localparam int SET_RESET_CUTS [4] = '{29, 41, 52, 74};

  task automatic load_case_marks(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    foreach (case_marks[i])
      case_marks[i] = '1;
    foreach (loose_list[i])
      loose_list[i] = '1;
    foreach (loose_chroma[i])
      loose_chroma[i] = 1'b0;
    if (file_exists({directory, "marks.hex"}))
      $readmemh({directory, "marks.hex"}, case_marks);
    if (file_exists({directory, "loose.hex"}))
      $readmemh({directory, "loose.hex"}, loose_list);
    mark_count = 0;
    while (mark_count < MARKS_MAX && case_marks[mark_count] != '1)
      mark_count++;
    for (int i = 0; i < LOOSE_MAX && loose_list[i] != '1; i++)
      if (int'(loose_list[i]) < entry_count)
        loose_chroma[int'(loose_list[i])] = 1'b1;
  endtask

  function automatic int mark(int index);
    if (index >= mark_count) begin
      report_error($sformatf("case %s has %0d marks, the run needs mark %0d", case_name, mark_count, index));
      return link_count;
    end
    return int'(case_marks[index]);
  endfunction

  function automatic logic [127:0] with_seen_chroma(logic [127:0] expected, logic [127:0] seen);
    for (int lane = 0; lane < 4; lane++)
      expected[32 * lane +: 20] = seen[32 * lane +: 20];
    return expected;
  endfunction

  function automatic bit entry_matches(int entry, logic [127:0] seen);
    logic [127:0] expected;
    expected = pixel_entries[entry];
    if (loose_chroma[entry])
      expected = with_seen_chroma(expected, seen);
    return seen === expected;
  endfunction

  // Seeking: output is ignored until a frame starts like one of frames seek_low to seek_high, and the
  // frame counts once it has left whole. From there the run compares the following frames, or, with
  // seek_then_close, allows no further pixel.
  int seek_low;
  int seek_high;
  int seek_found;
  bit seek_then_close;
  bit seek_alive [FRAMES_MAX];
  int seek_next  [FRAMES_MAX];

  // Windows after a loss: once the frame before window_first[w] has been compared, the run seeks one of
  // window_first[w] to window_last[w]
  int window_first [8];
  int window_last  [8];
  int window_count;
  int window_index;

  int status_malformed;
  int status_slice_errors;
  int resyncs_expected;

  function automatic void start_seek(int low, int high, bit then_close);
    seek_low = low;
    seek_high = high;
    seek_found = -1;
    seek_then_close = then_close;
    monitor_mode = SEEK;
  endfunction

  function automatic void seek_entry(logic [127:0] seen);
    bit alive;
    alive = 1'b0;
    if (monitor_mode == SEEK_TRIAL) begin
      for (int f = seek_low; f <= seek_high; f++) begin
        if (!seek_alive[f])
          continue;
        if (!entry_matches(seek_next[f], seen)) begin
          seek_alive[f] = 1'b0;
          continue;
        end
        alive = 1'b1;
        seek_next[f]++;
        if (seek_next[f] == frame_first(f) + frame_entries(f)) begin
          seek_found = f;
          entries_compared += frame_entries(f);
          note($sformatf("frame %0d left whole at %0.1f ns", f, part_time()));
          if (seek_then_close) begin
            monitor_mode = CLOSED;
          end else begin
            monitor_mode = COMPARE;
            expect_next = seek_next[f];
          end
          return;
        end
      end
      if (alive)
        return;
      monitor_mode = SEEK;
    end
    if (!seen[31])
      return;
    for (int f = seek_low; f <= seek_high; f++) begin
      seek_alive[f] = frame_entries(f) > 0 && entry_matches(frame_first(f), seen);
      seek_next[f] = frame_first(f) + 1;
      alive |= seek_alive[f];
    end
    if (alive)
      monitor_mode = SEEK_TRIAL;
  endfunction

  // Up to LOSS_FRAMES frames after a loss may be lost, as many as the frame queue holds
  function automatic void add_loss_window(int mark_index);
    int first;
    first = frame_count;
    for (int f = frame_count - 1; f >= 0; f--)
      if (frame_link(f) >= mark(mark_index))
        first = f;
    if (first >= frame_count || window_count == 8) begin
      report_error($sformatf("no frame follows mark %0d", mark_index));
      return;
    end
    window_first[window_count] = first;
    window_last[window_count] = (first + LOSS_FRAMES < frame_count) ? first + LOSS_FRAMES : frame_count - 1;
    window_count++;
  endfunction

  // A window in which no frame may be lost: the run ignores the output after the frame before the mark
  // until the first frame at or after it has left whole
  function automatic void add_exact_window(int mark_index);
    add_loss_window(mark_index);
    if (window_count > 0)
      window_last[window_count - 1] = window_first[window_count - 1];
  endfunction

  function automatic void open_window();
    if (window_index < window_count && expect_next == frame_first(window_first[window_index])) begin
      start_seek(window_first[window_index], window_last[window_index], 1'b0);
      window_index++;
    end
  endfunction

  function automatic string output_state();
    if (monitor_mode == SEEK || monitor_mode == SEEK_TRIAL)
      return $sformatf("no frame of %0d to %0d has left whole", seek_low, seek_high);
    if (expect_next < expect_end)
      return $sformatf("frame %0d stops at entry %0d", frame_of_entry(expect_next), expect_next);
    return "the link stream is not used up";
  endfunction

  // As wait_for_end, but gives up limit_clocks after the link stream is used up
  task automatic wait_for_output(input int limit_clocks);
    int waited;
    waited = 0;
    while (!(monitor_mode == COMPARE && expect_next >= expect_end && link_done())) begin
      @(posedge clk_core);
      if (link_done())
        waited++;
      if (waited == limit_clocks) begin
        report_error($sformatf("%0d clocks after the last link word %s", limit_clocks, output_state()));
        return;
      end
    end
    repeat (1000) @(posedge clk_core);
  endtask

  task automatic wait_for_link();
    while (!link_done())
      @(posedge clk_link);
  endtask

  task automatic read_status();
    logic [63:0] value;
    read_register(IR_STATUS, 18, value);
    status_malformed = int'(value[7:0]);
    status_slice_errors = int'(value[15:8]);
  endtask

  // Pulses that neither STATUS count explains: time-outs and resynchronizations
  function automatic int other_pulses();
    return irq_pulses - status_malformed - status_slice_errors;
  endfunction

  // Chunk packets of one slice, with first set or clear, whose headers lie in link words low to high - 1
  function automatic int chunk_packets(int low, int high, int slice_index, bit first);
    int count;
    count = 0;
    for (int i = low; i < high; i++)
      if (is_header(i) && link_words[i][63:60] == 4'd3 && int'(link_words[i][57:56]) == slice_index &&
          link_words[i][48] == first)
        count++;
    return count;
  endfunction

  // First frame whose packets begin at or after link word index
  function automatic int frame_from_link(int index);
    for (int f = 0; f < frame_count; f++)
      if (frame_link(f) >= index)
        return f;
    return frame_count;
  endfunction

  // Every frame before the given one must have left within limit_clocks
  task automatic wait_for_frames_before(input int frame, input int limit_clocks, input string when);
    for (int i = 0; i < limit_clocks && !(monitor_mode == COMPARE && expect_next >= frame_first(frame)); i++)
      @(posedge clk_core);
    if (!(monitor_mode == COMPARE && expect_next >= frame_first(frame))) begin
      report_error($sformatf("%s: %s", when, output_state()));
      stop_run();
    end
  endtask

  // STATUS must count no malformed packet and exactly the slice errors given, and the irq pulses must be
  // those slice errors plus exactly the resynchronizations given
  task automatic check_events(input string when, input int slice_errors, input int resyncs);
    read_status();
    note($sformatf("%s: %0d irq pulses, STATUS counts %0d malformed packets and %0d slice errors at %0.1f ns",
                   when, irq_pulses, status_malformed, status_slice_errors, part_time()));
    if (status_malformed != 0 || status_slice_errors != slice_errors)
      report_error($sformatf("%s: STATUS counts %0d malformed packets and %0d slice errors, expected 0 and %0d",
                             when, status_malformed, status_slice_errors, slice_errors));
    if (irq_pulses != slice_errors + resyncs)
      report_error($sformatf("%s: %0d irq_stream_error pulses, expected %0d (%0d slice errors and %0d resynchronizations)",
                             when, irq_pulses, slice_errors + resyncs, slice_errors, resyncs));
  endtask

  // One round of set_reset: link reset once the link has taken cut words counted from B's header, with
  // the rest of B dropped by the link layer; then C alone, which must leave whole as decoded with either
  // set. A round that fails ends with both resets, so that the next one starts clean.
  task automatic set_reset_round(input int round);
    int cut;
    int b_start;
    int c_start;
    int c_end;
    int height;
    int waited;
    cut = SET_RESET_CUTS[round % 4];
    b_start = mark(3 * round + 1);
    c_start = mark(3 * round + 2);
    c_end = (3 * round + 3 < mark_count) ? mark(3 * round + 3) : link_count;
    height = frame_entries(2 * round + 1) / slice_width;

    monitor_mode = IGNORE;
    offer_end = c_start;
    waited = 0;
    while (offer_index < b_start + cut && waited < 20000) begin
      @(negedge clk_link);
      waited++;
    end
    if (offer_index != b_start + cut) begin
      report_error($sformatf("round %0d: the link took words up to %0d, not %0d", round, offer_index, b_start + cut));
      stop_run();
    end
    restart_index = c_start;
    link_rst_n = 1'b0;
    offer_end = c_end;
    #40.0;
    link_rst_n = 1'b1;
    await_first_transfer = 1'b1;
    release_link_clock = link_clock;
    start_seek(2 * round, 2 * round + 1, 1'b1);

    waited = 0;
    while (seek_found < 0 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (first_transfer_index != c_start)
      report_error($sformatf("round %0d: first word after the link reset is %0d, expected %0d", round,
                             first_transfer_index, c_start));
    if (seek_found >= 0) begin
      note($sformatf("round %0d, B 200x%0d, reset after %0d words of B: frame C matched the decode with %s",
                     round, height, cut, seek_found == 2 * round ? "set A" : "set B"));
      return;
    end
    report_error($sformatf("round %0d, B 200x%0d, reset after %0d words of B: frame C did not leave whole as decoded with either set",
                           round, height, cut));
    restart_index = c_end;
    link_rst_n = 1'b0;
    core_reset_pulse();
    link_rst_n = 1'b1;
    repeat (100) @(posedge clk_core);
  endtask

  // Points of the runs link_reset_group, bist_reset and status_count
  localparam int  LINE_THREE_CLOCKS   = 951;
  localparam int  BIST_CUT_CLOCKS [4] = '{200, 1337, 2900, 5200};
  localparam real BIST_CUT_PHASE [4]  = '{0.5, 4.1, 7.9, 2.2};
  localparam int  STATUS_COUNT_PULSES = 26;

  // A frame cut by a link reset. Every pixel of it that leaves must be the frame's own, in order from its
  // frame start, with luma and strobes exact. Its chroma is compared only on lines whose vertical taps all
  // fall on lines that came whole, because a tap on a line that never came leaves it undefined. The slices
  // finish the group in flight, so the frame must end at a group's end, and it cannot run past the lines
  // whose chunks were all taken from the link before the reset.
  localparam int CUT_ENTRIES_MAX = 1 << 12;

  int           cut_frame;
  int           cut_next_frame;
  int           cut_seen;
  int           cut_lines_received;
  logic         cut_closed;
  logic [127:0] cut_entries [CUT_ENTRIES_MAX];

  // Pixels per lane that must have left the slices before the chroma of output line `line` is defined
  function automatic int chroma_needs(int line);
    int last;
    if (case_info[6][0] == 1'b0)
      return (line + 1) * slice_width;
    last = (line >> 1) + 1 + (line & 1);
    if (last > int'(case_info[5]) / 2 - 1)
      last = int'(case_info[5]) / 2 - 1;
    return (2 * last + 1) * slice_width;
  endfunction

  // Lines of frame f whose four chunk packets lie in its first `taken` link words
  function automatic int lines_received(int frame, int taken);
    int chunks;
    chunks = 0;
    for (int i = frame_link(frame); i < frame_link(frame) + taken && i < link_count; i++)
      if (link_words[i][64] && link_words[packet_start(i)][63:60] == 4'd3)
        chunks++;
    return chunks / 4;
  endfunction

  function automatic void close_cut();
    logic [127:0] expected;
    int           chroma_compared;
    if (cut_closed)
      return;
    cut_closed = 1'b1;
    if ((cut_seen % slice_width) % 3 != 0)
      report_error($sformatf("the cut frame ends after pixel %0d of line %0d, inside a group",
                             cut_seen % slice_width - 1, cut_seen / slice_width));
    if (cut_seen > cut_lines_received * slice_width)
      report_error($sformatf("%0d pixels of the cut frame left, but the link delivered only %0d whole lines of it",
                             cut_seen, cut_lines_received));
    chroma_compared = 0;
    for (int p = 0; p < cut_seen; p++) begin
      if (chroma_needs(p / slice_width) > cut_seen)
        continue;
      expected = pixel_entries[frame_first(cut_frame) + p];
      chroma_compared++;
      for (int lane = 0; lane < 4; lane++) begin
        if (cut_entries[p][32 * lane +: 20] !== expected[32 * lane +: 20]) begin
          report_error($sformatf("chroma mismatch in the cut frame, line %0d pixel %0d lane %0d: expected %s, seen %s",
                                 p / slice_width, p % slice_width, lane, lane_text(expected[32 * lane +: 32]),
                                 lane_text(cut_entries[p][32 * lane +: 32])));
          break;
        end
      end
    end
    note($sformatf("cut frame %0d: %0d pixel clocks left, %0d of its lines delivered whole, chroma compared on %0d",
                   cut_frame, cut_seen, cut_lines_received, chroma_compared));
  endfunction

  function automatic void cut_entry(logic [127:0] seen);
    logic [127:0] expected;
    if (seen[31] && (cut_seen > 0 || seen === pixel_entries[frame_first(cut_next_frame)])) begin
      close_cut();
      monitor_mode = COMPARE;
      compare_entry(seen);
      return;
    end
    if (cut_seen >= frame_entries(cut_frame)) begin
      report_error($sformatf("more pixels of the cut frame than it has: %h", seen));
      return;
    end
    expected = pixel_entries[frame_first(cut_frame) + cut_seen];
    entries_compared++;
    for (int lane = 0; lane < 4; lane++) begin
      if (seen[32 * lane + 20 +: 12] !== expected[32 * lane + 20 +: 12]) begin
        report_error($sformatf("luma or strobe mismatch in the cut frame, line %0d pixel %0d lane %0d: expected %s, seen %s",
                               cut_seen / slice_width, cut_seen % slice_width, lane,
                               lane_text(expected[32 * lane +: 32]), lane_text(seen[32 * lane +: 32])));
        break;
      end
    end
    cut_entries[cut_seen] = seen;
    cut_seen++;
  endfunction

  // Sends frame 0 to the idle design and holds link_rst_n low for 50 ns once the link has taken cut_words
  // of it, or, with cut_words 0, cut_clocks core clocks after its first word. The link layer restarts
  // with frame 1, which must follow whole.
  task automatic cut_with_link_reset(input int cut_words, input int cut_clocks);
    int taken_base;
    int taken;
    cut_frame = 0;
    cut_next_frame = 1;
    cut_seen = 0;
    cut_closed = 1'b0;
    expect_next = frame_first(1);
    expect_end = frame_first(1) + frame_entries(1);
    position_line = 0;
    position_pixel = 0;
    monitor_mode = CUT;

    timed_index = frame_link(0);
    timed_clock = -1;
    offer_end = frame_link(1);
    taken_base = link_taken;
    replay_index = frame_link(0);
    replay_request = 1'b1;
    if (cut_words > 0) begin
      while (link_taken - taken_base < cut_words)
        @(negedge clk_link);
    end else begin
      while (timed_clock < 0 || core_clock - timed_clock < cut_clocks)
        @(negedge clk_core);
    end
    taken = link_taken - taken_base;
    cut_lines_received = lines_received(0, taken);
    note($sformatf("link reset after %0d words of frame 0, %0d core clocks after its first", taken,
                   core_clock - timed_clock));

    restart_index = frame_link(1);
    offer_end = link_count;
    link_rst_n = 1'b0;
    #50.0;
    link_rst_n = 1'b1;
    await_first_transfer = 1'b1;
    release_link_clock = link_clock;
    for (int i = 0; i < 2000 && await_first_transfer; i++)
      @(posedge clk_link);
    if (await_first_transfer)
      report_error("link_ready did not rise within 2000 link clocks after the link reset");
    else if (first_transfer_index != restart_index)
      report_error($sformatf("first word after the link reset is %0d, expected %0d", first_transfer_index, restart_index));

    for (int i = 0; i < 20000 && !(monitor_mode == COMPARE && expect_next >= expect_end); i++)
      @(posedge clk_core);
    if (monitor_mode != COMPARE) begin
      close_cut();
      report_error("frame 1 did not start within 20000 clocks of the link reset");
      stop_run();
    end
    if (expect_next < expect_end) begin
      report_error("frame 1 did not end within 20000 clocks of the link reset");
      stop_run();
    end
    wait_for_end(500);
  endtask

  // From an idle block: BIST started through the TAP and a 30 ns core reset delay_clocks core clocks after
  // the Update-DR, phase_ns after a core edge. The memory models stop the run at an access next to a
  // BIST_EN change. For a late reset the bench reads BIST_STATUS on the way, which must show running.
  // After the reset the TAP serves IDCODE, BIST_STATUS is clear and traffic is no longer stopped.
  task automatic cut_bist_with_core_reset(input int delay_clocks, input real phase_ns);
    logic [63:0] status;
    logic        running;
    int          ready_wait;
    monitor_mode = CLOSED;
    ir_scan(IR_BIST_CTRL);
    start_bist();
    running = 1'b0;
    fork
      begin
        repeat (delay_clocks) @(posedge clk_core);
        #(phase_ns);
        core_rst_n = 1'b0;
        #30.0;
        core_rst_n = 1'b1;
      end
      begin
        if (delay_clocks >= 600) begin
          read_register(IR_BIST_STAT, 18, status);
          running = status[17];
        end
      end
    join
    note($sformatf("core reset %0d core clocks after the BIST start", delay_clocks));
    if (delay_clocks >= 600 && running !== 1'b1)
      report_error($sformatf("BIST_STATUS did not show running before the core reset at %0d clocks", delay_clocks));

    ready_wait = 0;
    while (!link_ready && ready_wait < 2000) begin
      @(posedge clk_link);
      ready_wait++;
    end
    if (!link_ready)
      report_error("link_ready did not rise within 2000 link clocks after the core reset");
    check_idcode("after a core reset during BIST");
    read_register(IR_BIST_STAT, 18, status);
    if (status[17:0] !== 18'h0)
      report_error($sformatf("BIST_STATUS after a core reset during BIST reads %h, expected 0", status[17:0]));
    read_register(IR_STATUS, 18, status);
    if (status[17:16] !== 2'b01)
      report_error($sformatf("STATUS after a core reset during BIST shows link_ready %0d and traffic stopped %0d",
                             status[16], status[17]));
  endtask

  task automatic send_frame_whole(input int frame);
    expect_next = frame_first(frame);
    expect_end = frame_first(frame) + frame_entries(frame);
    position_line = 0;
    position_pixel = 0;
    monitor_mode = COMPARE;
    offer_end = (frame + 1 < frame_count) ? frame_link(frame + 1) : link_count;
    replay_index = frame_link(frame);
    replay_request = 1'b1;
    for (int i = 0; i < 20000 && expect_next < expect_end; i++)
      @(posedge clk_core);
    if (expect_next < expect_end) begin
      report_error($sformatf("frame %0d did not leave whole within 20000 clocks", frame));
      stop_run();
    end
    wait_for_end(200);
  endtask

  // Bench state that every part starts from
  task automatic clear_bench_state();
    link_taken = 0;
    link_activity = 1'b0;
    link_stop_required = 1'b0;
    await_first_transfer = 1'b0;
    first_transfer_index = -1;
    release_link_clock = 0;
    first_ready_delay = 0;
    link_enable = 1'b0;
    link_throttle = 1'b0;
    restart_index = 0;
    offer_index = 0;
    offer_end = 0;
    replay_request = 1'b0;
    replay_index = 0;
    timed_index = -1;
    timed_clock = -1;
    timed_phase = 0.0;
    monitor_mode = COMPARE;
    monitor_on = 1'b0;
    expect_next = 0;
    expect_end = 0;
    hunt_frame = 0;
    entries_compared = 0;
    irq_pulses = 0;
    frame_start_clock = 0;
    idle_clocks = 0;
    position_line = 0;
    position_pixel = 0;
    timing_check = 1'b0;
    timing_in_frame = 1'b0;
    timing_clock = 0;
    line_period = 3;
    first_pixel_clock = 0;
    last_pixel_clock = 0;
    valid_clocks = 0;
    stall_frames = 0;
    tdo_check_armed = 1'b0;
    mark_count = 0;
    seek_found = -1;
    window_count = 0;
    window_index = 0;
    link_count = 0;
    entry_count = 0;
    frame_count = 0;
    expected_irq_pulses = 0;
    slice_width = 0;
    if (!$value$plusargs("seed=%d", throttle_seed))
      throttle_seed = 1;
    throttle_lfsr = 16'(throttle_seed) ^ 16'hace1;
    if (throttle_lfsr == 16'h0)
      throttle_lfsr = 16'h1;
  endtask

  // One part of a run, from reset with its own case
  task automatic play_part(input string name, input int index);
    logic [63:0] value;
    logic [15:0] expected_fail;
    logic        tdo;
    int          frame;
    int          errors_expected;
    real         phase;
    real         taken_phase [2];
    int          start_delay [2];
    int          last_delay [2];

    test_name = name;
    if (index > 0) begin
      @(negedge clk_core);
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
      jtag_trst_n = 1'b0;
      clear_bench_state();
      repeat (16) @(negedge clk_core);
      -> clocks_restart;
      part_origin = $realtime;
    end

    // Inputs at rest. The resets are released for a few clocks and then asserted, so that every
    // reset synchronizer's output falls and resets the flip-flops behind closed clock gates too.
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    fork
      repeat (4) @(posedge clk_core);
      repeat (4) @(posedge clk_link);
    join
    #1;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    clear_bench_state();

    case (test_name)
      "workload", "format_422", "format_420", "frame_change", "malformed": case_name = test_name;
      "core_reset", "link_reset", "jtag_reset", "bist":                    case_name = "frame_stream";
      "throttled":                                                         case_name = "format_420";
      "bist_fault":                                                        case_name = "";
      "early_end", "out_of_step", "lone_first", "missing_first", "set_reset",
      "link_reset_group", "bist_reset", "status_count", "behind_whole":    case_name = test_name;
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        stop_run();
      end
    endcase
    note($sformatf("test %s, core clock %0.3f ns", test_name, core_period_ns));

    if (case_name != "") begin
      load_case(case_name);
      load_case_marks(case_name);
      expect_end = entry_count;
      offer_end = link_count;
      part_limit_us = 1000 + link_count / 10 + entry_count / 20;
      link_enable = 1'b1;
    end

    // Release the link first and hold the core in reset a while, so that link_ready must stay low
    // with one domain out of reset; then the core, then the TAP with TMS high
    repeat (24) @(negedge clk_core);
    #2.0;
    link_rst_n = 1'b1;
    repeat (16) @(negedge clk_link);
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
    @(posedge jtag_tck);
    #12.5;
    jtag_trst_n = 1'b1;

    // Test-Logic-Reset selects IDCODE
    jtag_step(1'b0, 1'b0, tdo);
    dr_scan(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE after reset reads %h, expected %h", value[31:0], IDCODE_VALUE));

    case (test_name)

      // Saturated link, one slice width: every pixel, no stall inside a frame, throughput
      "workload": begin
        timing_check = 1'b1;
        line_period = 3 * ((slice_width + 2) / 3);
        wait_for_end(1000);
        if (irq_pulses != expected_irq_pulses)
          report_error($sformatf("%0d irq_stream_error pulses, expected %0d", irq_pulses, expected_irq_pulses));
        check_status_counts();
        if (valid_clocks > 0)
          note($sformatf("FIGURE mpix_per_s %0.1f",
                   4.0 * real'(valid_clocks) * 1000.0 / (real'(last_pixel_clock - first_pixel_clock + 1) * core_period_ns)));
        note($sformatf("%0d stalled frames, %0d valid clocks over %0d clocks; without stalls frame 0 takes %0d clocks",
                       stall_frames, valid_clocks, last_pixel_clock - first_pixel_clock + 1,
                       (frame_entries(0) / slice_width - 1) * line_period + slice_width));
      end

      // Both chroma formats, a frame change, a throttled link: every pixel, strobe and idle output,
      // and the irq count of the case
      "format_422", "format_420", "frame_change", "throttled", "malformed": begin
        if (test_name == "throttled")
          link_throttle = 1'b1;
        wait_for_end(test_name == "malformed" ? 2000 : 1000);
        if (irq_pulses != expected_irq_pulses)
          report_error($sformatf("%0d irq_stream_error pulses, expected %0d", irq_pulses, expected_irq_pulses));
        check_status_counts();
      end

      // Core reset alone inside a packet with the FIFO full; the link layer holds its word
      "core_reset": begin
        wait_mid_traffic(1'b1);
        note($sformatf("core reset at link word %0d (frame %0d), %0d pixel clocks out", offer_index,
                 frame_of_link(offer_index), valid_clocks));
        core_reset_pulse();
        resume_after_core_reset();
        wait_for_end(1000);
        check_no_stream_errors();
      end

      // Link reset alone in mid-frame; the link layer restarts with the next frame's first packet
      "link_reset": begin
        wait_mid_traffic(1'b1);
        frame = frame_of_link(offer_index);
        restart_index = frame_link(frame + 1);
        note($sformatf("link reset at link word %0d (frame %0d), restart at word %0d", offer_index, frame, restart_index));
        #2.0;
        monitor_mode = IGNORE;
        link_rst_n = 1'b0;
        repeat (6) @(posedge clk_link);
        #2.0;
        link_rst_n = 1'b1;
        await_first_transfer = 1'b1;
        release_link_clock = link_clock;
        hunt_frame = frame + 1;
        monitor_mode = HUNT;
        for (int i = 0; i < 2000 && await_first_transfer; i++)
          @(posedge clk_link);
        if (await_first_transfer)
          report_error("link_ready did not rise within 2000 link clocks after the link reset");
        else if (first_transfer_index != restart_index)
          report_error($sformatf("first word after the link reset is %0d, expected %0d", first_transfer_index, restart_index));
        note($sformatf("link reset released: word %0d taken %0d link clocks later", first_transfer_index, first_ready_delay));
        wait_for_end(1000);

        // A link reset in an idle design leaves nothing to drain and no slice to wait for, so the last frame
        // sent after it must leave in the same clocks as when it is sent to the idle design alone
        frame = frame_count - 1;
        phase = -1.0;
        replay_frame(frame, phase, taken_phase[0], start_delay[0], last_delay[0]);
        restart_index = link_count;
        #2.0;
        link_rst_n = 1'b0;
        repeat (6) @(posedge clk_link);
        #2.0;
        link_rst_n = 1'b1;
        repeat (100) @(posedge clk_link);
        replay_frame(frame, phase, taken_phase[1], start_delay[1], last_delay[1]);
        note($sformatf("frame %0d replayed: frame start %0d and last pixel %0d clocks after its first word, %0d and %0d after an idle link reset",
                       frame, start_delay[0], last_delay[0], start_delay[1], last_delay[1]));
        if (taken_phase[1] < taken_phase[0] - 0.0005 || taken_phase[1] > taken_phase[0] + 0.0005)
          report_error($sformatf("replays of frame %0d took their first word at %0.3f and %0.3f ns after a core edge",
                                 frame, taken_phase[0], taken_phase[1]));
        else if (start_delay[1] != start_delay[0] || last_delay[1] != last_delay[0])
          report_error($sformatf("frame %0d after an idle link reset starts %0d and ends %0d clocks later than without it",
                                 frame, start_delay[1] - start_delay[0], last_delay[1] - last_delay[0]));
        check_no_stream_errors();
      end

      // TAP reset alone in mid-traffic, in the middle of a BYPASS scan; IDCODE must follow at once
      "jtag_reset": begin
        ir_scan(IR_BYPASS);
        while (valid_clocks == 0)
          @(posedge clk_core);
        jtag_step(1'b1, 1'b0, tdo);
        jtag_step(1'b0, 1'b0, tdo);
        jtag_step(1'b0, 1'b0, tdo);
        value = '0;
        for (int i = 0; i < 3; i++) begin
          jtag_step(1'b0, i == 0, tdo);
          value[i] = tdo;
        end
        if (value[1:0] !== 2'b10)
          report_error($sformatf("BYPASS shifted out %b, expected a captured 0 and then the first bit in", value[1:0]));
        @(negedge jtag_tck);
        jtag_tms = 1'b1;
        #5.0;
        jtag_trst_n = 1'b0;
        repeat (2) @(posedge jtag_tck);
        #12.5;
        jtag_trst_n = 1'b1;
        jtag_step(1'b0, 1'b0, tdo);
        jtag_step(1'b1, 1'b0, tdo);
        jtag_step(1'b0, 1'b0, tdo);
        jtag_step(1'b0, 1'b0, tdo);
        jtag_shift(32, 64'h0, value);
        if (value[31:0] !== IDCODE_VALUE)
          report_error($sformatf("IDCODE right after the TAP reset reads %h, expected %h", value[31:0], IDCODE_VALUE));
        walk_tap();
        wait_for_end(1000);
        check_status_counts();
        if (irq_pulses != expected_irq_pulses)
          report_error($sformatf("%0d irq_stream_error pulses, expected %0d", irq_pulses, expected_irq_pulses));
      end

      // BIST in mid-traffic: traffic stops, every memory passes, and a core reset brings traffic back
      "bist": begin
        run_bist(16'h0, 1'b1);
        core_reset_pulse();
        resume_after_core_reset();
        read_register(IR_BIST_STAT, 18, value);
        if (value[17:16] !== 2'b00)
          report_error($sformatf("BIST_STATUS after the core reset shows done %0d running %0d", value[16], value[17]));
        read_register(IR_STATUS, 18, value);
        if (value[17] !== 1'b0)
          report_error("STATUS still shows traffic stopped after the core reset");
        wait_for_end(1000);
        check_no_stream_errors();
      end

      // BIST with stuck bits planted by the memory models: exactly those memories fail
      "bist_fault": begin
        if (!$value$plusargs("fault_mem=%s", fault_list))
          report_error("bist_fault needs +fault_mem=NAME");
        expected_fail = fault_mask(fault_list);
        monitor_mode = CLOSED;
        run_bist(expected_fail, 1'b0);
        if (link_ready)
          report_error("link_ready is high after BIST");
      end

      // Frames ended early by the next frame's first chunks in all four slices: their first lines,
      // then the next frames whole
      "early_end": begin
        wait_for_end(1000);
        if (irq_pulses != expected_irq_pulses)
          report_error($sformatf("%0d irq_stream_error pulses, expected %0d", irq_pulses, expected_irq_pulses));
        check_status_counts();
      end

      // A chunk lost in one slice: output resumes within the loss window and every frame from the first
      // whole one matches. Then, once those frames have left, a lone first chunk of slice 0: the parser
      // resynchronizes at the next frame's first chunk, and that frame and every later one leave whole.
      "out_of_step": begin
        add_loss_window(0);
        open_window();
        frame = frame_from_link(mark(1));
        offer_end = mark(1);
        wait_for_link();
        wait_for_frames_before(frame, 20000, "after the chunk of slice 1 lost");
        check_events("after the chunk of slice 1 lost", 1, 1);
        offer_end = link_count;
        wait_for_output(20000);
        check_events("after the lone first chunk", 1, 2);
      end

      // Lone first chunks of slice 0, then whole frames. In a group of lone chunks every one but the first
      // is out of step, and so is the first whole frame after the group, so each lone chunk gives one
      // resynchronization and no time-out, and every whole frame leaves whole.
      "lone_first": begin
        resyncs_expected = 0;
        for (int group = 0; group < 2; group++) begin
          frame = chunk_packets(mark(2 * group), mark(2 * group + 1), 0, 1);
          if (frame == 0)
            report_error($sformatf("case %s has no lone first chunk between marks %0d and %0d", case_name, 2 * group, 2 * group + 1));
          offer_end = mark(2 * group + 1);
          wait_for_link();
          repeat (TIMEOUT_WATCH_CLOCKS) @(posedge clk_core);
          check_events($sformatf("%0d lone first chunks", frame), 0, resyncs_expected + frame - 1);
          resyncs_expected += frame;
          if (group == 0) begin
            offer_end = mark(2);
            wait_for_link();
            wait_for_frames_before(2, 20000, $sformatf("after %0d lone first chunks", frame));
            check_events("whole frames", 0, resyncs_expected);
          end
        end
        offer_end = link_count;
        wait_for_output(20000);
        check_events("whole frames", 0, resyncs_expected);
      end

      // Slice 2's chunk of line 0 lost in a frame as tall as the others: slice 2 skips the frame's line
      // chunks with a slice error each and the frame never starts, the parser resynchronizes at the next
      // frame's first chunk, and that frame and every later one leave whole
      "missing_first": begin
        frame = frame_from_link(mark(0));
        offer_end = mark(0);
        wait_for_link();
        wait_for_frames_before(frame, 20000, "before the frame without slice 2's first chunk");
        check_events("before the frame without slice 2's first chunk", 0, 0);
        if (chunk_packets(mark(0), mark(1), 2, 1'b1) != 0)
          report_error($sformatf("case %s: slice 2 has a first chunk between marks 0 and 1", case_name));
        monitor_mode = CLOSED;
        offer_end = mark(1);
        wait_for_link();
        repeat (TIMEOUT_WATCH_CLOCKS) @(posedge clk_core);
        check_events("frame without slice 2's first chunk", chunk_packets(mark(0), mark(1), 2, 1'b0), 0);
        monitor_mode = COMPARE;
        offer_end = link_count;
        wait_for_output(20000);
        check_events("whole frames after it", chunk_packets(mark(0), mark(1), 2, 1'b0), 1);
      end

      // A stream fault right behind a whole frame, offered back to back with the frames after it, in three
      // rounds: a lone first chunk of slice 0, a frame that lost slice 1's chunk of line 0, and one with
      // slice 2's chunk of line 0 twice. The whole frame leaves whole, the fault gives exactly one
      // resynchronization, and the frames after it leave whole. In the first two rounds no pixel may come
      // between the whole frame and the next; in the third the slices start the damaged frame, so its
      // pixels are ignored until the next frame has left whole.
      "behind_whole": begin
        resyncs_expected = 0;
        errors_expected = 0;
        for (int round = 0; round < 3; round++) begin
          if (chunk_packets(mark(3 * round + 1), mark(3 * round + 2), 0, 1'b1) != 1)
            report_error($sformatf("case %s: round %0d's fault does not hold one chunk of slice 0 with first set",
                                   case_name, round));
          if (round == 2)
            add_exact_window(3 * round + 2);
          offer_end = (round < 2) ? mark(3 * round + 3) : link_count;
          wait_for_link();
          // Slice 1's chunk of line 1 comes without its first chunk and is skipped with a slice error;
          // slice 2's second chunk of line 0 ends the damaged frame early with one
          if (round == 1)
            errors_expected += chunk_packets(mark(3 * round + 1), mark(3 * round + 2), 1, 1'b0);
          if (round == 2)
            errors_expected += chunk_packets(mark(3 * round + 1), mark(3 * round + 2), 2, 1'b1) - 1;
          resyncs_expected++;
          if (round < 2) begin
            wait_for_frames_before(frame_from_link(mark(3 * round + 3)), 30000, $sformatf("round %0d", round));
            repeat (TIMEOUT_WATCH_CLOCKS) @(posedge clk_core);
          end else begin
            wait_for_output(30000);
          end
          check_events($sformatf("round %0d", round), errors_expected, resyncs_expected);
        end
      end

      // Link reset while a new parameter set is on its way: the frame after it decodes with one whole set
      "set_reset": begin
        for (int round = 0; round < mark_count / 3; round++)
          set_reset_round(round);
        repeat (1000) @(posedge clk_core);
      end

      // Link reset in the middle of a group while line 0 is decoded, at three phases of the group, and once
      // in line 3; each cut frame leaves as far as it was decoded and the next frame follows whole
      "link_reset_group": begin
        wait_for_end(500);
        if (pixel_entries[frame_first(0)] === pixel_entries[frame_first(1)])
          report_error("the case's two frames begin with the same pixel, so a cut frame cannot be told apart");
        cut_with_link_reset(145, 0);
        cut_with_link_reset(146, 0);
        cut_with_link_reset(147, 0);
        cut_with_link_reset(0, LINE_THREE_CLOCKS);
        check_no_stream_errors();
      end

      // Core reset during BIST at four points from the start to the end of the March test; after each one
      // the block answers on the TAP and decodes a frame
      "bist_reset": begin
        wait_for_end(200);
        for (int i = 0; i < 4; i++) begin
          cut_bist_with_core_reset(BIST_CUT_CLOCKS[i], BIST_CUT_PHASE[i]);
          send_frame_whole(0);
        end
        check_no_stream_errors();
      end

      // Slice errors from all four slices in eight consecutive slots: STATUS counts every one. The irq
      // queue holds 15 events, so not every error gives a pulse here.
      "status_count": begin
        wait_for_end(1000);
        read_register(IR_STATUS, 18, value);
        note($sformatf("STATUS counts %0d malformed packets and %0d slice errors; %0d irq_stream_error pulses",
                       value[7:0], value[15:8], irq_pulses));
        if (int'(value[15:8]) != expected_irq_pulses || value[7:0] !== 8'd0)
          report_error($sformatf("STATUS counts %0d slice errors and %0d malformed packets, expected %0d and 0",
                                 value[15:8], value[7:0], expected_irq_pulses));
        if (value[17:16] !== 2'b01)
          report_error($sformatf("STATUS at the end shows link_ready %0d and traffic stopped %0d, expected 1 and 0",
                                 value[16], value[17]));
        if (irq_pulses != STATUS_COUNT_PULSES)
          report_error($sformatf("%0d irq_stream_error pulses, expected %0d", irq_pulses, STATUS_COUNT_PULSES));
      end

      default: ;
    endcase
  endtask

  // A part ends when its steps are done, when it stops itself or at its own watchdog. Its steps are then
  // killed with whatever they wait for, so that nothing of one part runs on into the next.
  task automatic run_part(input string name, input int index);
    in_part = 1'b1;
    part_stop = 1'b0;
    part_errors = 0;
    part_limit_us = 3000;
    fork
      play_part(name, index);
      wait (part_stop);
      begin
        #1000;
        #(real'(part_limit_us) * 1000.0);
        report_error($sformatf("watchdog: run longer than %0d us", part_limit_us));
      end
    join_any
    disable fork;
    part_summary();
    in_part = 1'b0;
  endtask

  initial begin
    int start;

    errors = 0;
    run_over = 1'b0;
    in_part = 1'b0;
    part_stop = 1'b0;
    part_errors = 0;
    test_name = "";
    part_origin = 0.0;
    link_clock = 0;
    core_clock = 0;
    core_edge_time = 0.0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    scan_in = '0;
    clear_bench_state();

    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    part_names.delete();
    start = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        if (i > start)
          part_names.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (part_names[i])
      run_part(part_names[i], i);
    end_run();
  end

endmodule
