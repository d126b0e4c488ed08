// Reset synchronizer, asserted asynchronously and released on clk
module poa_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // In test mode the reset port drives the logic directly, so scan controls it
  assign reset_out_n = test_mode ? reset_in_n : stage_2;

endmodule
