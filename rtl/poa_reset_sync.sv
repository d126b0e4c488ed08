// Reset synchronizer, asserted asynchronously and released on clk
module poa_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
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

  // No test bypass: a mux from the reset port kept a path to every register
  // through the mapped gate's redundant input, which test_mode does not block.
  // Scan holds both resets high and the synchronizers release them.
  assign reset_out_n = stage_2;

endmodule
