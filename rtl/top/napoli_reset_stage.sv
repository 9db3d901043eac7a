// Reset distribution stage: a register that repeats the synchronized reset
// next to the logic it serves. Assertion passes straight through and release
// comes one clock later, so every copy releases in the same clock.

module napoli_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic held_n;

  // Kept, so that synthesis does not merge the copies into one register
  (* keep *)
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= 1'b1;
    end
  end

  // In test mode the reset input passes directly, as through the
  // synchronizer, so scan shift through this flop never resets the logic.
  assign rst_out_n = test_mode ? rst_in_n : held_n;

endmodule
