// 32-entry color history. The three indices of a history group sit at a fixed
// place in the luma funnel, so the indexed entries are read, and the indices
// sorted, while stage 1 parses the group; both are registered. The history
// loads its own copy of the index fields when the funnel loads its parse
// window. Stage 3 then puts three entries in front: the group's pixels, or
// after a history group the entries that were read. Every later position
// takes the old entry 0 to 3 places further on, that is the number of used
// indices it has passed: with the distinct used indices u1 < u2 < u3,
// position 3 + m takes entry m + k, where k counts m >= u1, m >= u2 - 1 and
// m >= u3 - 2. These shifts and the group's mode are registered in stage 2,
// so stage 3 is a plain four-way select. A valid bit per entry stands for
// the line-start value (512, 512, 512), so a line start clears 32 bits
// instead of loading 960.

module slice_color_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        read,
  input  logic        clear,
  input  logic        indices_load,
  input  logic [14:0] indices_next,
  input  logic        plan,
  input  logic        update,
  input  logic        history_group,
  input  logic [89:0] front,
  output logic [89:0] entries_read
);

  localparam logic [29:0] MID_ENTRY = {10'd512, 10'd512, 10'd512};
  localparam logic [5:0]  NONE      = 6'd63;

  logic [29:0] entry [32];
  logic [31:0] valid;

  logic [14:0] read_indices;
  logic [4:0]  index [3];
  logic [31:0] select [3];
  logic [29:0] picked [3];
  logic [2:0]  found;
  logic [4:0]  pair_low;
  logic [4:0]  pair_high;
  logic [4:0]  sorted_low;
  logic [4:0]  sorted_mid;
  logic [4:0]  sorted_high;
  logic [5:0]  second_used;
  logic [5:0]  third_used;
  logic [5:0]  first_threshold;
  logic [5:0]  second_threshold;
  logic [5:0]  third_threshold;
  logic [1:0]  skip [29];
  logic [1:0]  shift [29];
  logic        from_history;
  logic        index_clk;
  logic        read_clk;
  logic        plan_clk;
  logic        entry_clk;

  // Index fields of the next parse, loaded together with the luma funnel's
  // parse window
  napoli_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (indices_load),
    .test_enable (test_scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    read_indices <= indices_next;
  end

  assign index[0] = read_indices[14:10];
  assign index[1] = read_indices[9:5];
  assign index[2] = read_indices[4:0];

  // Sorted distinct indices
  assign pair_low  = (index[0] < index[1]) ? index[0] : index[1];
  assign pair_high = (index[0] < index[1]) ? index[1] : index[0];

  always_comb begin
    if (index[2] < pair_low) begin
      sorted_low  = index[2];
      sorted_mid  = pair_low;
      sorted_high = pair_high;
    end else if (index[2] < pair_high) begin
      sorted_low  = pair_low;
      sorted_mid  = index[2];
      sorted_high = pair_high;
    end else begin
      sorted_low  = pair_low;
      sorted_mid  = pair_high;
      sorted_high = index[2];
    end
  end

  always_comb begin
    if (sorted_mid == sorted_low) begin
      second_used = (sorted_high == sorted_mid) ? NONE : {1'b0, sorted_high};
      third_used  = NONE;
    end else begin
      second_used = {1'b0, sorted_mid};
      third_used  = (sorted_high == sorted_mid) ? NONE : {1'b0, sorted_high};
    end
  end

  // Reads and thresholds, registered in stage 1
  // Group 0 reads the line-start value, because the clear lands with the read.
  napoli_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_scan_en),
    .gated_clk   (read_clk)
  );

  // Each index is decoded to one select line per entry, which keeps the
  // fanout of the funnel bits to the 32-way read small.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      picked[j] = '0;
      for (int m = 0; m < 32; m++) begin
        select[j][m] = (index[j] == 5'(m)) & valid[m];
        picked[j]    = picked[j] | (entry[m] & {30{select[j][m]}});
      end
      found[j] = |select[j];
    end
  end

  always_ff @(posedge read_clk) begin
    for (int j = 0; j < 3; j++) begin
      entries_read[30*j +: 30] <= (found[j] && !clear) ? picked[j] : MID_ENTRY;
    end
    first_threshold  <= {1'b0, sorted_low};
    second_threshold <= (second_used == NONE) ? NONE : second_used - 6'd1;
    third_threshold  <= (third_used == NONE) ? NONE : third_used - 6'd2;
  end

  for (genvar m = 0; m < 29; m++) begin : g_skip
    assign skip[m] = history_group ? 2'({1'b0, 6'(m) >= first_threshold}
                                       + {1'b0, 6'(m) >= second_threshold}
                                       + {1'b0, 6'(m) >= third_threshold})
                                   : 2'd0;
  end

  // Shifts of the update, registered in stage 2
  napoli_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan),
    .test_enable (test_scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    from_history <= history_group;
    for (int m = 0; m < 29; m++) begin
      shift[m] <= skip[m];
    end
  end

  // Update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (update) begin
      valid[2:0] <= 3'b111;
      for (int m = 0; m < 29; m++) begin
        valid[3+m] <= valid[m + 32'(shift[m])];
      end
    end
  end

  napoli_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (test_scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry[0] <= from_history ? entries_read[89:60] : front[89:60];
    entry[1] <= from_history ? entries_read[59:30] : front[59:30];
    entry[2] <= from_history ? entries_read[29:0] : front[29:0];
    for (int m = 0; m < 29; m++) begin
      entry[3+m] <= entry[m + 32'(shift[m])];
    end
  end

endmodule
