// Loop stage 3: add and clamp, then everything the next group predicts from:
// the recent luma (ten pixels) and chroma (five positions) for block
// prediction, whose newest entries are the left neighbours, and the group's
// pixels for the front of the color history. Group 0 fills the older recent
// entries with 512, which is what block prediction reads left of the slice,
// so nothing needs loading at a line start. The newest recent entries also
// hold the group for the dec_ bus and the line buffer until the next group.

module slice_reconstruct (
  input  logic        clk,
  input  logic        test_scan_en,
  input  logic        reconstruct,
  input  logic        chroma_line,
  input  logic        odd_group,
  input  logic        first_group,
  input  logic [29:0] luma_predicted,
  input  logic [19:0] cb_predicted,
  input  logic [19:0] cr_predicted,
  input  logic [32:0] luma_dequantized,
  input  logic [21:0] cb_dequantized,
  input  logic [21:0] cr_dequantized,

  output logic [29:0] pixel_luma,
  output logic [19:0] pixel_cb,
  output logic [19:0] pixel_cr,
  output logic [89:0] history_front,
  output logic [99:0] luma_recent,
  output logic [49:0] cb_recent,
  output logic [49:0] cr_recent
);

  localparam logic [9:0] MID = 10'd512;

  logic [9:0] luma_entry [10];
  logic [9:0] cb_entry [5];
  logic [9:0] cr_entry [5];
  logic [9:0] cb_pixel [3];
  logic [9:0] cr_pixel [3];
  logic       luma_clk;
  logic       chroma_clk;

  // Add and clamp
  function automatic logic [9:0] add_clamp(input logic [9:0] prediction, input logic [10:0] residual);
    logic signed [11:0] sum;
    sum = $signed({2'b00, prediction}) + 12'($signed(residual));
    if (sum < 0) begin
      return 10'd0;
    end
    if (sum > 12'sd1023) begin
      return 10'd1023;
    end
    return sum[9:0];
  endfunction

  for (genvar j = 0; j < 3; j++) begin : g_luma
    assign pixel_luma[10*j +: 10] = add_clamp(luma_predicted[10*j +: 10], luma_dequantized[11*j +: 11]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_chroma
    assign pixel_cb[10*k +: 10] = add_clamp(cb_predicted[10*k +: 10], cb_dequantized[11*k +: 11]);
    assign pixel_cr[10*k +: 10] = add_clamp(cr_predicted[10*k +: 10], cr_dequantized[11*k +: 11]);
  end

  // History entries of the group's pixels
  // Each pixel carries the chroma of the position at or left of it, which for
  // the first pixel of an odd group belongs to the group before.
  always_comb begin
    if (odd_group) begin
      cb_pixel[0] = cb_entry[0];
      cb_pixel[1] = pixel_cb[9:0];
      cb_pixel[2] = pixel_cb[9:0];
      cr_pixel[0] = cr_entry[0];
      cr_pixel[1] = pixel_cr[9:0];
      cr_pixel[2] = pixel_cr[9:0];
    end else begin
      cb_pixel[0] = pixel_cb[9:0];
      cb_pixel[1] = pixel_cb[9:0];
      cb_pixel[2] = pixel_cb[19:10];
      cr_pixel[0] = pixel_cr[9:0];
      cr_pixel[1] = pixel_cr[9:0];
      cr_pixel[2] = pixel_cr[19:10];
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_front
    assign history_front[30*j +: 30] = chroma_line ? {pixel_luma[10*j +: 10], cb_pixel[j], cr_pixel[j]}
                                                   : {pixel_luma[10*j +: 10], MID, MID};
  end

  // Recent pixels
  napoli_clock_gate u_luma_gate (
    .clk         (clk),
    .enable      (reconstruct),
    .test_enable (test_scan_en),
    .gated_clk   (luma_clk)
  );

  napoli_clock_gate u_chroma_gate (
    .clk         (clk),
    .enable      (reconstruct & chroma_line),
    .test_enable (test_scan_en),
    .gated_clk   (chroma_clk)
  );

  always_ff @(posedge luma_clk) begin
    luma_entry[0] <= pixel_luma[29:20];
    luma_entry[1] <= pixel_luma[19:10];
    luma_entry[2] <= pixel_luma[9:0];
    for (int n = 3; n < 10; n++) begin
      luma_entry[n] <= first_group ? MID : luma_entry[n-3];
    end
  end

  always_ff @(posedge chroma_clk) begin
    if (odd_group) begin
      cb_entry[0] <= pixel_cb[9:0];
      cr_entry[0] <= pixel_cr[9:0];
      for (int n = 1; n < 5; n++) begin
        cb_entry[n] <= cb_entry[n-1];
        cr_entry[n] <= cr_entry[n-1];
      end
    end else begin
      cb_entry[0] <= pixel_cb[19:10];
      cr_entry[0] <= pixel_cr[19:10];
      cb_entry[1] <= pixel_cb[9:0];
      cr_entry[1] <= pixel_cr[9:0];
      for (int n = 2; n < 5; n++) begin
        cb_entry[n] <= first_group ? MID : cb_entry[n-2];
        cr_entry[n] <= first_group ? MID : cr_entry[n-2];
      end
    end
  end

  for (genvar n = 0; n < 10; n++) begin : g_luma_recent
    assign luma_recent[10*n +: 10] = luma_entry[n];
  end

  for (genvar n = 0; n < 5; n++) begin : g_chroma_recent
    assign cb_recent[10*n +: 10] = cb_entry[n];
    assign cr_recent[10*n +: 10] = cr_entry[n];
  end

endmodule
