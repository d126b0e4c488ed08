// Banded DP datapath: one node row of LANES columns from up to eight
// predecessor rows. A predecessor tag enters in cycle 0 with its score read,
// the row arrives in cycle 1, is realigned in cycle 2, turned into candidates
// in cycle 3 and folded into the running maxima in cycle 4. After the node's
// last predecessor the row is closed, insertions are resolved and the row and
// traceback bytes are written in cycle 9. Nothing here stalls.
module poa_lane_array
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  params_t params,
  input  logic [8:0] length,

  // Predecessor tag, with the score read
  input  logic tag_valid,
  input  logic tag_first,
  input  logic tag_last,
  input  logic [2:0] tag_pred,
  input  logic tag_start,
  input  logic signed [9:0] tag_shift,
  input  logic [7:0] tag_node,
  input  logic [8:0] tag_offset,
  input  logic [1:0] tag_base,
  input  logic tag_end,
  input  logic [2 * LANES - 1:0] tag_bases,
  input  logic [ROW_BITS-1:0] score_rdata,

  // Write cycle
  output logic score_we,
  output logic [7:0] score_addr,
  output logic [ROW_BITS-1:0] score_wdata,
  output logic trace_we,
  output logic [7:0] trace_addr,
  output logic [TRACE_BITS-1:0] trace_wdata,
  output logic end_valid,
  output logic [7:0] end_node,
  output logic signed [15:0] end_h,
  output logic ev_row
);

  localparam int GROUPS = LANES / 8;
  localparam int SHIFT_BITS = $clog2(2 * LANES);

  // Scoring constants
  logic [7:0] extend;
  logic [GROUPS-1:0][7:0] group_match;
  logic [GROUPS-1:0][7:0] group_mismatch;
  logic [GROUPS-1:0][7:0] group_open;
  logic [GROUPS-1:0][7:0] group_extend;
  logic [GROUPS-1:0][7:0] group_open_extend;
  logic [LANES-1:0][13:0] lane_extend;
  logic [LANES:0][15:0] column_constant;

  poa_lane_constants u_constants (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .params(params),
    .extend(extend),
    .group_match(group_match),
    .group_mismatch(group_mismatch),
    .group_open(group_open),
    .group_extend(group_extend),
    .group_open_extend(group_open_extend),
    .lane_extend(lane_extend),
    .column_constant(column_constant)
  );

  // Tag at the read stage
  logic read_valid;
  logic read_first;
  logic read_last;
  logic [2:0] read_pred;
  logic read_start;
  logic signed [9:0] read_shift;
  logic [7:0] read_node;
  logic [8:0] read_offset;
  logic [1:0] read_base;
  logic read_end;
  logic [2 * LANES - 1:0] read_bases;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= tag_first;
    read_last <= tag_last;
    read_pred <= tag_pred;
    read_start <= tag_start;
    read_shift <= tag_shift;
    read_node <= tag_node;
    read_offset <= tag_offset;
    read_base <= tag_base;
    read_end <= tag_end;
    read_bases <= tag_bases;
  end

  // Shift index s + LANES - 1, with every lane out of band outside 0 to 2 * LANES - 1
  logic signed [10:0] shift_sum;
  logic [SHIFT_BITS-1:0] shift_index;
  logic out_of_band;

  assign shift_sum = 11'(read_shift) + 11'(LANES - 1);
  assign shift_index = shift_sum[SHIFT_BITS-1:0];
  assign out_of_band = (shift_sum < 0) || (shift_sum > 11'(2 * LANES - 1));

  // Start row products off * extend, in two halves
  logic [11:0] product_low;
  logic [12:0] product_high;

  assign product_low = {8'd0, read_offset[3:0]} * {4'd0, extend};
  assign product_high = {8'd0, read_offset[8:4]} * {5'd0, extend};

  // Base matches and the column limit L - off
  logic [LANES-1:0] base_match;
  logic signed [9:0] read_limit;

  for (genvar l = 0; l < LANES; l++) begin : g_match
    assign base_match[l] = read_bases[2 * l +: 2] == read_base;
  end

  assign read_limit = {1'b0, length} - {1'b0, read_offset};

  // Predecessor row
  logic [ROW_BITS-1:0] row;

  for (genvar g = 0; g < GROUPS; g++) begin : g_row
    logic clk_row;
    logic [255:0] row_q;

    poa_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid && !read_start),
      .test_enable(scan_en),
      .gated_clk(clk_row)
    );

    always_ff @(posedge clk_row) begin
      row_q <= score_rdata[256 * g +: 256];
    end

    assign row[256 * g +: 256] = row_q;
  end

  // Realignment
  logic [LANES:0][15:0] realigned_h;
  logic [LANES:1][15:0] realigned_e;
  logic [LANES:0] realigned_min;

  poa_realign u_realign (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tag_valid(read_valid),
    .tag_start(read_start),
    .shift_index(shift_index),
    .out_of_band(out_of_band),
    .product_low(product_low),
    .product_high(product_high),
    .offset_zero(read_offset == 9'd0),
    .offset_one(read_offset == 9'd1),
    .row(row),
    .column_constant(column_constant),
    .realigned_h(realigned_h),
    .realigned_e(realigned_e),
    .realigned_min(realigned_min)
  );

  // Node fields along the pipeline
  logic realign_valid;
  logic realign_last;
  logic [7:0] realign_node;
  logic realign_end;
  logic [9:0] realign_limit;
  logic candidate_valid;
  logic candidate_last;
  logic [7:0] candidate_node;
  logic candidate_end;
  logic [9:0] candidate_limit;
  logic select_valid;
  logic select_last;
  logic [7:0] select_node;
  logic select_end;
  logic [9:0] select_limit;
  logic close_row;
  logic [7:0] close_node;
  logic close_end;
  logic [9:0] close_limit;
  logic insert_first_row;
  logic [7:0] insert_first_node;
  logic insert_first_end;
  logic [9:0] insert_first_limit;
  logic insert_second_row;
  logic [7:0] insert_second_node;
  logic insert_second_end;
  logic [9:0] insert_second_limit;
  logic final_row;
  logic [7:0] final_node;
  logic final_end;
  logic write_row;
  logic [7:0] write_node;
  logic write_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_valid <= 1'b0;
      candidate_valid <= 1'b0;
      select_valid <= 1'b0;
      close_row <= 1'b0;
      insert_first_row <= 1'b0;
      insert_second_row <= 1'b0;
      final_row <= 1'b0;
      write_row <= 1'b0;
    end else begin
      realign_valid <= read_valid;
      candidate_valid <= realign_valid;
      select_valid <= candidate_valid;
      close_row <= select_valid && select_last;
      insert_first_row <= close_row;
      insert_second_row <= insert_first_row;
      final_row <= insert_second_row;
      write_row <= final_row;
    end
  end

  always_ff @(posedge clk) begin
    realign_last <= read_last;
    realign_node <= read_node;
    realign_end <= read_end;
    realign_limit <= read_limit;
    candidate_last <= realign_last;
    candidate_node <= realign_node;
    candidate_end <= realign_end;
    candidate_limit <= realign_limit;
    select_last <= candidate_last;
    select_node <= candidate_node;
    select_end <= candidate_end;
    select_limit <= candidate_limit;
    close_node <= select_node;
    close_end <= select_end;
    close_limit <= select_limit;
    insert_first_node <= close_node;
    insert_first_end <= close_end;
    insert_first_limit <= close_limit;
    insert_second_node <= insert_first_node;
    insert_second_end <= insert_first_end;
    insert_second_limit <= insert_first_limit;
    final_node <= insert_second_node;
    final_end <= insert_second_end;
    write_node <= final_node;
    write_end <= final_end;
  end

  // Lane groups
  logic [LANES-1:0][16:0] key;
  logic [LANES-1:0] key_valid;
  logic [LANES-1:0][16:0] prefix_max;
  logic [LANES-1:0] prefix_valid;
  logic [GROUPS-1:0][15:0] end_value;
  logic [GROUPS-1:0] end_hit;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic column_zero;

    if (g == 0) begin : g_column_zero
      assign column_zero = read_offset == 9'd0;
    end else begin : g_column_other
      assign column_zero = 1'b0;
    end

    poa_lane_group #(
      .GROUP(g)
    ) u_group (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .tag_valid(read_valid),
      .tag_first(read_first),
      .tag_last(read_last),
      .tag_pred(read_pred),
      .tag_match(base_match[8 * g +: 8]),
      .tag_column_zero(column_zero),
      .realigned_h(realigned_h[8 * g +: 9]),
      .realigned_e(realigned_e[8 * g + 1 +: 8]),
      .realigned_min(realigned_min[8 * g +: 9]),
      .match(group_match[g]),
      .mismatch(group_mismatch[g]),
      .open(group_open[g]),
      .extend(group_extend[g]),
      .open_extend(group_open_extend[g]),
      .lane_extend(lane_extend[8 * g +: 8]),
      .column_constant(column_constant[8 * g + 1 +: 8]),
      .key(key[8 * g +: 8]),
      .key_valid(key_valid[8 * g +: 8]),
      .prefix_max(prefix_max[8 * g +: 8]),
      .prefix_valid(prefix_valid[8 * g +: 8]),
      .limit(insert_second_limit),
      .row(score_wdata[256 * g +: 256]),
      .trace(trace_wdata[64 * g +: 64]),
      .end_value(end_value[g]),
      .end_hit(end_hit[g])
    );
  end

  // Insertion prefix maximum
  poa_prefix_max u_prefix_max (
    .clk(clk),
    .scan_en(scan_en),
    .enable_first(insert_first_row),
    .enable_second(insert_second_row),
    .key(key),
    .key_valid(key_valid),
    .prefix_max(prefix_max),
    .prefix_valid(prefix_valid)
  );

  // Write cycle
  logic [15:0] end_merged;

  always_comb begin
    end_merged = '0;
    for (int g = 0; g < GROUPS; g++) begin
      end_merged = end_merged | end_value[g];
    end
  end

  // Traceback macros hold 16 lanes each, so a lane count that is not a
  // multiple of 16 leaves the top bytes unused
  if (TRACE_BITS > 8 * LANES) begin : g_trace_pad
    assign trace_wdata[TRACE_BITS-1:8 * LANES] = '0;
  end

  assign score_we = write_row;
  assign score_addr = write_node;
  assign trace_we = write_row;
  assign trace_addr = write_node;
  assign end_valid = write_row && write_end;
  assign end_node = write_node;
  assign end_h = (end_hit != '0) ? end_merged : SCORE_MIN;
  assign ev_row = write_row;

endmodule
