// Size prefix and samples of one residual unit, combinational.
// The prefix ends at its first zero bit, so we take the position of that
// zero as a one-hot code and select every result with it: the size and bit
// count for each prefix length depend only on the predicted size, which is a
// register, so only the final selects sit behind the prefix search.

module slice_unit_decoder #(
  parameter int SAMPLES = 3
) (
  input  logic [12+11*SAMPLES-1:0] unit_bits,
  input  logic [3:0]               predicted_size,
  input  logic                     two_samples,
  output logic [3:0]               size,
  output logic [5:0]               bit_count,
  output logic                     error,
  output logic [11*SAMPLES-1:0]    samples
);

  localparam int WIDTH   = 12 + 11 * SAMPLES;
  localparam int PAYLOAD = 11 * SAMPLES;

  logic [12:0]          first_zero;
  logic [12:0]          length_error;
  logic [3:0]           length_size [13];
  logic [5:0]           length_bits [13];
  logic [PAYLOAD-1:0]   length_payload [13];
  logic [PAYLOAD-1:0]   payload;
  logic [11:0]          size_select;

  // Prefix length
  // first_zero[k] marks k ones followed by a zero, first_zero[12] twelve ones.
  assign first_zero[0] = ~unit_bits[WIDTH-1];

  for (genvar k = 1; k < 12; k++) begin : g_prefix
    assign first_zero[k] = (&unit_bits[WIDTH-1 -: k]) & ~unit_bits[WIDTH-1-k];
  end

  assign first_zero[12] = &unit_bits[WIDTH-1 -: 12];

  // Results for each prefix length
  for (genvar k = 0; k < 13; k++) begin : g_length
    localparam int PREFIX_BITS = (k == 12) ? 12 : k + 1;

    logic [4:0] sum;
    logic [5:0] sample_bits;

    assign sum               = {1'b0, predicted_size} + 5'(k);
    assign length_error[k]   = (k == 12) | (sum > 5'd11);
    assign length_size[k]    = length_error[k] ? 4'd11 : sum[3:0];
    assign sample_bits       = (SAMPLES == 3) ? 6'(3 * length_size[k])
                             : (two_samples ? {1'b0, length_size[k], 1'b0} : {2'b00, length_size[k]});
    assign length_bits[k]    = 6'(PREFIX_BITS) + sample_bits;
    assign length_payload[k] = PAYLOAD'(unit_bits << PREFIX_BITS >> (WIDTH - PAYLOAD));
  end

  always_comb begin
    size      = 4'd0;
    bit_count = 6'd0;
    error     = 1'b0;
    payload   = '0;
    for (int k = 0; k < 13; k++) begin
      size      = size | (length_size[k] & {4{first_zero[k]}});
      bit_count = bit_count | (length_bits[k] & {6{first_zero[k]}});
      error     = error | (length_error[k] & first_zero[k]);
      payload   = payload | (length_payload[k] & {PAYLOAD{first_zero[k]}});
    end
  end

  // Samples
  // Sample j of a unit of size h starts j*h bits into the payload.
  for (genvar h = 0; h < 12; h++) begin : g_size
    assign size_select[h] = (size == 4'(h));
  end

  for (genvar j = 0; j < SAMPLES; j++) begin : g_sample
    logic [10:0] field [12];

    assign field[0] = 11'd0;

    for (genvar h = 1; h < 12; h++) begin : g_field
      logic [h-1:0] raw;

      assign raw      = payload[PAYLOAD-1-j*h -: h];
      assign field[h] = 11'($signed(raw));
    end

    always_comb begin
      samples[11*j +: 11] = 11'd0;
      for (int h = 0; h < 12; h++) begin
        samples[11*j +: 11] = samples[11*j +: 11] | (field[h] & {11{size_select[h]}});
      end
    end
  end

endmodule
