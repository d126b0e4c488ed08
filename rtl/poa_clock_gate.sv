// Clock gate wrapper around the kit's integrated clock gate cell
module poa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
