// Traceback memory: one 256x128 macro for every sixteen lanes, side by side
module poa_trace_mem
  import poa_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [TRACE_BITS-1:0] wdata,
  output logic [TRACE_BITS-1:0] rdata
);

  for (genvar i = 0; i < TRACE_MACROS; i++) begin : g_macro
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wdata[128 * i +: 128]),
      .rd_out(rdata[128 * i +: 128])
    );
  end

endmodule
