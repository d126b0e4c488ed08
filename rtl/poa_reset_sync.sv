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

  // Test bypass
  // In test mode the reset port drives the logic directly, so scan can force
  // and observe every register's reset term. Each arm has a kept net of its
  // own: synthesis cannot fold the two into one gate with a redundant input
  // from the port, and with test_mode held low the port's arm is a constant,
  // so only the synchronizer reaches the logic.
  (* keep *) logic test_arm;
  (* keep *) logic func_arm;
  assign test_arm = test_mode & reset_in_n;
  assign func_arm = !test_mode & stage_2;
  assign reset_out_n = test_arm | func_arm;

endmodule
