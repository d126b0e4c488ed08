// Eight DP lanes with their own copy of the tag, to keep the fan-out of the
// select controls local. Each stage's data registers run on a clock gated by
// that stage's valid, and the stages from close on only by a node's last
// predecessor. The group also picks the end-cell value from its lanes.
module poa_lane_group
  import poa_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Read stage tag
  input  logic tag_valid,
  input  logic tag_first,
  input  logic tag_last,
  input  logic [2:0] tag_pred,
  input  logic [7:0] tag_match,
  input  logic tag_column_zero,

  // Realigned row, output lanes 8 * GROUP to 8 * GROUP + 8
  input  logic [8:0][15:0] realigned_h,
  input  logic [8:1][15:0] realigned_e,
  input  logic [8:0] realigned_min,

  // Scoring constants
  input  logic [7:0] match,
  input  logic [7:0] mismatch,
  input  logic [7:0] open,
  input  logic [7:0] extend,
  input  logic [7:0] open_extend,
  input  logic [7:0][13:0] lane_extend,
  input  logic [7:0][15:0] column_constant,

  // Insertion keys and their prefix maximum
  output logic [7:0][16:0] key,
  output logic [7:0] key_valid,
  input  logic [7:0][16:0] prefix_max,
  input  logic [7:0] prefix_valid,

  // Final stage
  input  logic [9:0] limit,
  output logic [255:0] row,
  output logic [63:0] trace,
  output logic [15:0] end_value,
  output logic end_hit
);

  // Tag copy
  logic realign_valid;
  logic realign_first;
  logic realign_last;
  logic [2:0] realign_pred;
  logic [7:0] realign_match;
  logic realign_column_zero;
  logic candidate_valid;
  logic candidate_first;
  logic candidate_last;
  logic [2:0] candidate_pred;
  logic [7:0] candidate_match;
  logic candidate_column_zero;
  logic select_valid;
  logic select_first;
  logic select_last;
  logic [2:0] select_pred;
  logic close_row;
  logic insert_first_row;
  logic insert_second_row;
  logic final_row;
  logic [9:0] final_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_valid <= 1'b0;
      candidate_valid <= 1'b0;
      select_valid <= 1'b0;
      close_row <= 1'b0;
      insert_first_row <= 1'b0;
      insert_second_row <= 1'b0;
      final_row <= 1'b0;
    end else begin
      realign_valid <= tag_valid;
      candidate_valid <= realign_valid;
      select_valid <= candidate_valid;
      close_row <= select_valid && select_last;
      insert_first_row <= close_row;
      insert_second_row <= insert_first_row;
      final_row <= insert_second_row;
    end
  end

  always_ff @(posedge clk) begin
    realign_first <= tag_first;
    realign_last <= tag_last;
    realign_pred <= tag_pred;
    realign_match <= tag_match;
    realign_column_zero <= tag_column_zero;
    candidate_first <= realign_first;
    candidate_last <= realign_last;
    candidate_pred <= realign_pred;
    candidate_match <= realign_match;
    candidate_column_zero <= realign_column_zero;
    select_first <= candidate_first;
    select_last <= candidate_last;
    select_pred <= candidate_pred;
    final_limit <= limit;
  end

  // Stage clocks
  logic clk_candidate;
  logic clk_select;
  logic clk_close;
  logic clk_insert_first;
  logic clk_insert_second;
  logic clk_final;

  poa_clock_gate u_gate_candidate (
    .clk(clk),
    .enable(candidate_valid),
    .test_enable(scan_en),
    .gated_clk(clk_candidate)
  );

  poa_clock_gate u_gate_select (
    .clk(clk),
    .enable(select_valid),
    .test_enable(scan_en),
    .gated_clk(clk_select)
  );

  poa_clock_gate u_gate_close (
    .clk(clk),
    .enable(close_row),
    .test_enable(scan_en),
    .gated_clk(clk_close)
  );

  poa_clock_gate u_gate_insert_first (
    .clk(clk),
    .enable(insert_first_row),
    .test_enable(scan_en),
    .gated_clk(clk_insert_first)
  );

  poa_clock_gate u_gate_insert_second (
    .clk(clk),
    .enable(insert_second_row),
    .test_enable(scan_en),
    .gated_clk(clk_insert_second)
  );

  poa_clock_gate u_gate_final (
    .clk(clk),
    .enable(final_row),
    .test_enable(scan_en),
    .gated_clk(clk_final)
  );

  // Lanes
  logic [7:0][15:0] final_h;
  logic [7:0] end_select;

  for (genvar a = 0; a < 8; a++) begin : g_lane
    localparam int LANE = 8 * GROUP + a;

    logic column_valid;
    logic column_zero;
    logic [15:0] row_h;
    logic [15:0] row_e;

    assign column_valid = $signed(final_limit) >= 10'(LANE);
    assign end_select[a] = $signed(final_limit) == 10'(LANE);

    if (LANE == 0) begin : g_column_zero
      assign column_zero = candidate_column_zero;
    end else begin : g_column_other
      assign column_zero = 1'b0;
    end

    poa_lane u_lane (
      .clk_candidate(clk_candidate),
      .clk_select(clk_select),
      .clk_close(clk_close),
      .clk_insert_first(clk_insert_first),
      .clk_insert_second(clk_insert_second),
      .clk_final(clk_final),
      .diagonal_h(realigned_h[a]),
      .diagonal_min(realigned_min[a]),
      .up_h(realigned_h[a + 1]),
      .up_e(realigned_e[a + 1]),
      .up_min(realigned_min[a + 1]),
      .base_match(candidate_match[a]),
      .column_zero(column_zero),
      .match(match),
      .mismatch(mismatch),
      .open(open),
      .extend(extend),
      .open_extend(open_extend),
      .first(select_first),
      .pred(select_pred),
      .lane_extend(lane_extend[a]),
      .key(key[a]),
      .key_valid(key_valid[a]),
      .prefix_max(prefix_max[a]),
      .prefix_valid(prefix_valid[a]),
      .column_constant(column_constant[a]),
      .column_valid(column_valid),
      .final_h(final_h[a]),
      .row_h(row_h),
      .row_e(row_e),
      .trace(trace[8 * a +: 8])
    );

    assign row[32 * a +: 32] = {row_e, row_h};
  end

  // End-cell value of this group
  logic [15:0] end_next;

  always_comb begin
    end_next = '0;
    for (int a = 0; a < 8; a++) begin
      end_next = end_next | ({16{end_select[a]}} & final_h[a]);
    end
  end

  always_ff @(posedge clk_final) begin
    end_value <= end_next;
    end_hit <= end_select != 8'd0;
  end

endmodule
