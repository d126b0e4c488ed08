// Score row memory: one 256x256 macro for every eight lanes, side by side
module poa_score_mem
  import poa_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [ROW_BITS-1:0] wdata,
  output logic [ROW_BITS-1:0] rdata
);

  for (genvar i = 0; i < SCORE_MACROS; i++) begin : g_macro
    fakeram7_256x256 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wdata[256 * i +: 256]),
      .rd_out(rdata[256 * i +: 256])
    );
  end

endmodule
