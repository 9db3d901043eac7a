// Integration smoke test of napoli_dsc: one model case through the whole top
//
// The link stream of tests/cases/<case> is sent at full rate. The words that
// reach each slice's chunk link are compared with the model's items, each
// slice's dec_ bus with the model's decoded pixels, the pixels at the pins
// with the model's pixels, and the interrupt pulses and the
// STATUS counts with the model's event count. The TAP is checked with an
// IDCODE read, and +bist runs memory BIST after the stream and expects the
// fail bits given by +bist_expect=HEX (zero by default, or the bit of the
// memory named in the models' +fault_mem). With +reset=core
// or +reset=link that reset is applied half-way through the stream, after
// which the whole case is sent again and must come out exactly as the model
// says. A core reset comes inside a packet, whose rest the link layer still
// sends, and a link reset also resets the link layer. +reset=bist starts
// memory BIST half-way instead, checks that traffic stops, and then applies
// the core reset that must follow BIST. +reset=none sends the whole case,
// waits until it is out, and sends it again without any reset, because no
// frame may depend on the frames before it.

`timescale 1ns/1ps

module top_smoke_tb;

  logic         clk_core = 1'b0;
  logic         clk_link = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         link_rst_n = 1'b1;
  logic         jtag_trst_n = 1'b1;
  logic         link_valid = 1'b0;
  logic         link_ready;
  logic [63:0]  link_data = '0;
  logic         link_last = 1'b0;
  logic [3:0]   pix_valid;
  logic [119:0] pix_data;
  logic [3:0]   pix_line_start;
  logic [3:0]   pix_frame_start;
  logic         irq_stream_error;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic [21:0]  scan_out;

  always #4.2 clk_core = ~clk_core;
  always #5.5555 clk_link = ~clk_link;
  always #25 jtag_tck = ~jtag_tck;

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
    .test_mode        (1'b0),
    .test_scan_en     (1'b0),
    .scan_in          (22'd0),
    .scan_out         (scan_out)
  );

  // Case files
  localparam int MAX_LINK   = 16384;
  localparam int MAX_PIXELS = 16384;
  localparam int MAX_ITEMS  = 16384;

  logic [67:0]  link_words  [MAX_LINK];
  logic [127:0] pixel_words [MAX_PIXELS];
  logic [35:0]  items0      [MAX_ITEMS];
  logic [35:0]  items1      [MAX_ITEMS];
  logic [35:0]  items2      [MAX_ITEMS];
  logic [35:0]  items3      [MAX_ITEMS];
  logic [35:0]  decoded0    [MAX_PIXELS];
  logic [35:0]  decoded1    [MAX_PIXELS];
  logic [35:0]  decoded2    [MAX_PIXELS];
  logic [35:0]  decoded3    [MAX_PIXELS];
  logic [31:0]  info        [8];
  logic [31:0]  slice_info  [8];
  string        case_name;
  string        folder;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("SMOKE ERROR %s", message);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "format_420";
    end
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "link.hex"}, link_words);
    $readmemh({folder, "pixels.hex"}, pixel_words);
    $readmemh({folder, "info.hex"}, info);
    $readmemh({folder, "slice_info.hex"}, slice_info);
    $readmemh({folder, "slice0_items.hex"}, items0);
    $readmemh({folder, "slice1_items.hex"}, items1);
    $readmemh({folder, "slice2_items.hex"}, items2);
    $readmemh({folder, "slice3_items.hex"}, items3);
    $readmemh({folder, "slice0_dec.hex"}, decoded0);
    $readmemh({folder, "slice1_dec.hex"}, decoded1);
    $readmemh({folder, "slice2_dec.hex"}, decoded2);
    $readmemh({folder, "slice3_dec.hex"}, decoded3);
  end

  // Link driver, full rate
  int link_index = 0;
  bit link_enable = 1'b0;
  bit link_finish = 1'b0;

  always @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_valid <= 1'b0;
    end else begin
      if (link_valid && link_ready) begin
        link_index <= link_index + 1;
        if (link_finish && link_last) begin
          link_enable = 1'b0;
        end
      end
      if (!link_valid || link_ready) begin
        if (link_enable && (link_index + (link_valid ? 1 : 0) < int'(info[0]))) begin
          link_valid <= 1'b1;
          {link_last, link_data} <= link_words[link_index + (link_valid ? 1 : 0)][64:0];
        end else begin
          link_valid <= 1'b0;
        end
      end
    end
  end

  // Checks are off between a reset and the second sending of the case
  bit checking = 1'b1;
  int flush_count [4] = '{0, 0, 0, 0};

  // Slice links against the model's items
  int item_index [4] = '{0, 0, 0, 0};

  function automatic logic [35:0] item_word(input int slice, input int index);
    case (slice)
      0:       return items0[index];
      1:       return items1[index];
      2:       return items2[index];
      default: return items3[index];
    endcase
  endfunction

  always @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (dut.chunk_valid[i] && dut.chunk_ready[i] && !checking) begin
        if (dut.chunk_kind[2 * i +: 2] == 2'd3) begin
          flush_count[i]++;
        end
      end else if (dut.chunk_valid[i] && dut.chunk_ready[i]) begin
        logic [35:0] seen;
        seen = {1'b0, dut.chunk_kind[2 * i +: 2], dut.chunk_last[i], dut.chunk_data[32 * i +: 32]};
        if (item_index[i] >= int'(slice_info[i])) begin
          fail($sformatf("slice %0d got an extra word %h", i, seen));
        end else if (seen !== item_word(i, item_index[i])) begin
          fail($sformatf("slice %0d word %0d is %h, model %h", i, item_index[i], seen, item_word(i, item_index[i])));
        end
        item_index[i]++;
      end
    end
  end

  // Decoded pixels against the model
  int decoded_index [4] = '{0, 0, 0, 0};

  function automatic logic [35:0] decoded_word(input int slice, input int index);
    case (slice)
      0:       return decoded0[index];
      1:       return decoded1[index];
      2:       return decoded2[index];
      default: return decoded3[index];
    endcase
  endfunction

  always @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (dut.dec_valid[i] && checking && compare_pixels) begin
        logic [35:0] seen;
        seen = {3'd0, dut.dec_frame_start[i], dut.dec_line_start[i], dut.dec_chroma_valid[i],
                dut.dec_luma[10 * i +: 10], dut.dec_cb[10 * i +: 10], dut.dec_cr[10 * i +: 10]};
        if (decoded_index[i] >= int'(slice_info[4 + i])) begin
          fail($sformatf("slice %0d decoded an extra pixel %h", i, seen));
        end else if (seen !== decoded_word(i, decoded_index[i])) begin
          fail($sformatf("slice %0d pixel %0d is %h, model %h", i, decoded_index[i], seen, decoded_word(i, decoded_index[i])));
        end
        decoded_index[i]++;
      end
    end
  end

  // Pixels against the model
  int pixel_index = 0;

  // A planted memory fault also spoils the pixels that pass through that memory
  int  quiet_clocks = 0;
  bit  compare_pixels;

  initial begin
    compare_pixels = !$test$plusargs("fault_mem");
  end

  always @(posedge clk_core) begin
    quiet_clocks = (pix_valid != 4'b0000) ? 0 : quiet_clocks + 1;
    if (pix_valid != 4'b0000 && checking && compare_pixels) begin
      logic [127:0] seen;
      if (pix_valid != 4'b1111 || pix_line_start != {4{pix_line_start[0]}} || pix_frame_start != {4{pix_frame_start[0]}}) begin
        fail($sformatf("lanes out of step: valid %b line %b frame %b", pix_valid, pix_line_start, pix_frame_start));
      end
      for (int i = 0; i < 4; i++) begin
        seen[32 * i +: 32] = {pix_frame_start[i], pix_line_start[i], pix_data[30 * i +: 30]};
      end
      if (pixel_index >= int'(info[1])) begin
        fail($sformatf("extra pixel entry %h", seen));
      end else if (seen !== pixel_words[pixel_index]) begin
        fail($sformatf("pixel entry %0d is %h, model %h", pixel_index, seen, pixel_words[pixel_index]));
      end
      pixel_index++;
    end
    if (pix_valid == 4'b0000 && pix_data != '0) begin
      fail("pix_data not zero without pix_valid");
    end
  end

  int irq_count = 0;

  // Advance rate: slots longer than three clocks inside a frame
  int advance_count = 0;
  int long_slots    = 0;
  int extra_clocks  = 0;
  int since_advance = 0;

  always @(posedge clk_core) begin
    since_advance++;
    if (dut.sched_advance) begin
      if (advance_count > 0 && since_advance > 3 && since_advance < 64) begin
        long_slots++;
        extra_clocks += since_advance - 3;
      end
      advance_count++;
      since_advance = 0;
    end
  end

  always @(posedge clk_core) begin
    if (irq_stream_error && checking) begin
      irq_count++;
    end
  end

  // JTAG
  task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic shift_ir(input logic [3:0] code);
    bit ignored;
    tck_cycle(1, 0, ignored);
    tck_cycle(1, 0, ignored);
    tck_cycle(0, 0, ignored);
    tck_cycle(0, 0, ignored);
    for (int b = 0; b < 4; b++) begin
      tck_cycle(b == 3, code[b], ignored);
    end
    tck_cycle(1, 0, ignored);
    tck_cycle(0, 0, ignored);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] value_in, output logic [31:0] value_out);
    bit out_bit;
    value_out = '0;
    tck_cycle(1, 0, out_bit);
    tck_cycle(0, 0, out_bit);
    tck_cycle(0, 0, out_bit);
    for (int b = 0; b < length; b++) begin
      tck_cycle(b == length - 1, value_in[b], out_bit);
      value_out[b] = out_bit;
    end
    tck_cycle(1, 0, out_bit);
    tck_cycle(0, 0, out_bit);
  endtask

  // Sequence
  logic [31:0] value;
  int          limit;
  string       reset_domain;
  logic [15:0] bist_expect;

  initial begin
    // The simulator starts every flop at zero, so the synchronized resets are
    // first released and then asserted: registers behind a clock gate see no
    // clock during reset and are only cleared by that falling edge.
    #100;
    jtag_trst_n = 1'b0;
    core_rst_n  = 1'b0;
    link_rst_n  = 1'b0;
    #100;
    jtag_trst_n = 1'b1;
    core_rst_n  = 1'b1;
    #13;
    link_rst_n  = 1'b1;

    // TAP: Test-Logic-Reset selects IDCODE, so the first DR scan reads it
    begin
      bit ignored;
      tck_cycle(0, 0, ignored);
    end
    shift_dr(32, '0, value);
    if (value !== 32'h1D5C0001) begin
      fail($sformatf("IDCODE %h", value));
    end
    shift_ir(4'b1010);
    shift_dr(18, '0, value);
    if (value[17:0] !== 18'h10000) begin
      fail($sformatf("STATUS after reset %h", value[17:0]));
    end

    // Stream, with a reset half-way if asked for
    link_enable = 1'b1;
    if ($value$plusargs("reset=%s", reset_domain)) begin
      while (link_index < int'(info[0]) / 2) begin
        @(posedge clk_link);
      end
      if (reset_domain == "none") begin
        while (link_index < int'(info[0]) || pixel_index < int'(info[1])) begin
          @(posedge clk_core);
        end
        checking    = 1'b0;
        link_enable = 1'b0;
      end else if (reset_domain == "bist") begin
        checking = 1'b0;
        shift_ir(4'b1000);
        shift_dr(1, 32'd1, value);
        shift_ir(4'b1001);
        limit = 0;
        value = '0;
        while (!value[16] && limit < 100) begin
          repeat (20) @(posedge jtag_tck);
          shift_dr(18, '0, value);
          limit++;
        end
        if (value[17:0] !== 18'h10000) begin
          fail($sformatf("BIST_STATUS in mid-stream %h", value[17:0]));
        end
        shift_ir(4'b1010);
        shift_dr(18, '0, value);
        if (value[17:16] !== 2'b10) begin
          fail($sformatf("STATUS during BIST %h", value[17:0]));
        end
        reset_domain = "core";
      end
      if (reset_domain == "none") begin
        checking = 1'b0;
      end else if (reset_domain == "core") begin
        @(negedge clk_core);
        core_rst_n = 1'b0;
        checking   = 1'b0;
        repeat (3) @(posedge clk_core);
        core_rst_n  = 1'b1;
        link_finish = 1'b1;
      end else begin
        @(negedge clk_link);
        link_rst_n  = 1'b0;
        checking    = 1'b0;
        link_enable = 1'b0;
        repeat (3) @(posedge clk_link);
        link_rst_n  = 1'b1;
      end
      repeat (300) @(posedge clk_core);
      limit = 0;
      while ((link_enable || quiet_clocks < 300) && limit < 400000) begin
        @(posedge clk_core);
        limit++;
      end
      if (reset_domain == "link" && (flush_count[0] != 1 || flush_count[1] != 1 || flush_count[2] != 1 || flush_count[3] != 1)) begin
        fail($sformatf("flushes after the link reset %0d %0d %0d %0d", flush_count[0], flush_count[1], flush_count[2], flush_count[3]));
      end
      @(negedge clk_link);
      link_index  = 0;
      link_finish = 1'b0;
      item_index    = '{0, 0, 0, 0};
      decoded_index = '{0, 0, 0, 0};
      pixel_index   = 0;
      irq_count   = 0;
      checking    = 1'b1;
      link_enable = 1'b1;
    end
    limit = 0;
    while ((pixel_index < int'(info[1]) || link_index < int'(info[0])) && limit < 400000) begin
      @(posedge clk_core);
      limit++;
    end
    repeat (200) @(posedge clk_core);

    for (int i = 0; i < 4; i++) begin
      if (item_index[i] != int'(slice_info[i])) begin
        fail($sformatf("slice %0d took %0d words, model %0d", i, item_index[i], slice_info[i]));
      end
      if (compare_pixels && decoded_index[i] != int'(slice_info[4 + i])) begin
        fail($sformatf("slice %0d decoded %0d pixels, model %0d", i, decoded_index[i], slice_info[4 + i]));
      end
    end
    if (compare_pixels && pixel_index != int'(info[1])) begin
      fail($sformatf("%0d pixel entries, model %0d", pixel_index, info[1]));
    end
    if (irq_count != int'(info[3])) begin
      fail($sformatf("%0d interrupt pulses, model %0d", irq_count, info[3]));
    end
    // The counts run from the last core reset, so a link reset leaves the
    // events of the first half in them.
    shift_dr(18, '0, value);
    if ((reset_domain != "link" && value[7:0] + value[15:8] != info[3]) || value[17:16] !== 2'b01) begin
      fail($sformatf("STATUS after the stream %h", value[17:0]));
    end

    // Memory BIST
    if ($test$plusargs("bist")) begin
      shift_ir(4'b1000);
      shift_dr(1, 32'd1, value);
      shift_ir(4'b1001);
      limit = 0;
      value = '0;
      while (!value[16] && limit < 100) begin
        repeat (20) @(posedge jtag_tck);
        shift_dr(18, '0, value);
        limit++;
      end
      if (!$value$plusargs("bist_expect=%h", bist_expect)) begin
        bist_expect = '0;
      end
      if (value[17:0] !== {2'b01, bist_expect}) begin
        fail($sformatf("BIST_STATUS %h, expected %h", value[17:0], {2'b01, bist_expect}));
      end
      $display("SMOKE BIST_STATUS %h after %0d reads", value[17:0], limit);
    end

    $display("SMOKE case %s: %0d link words, %0d pixel entries, %0d interrupts, items %0d %0d %0d %0d",
             case_name, link_index, pixel_index, irq_count, item_index[0], item_index[1], item_index[2], item_index[3]);
    $display("SMOKE %0d advances, %0d of them more than three clocks after the one before, %0d clocks lost",
             advance_count, long_slots, extra_clocks);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("SMOKE FAIL (watchdog)");
    $finish;
  end

endmodule
