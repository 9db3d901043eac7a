// Two-entry skid buffer on one slice link, with registered outputs.
// A flush replaces whatever waits here, including the word on the link: it is
// sent when the slice has stopped taking words, and the slice only takes a
// flush that stands at the head of its link.

module chunk_skid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic [1:0]  push_kind,
  input  logic        push_last,
  input  logic        flush,
  output logic        full,

  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [31:0] chunk_data,
  output logic [1:0]  chunk_kind,
  output logic        chunk_last
);

  logic        spare_valid;
  logic [31:0] spare_data;
  logic [1:0]  spare_kind;
  logic        spare_last;
  logic        pop;
  logic        head_load;
  logic        spare_load;

  assign pop  = chunk_valid & chunk_ready;
  assign full = spare_valid;

  // The head takes the spare word, or a pushed word when the spare is empty,
  // as soon as it is free or leaving. A push that finds the head busy waits
  // in the spare.
  assign head_load  = (~chunk_valid | pop) & (spare_valid | push);
  assign spare_load = push & chunk_valid & ~pop & ~spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      chunk_valid <= 1'b1;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        chunk_valid <= 1'b1;
      end else if (pop) begin
        chunk_valid <= 1'b0;
      end

      if (spare_valid) begin
        spare_valid <= ~pop;
      end else begin
        spare_valid <= spare_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      chunk_data <= '0;
      chunk_kind <= 2'd3;
      chunk_last <= 1'b1;
    end else if (head_load) begin
      if (spare_valid) begin
        chunk_data <= spare_data;
        chunk_kind <= spare_kind;
        chunk_last <= spare_last;
      end else begin
        chunk_data <= push_data;
        chunk_kind <= push_kind;
        chunk_last <= push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= push_data;
      spare_kind <= push_kind;
      spare_last <= push_last;
    end
  end

endmodule
