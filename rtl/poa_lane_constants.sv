// Scoring constants of the lane array, derived from the window's parameters.
// The parameters are registered on arrival, and the constants reload from that
// copy when it differs from the one they were made from, so they are ready
// three cycles after a change. Otherwise their clock stays off. Each lane group gets its own copy of the
// parameters. SCORING never holds an open below extend, so open - extend fits
// in eight bits.
module poa_lane_constants
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  params_t params,
  output logic [7:0] extend,
  output logic [LANES/8-1:0][7:0] group_match,
  output logic [LANES/8-1:0][7:0] group_mismatch,
  output logic [LANES/8-1:0][7:0] group_open,
  output logic [LANES/8-1:0][7:0] group_extend,
  output logic [LANES/8-1:0][7:0] group_open_extend,
  output logic [LANES-1:0][13:0] lane_extend,
  output logic [LANES:0][15:0] column_constant
);

  localparam int GROUPS = LANES / 8;

  // Reload after reset and on every change. The column constants are built
  // from the lane multiples, so a reload takes two cycles.
  params_t params_q;
  params_t params_used;
  logic stale;
  logic load;
  logic load_second;
  logic clk_load;

  always_ff @(posedge clk) begin
    params_q <= params;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b1;
      load_second <= 1'b0;
    end else begin
      stale <= 1'b0;
      load_second <= load;
    end
  end

  assign load = stale || (params_q != params_used);

  poa_clock_gate u_gate (
    .clk(clk),
    .enable(load || load_second),
    .test_enable(scan_en),
    .gated_clk(clk_load)
  );

  // Parameter copies
  logic [15:0] column_base;

  always_ff @(posedge clk_load) begin
    params_used <= params_q;
    extend <= params_q.extend;
    column_base <= {7'd0, params_q.extend, 1'b0} - {8'd0, params_q.open};
    for (int g = 0; g < GROUPS; g++) begin
      group_match[g] <= params_q.match;
      group_mismatch[g] <= params_q.mismatch;
      group_open[g] <= params_q.open;
      group_extend[g] <= params_q.extend;
      group_open_extend[g] <= params_q.open - params_q.extend;
    end
  end

  // Lane l adds l * extend to its insertion key
  assign lane_extend[0] = '0;

  for (genvar l = 1; l < LANES; l++) begin : g_lane_extend
    logic [13:0] value_q;

    always_ff @(posedge clk_load) begin
      value_q <= 14'(l) * {6'd0, params_q.extend};
    end

    assign lane_extend[l] = value_q;
  end

  // Column constant k is 2 * extend - open - k * extend
  for (genvar k = 0; k <= LANES; k++) begin : g_column
    logic [15:0] multiple;
    logic [15:0] value_q;

    if (k < LANES) begin : g_lane_multiple
      assign multiple = {2'd0, lane_extend[k]};
    end else begin : g_last_multiple
      assign multiple = 16'(LANES) * {8'd0, extend};
    end

    always_ff @(posedge clk_load) begin
      value_q <= column_base - multiple;
    end

    assign column_constant[k] = value_q;
  end

endmodule
