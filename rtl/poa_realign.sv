// Realignment of a predecessor row to the node's band. Output lane k holds
// predecessor lane k + s - 1, so lane l of the node finds its diagonal source
// in output lane l and its deletion source in lane l + 1. Lanes outside the
// predecessor's band read as the saturated minimum. For the start row the
// output holds the start scores of columns off - 1 to off + LANES - 1 instead
// of the memory data.
module poa_realign
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Read stage controls
  input  logic tag_valid,
  input  logic tag_start,
  input  logic [$clog2(2 * LANES)-1:0] shift_index,
  input  logic out_of_band,
  input  logic [11:0] product_low,
  input  logic [12:0] product_high,
  input  logic offset_zero,
  input  logic offset_one,

  input  logic [ROW_BITS-1:0] row,
  input  logic [LANES:0][15:0] column_constant,

  output logic [LANES:0][15:0] realigned_h,
  output logic [LANES:1][15:0] realigned_e,
  output logic [LANES:0] realigned_min
);

  localparam int SHIFT_BITS = $clog2(2 * LANES);
  localparam int GROUPS = LANES / 8;
  localparam int SOURCE_LANES = LANES + 2 ** SHIFT_BITS;
  localparam logic [31:0] PAIR_MIN = {SCORE_MIN, SCORE_MIN};

  // Control copies, one per group of eight output lanes
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_clk;
  logic [GROUPS-1:0] group_start;
  logic [GROUPS-1:0][SHIFT_BITS-1:0] group_shift;
  logic [GROUPS-1:0] group_out;
  logic [GROUPS-1:0][11:0] group_product_low;
  logic [GROUPS-1:0][12:0] group_product_high;
  logic start_offset_zero;
  logic start_offset_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= {GROUPS{tag_valid}};
    end
  end

  always_ff @(posedge clk) begin
    group_start <= {GROUPS{tag_start}};
    group_shift <= {GROUPS{shift_index}};
    group_out <= {GROUPS{out_of_band}};
    group_product_low <= {GROUPS{product_low}};
    group_product_high <= {GROUPS{product_high}};
    start_offset_zero <= offset_zero;
    start_offset_one <= offset_one;
  end

  // Stage clocks
  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    poa_clock_gate u_gate (
      .clk(clk),
      .enable(group_valid[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );
  end

  // Shifter source: the row between two bands of minimum lanes
  logic [SHIFT_BITS:0][SOURCE_LANES-1:0][31:0] level;

  for (genvar m = 0; m < SOURCE_LANES; m++) begin : g_source
    if (m >= LANES && m < 2 * LANES) begin : g_row
      assign level[SHIFT_BITS][m] = row[32 * (m - LANES) +: 32];
    end else begin : g_pad
      assign level[SHIFT_BITS][m] = PAIR_MIN;
    end
  end

  // Shift right by shift_index, largest step first
  for (genvar b = 0; b < SHIFT_BITS; b++) begin : g_level
    localparam int WIDTH = LANES + 2 ** b;

    for (genvar m = 0; m < SOURCE_LANES; m++) begin : g_lane
      localparam int COPY = (m / 8 < GROUPS) ? m / 8 : GROUPS - 1;

      if (m < WIDTH) begin : g_mux
        assign level[b][m] = group_shift[COPY][b] ? level[b + 1][m + 2 ** b] : level[b + 1][m];
      end else begin : g_unused
        assign level[b][m] = PAIR_MIN;
      end
    end
  end

  // Output lanes
  for (genvar k = 0; k <= LANES; k++) begin : g_output
    localparam int COPY = (k / 8 < GROUPS) ? k / 8 : GROUPS - 1;

    // Start score at column off + k - 1, which is -open - (off + k - 2) * extend.
    // It is the complement of ~column_constant[k] + off * extend, summed from
    // one carry-save row. A score below the minimum is flagged instead of
    // clamped, and the penalty stage turns the flag into the minimum.
    logic [18:0] start_a;
    logic [18:0] start_b;
    logic [18:0] start_c;
    logic [18:0] start_sum;
    logic [17:0] start_carry;
    logic [18:0] start_total;
    logic start_under;
    logic start_zero;
    logic [15:0] start_h;
    logic [31:0] shifted;
    logic [15:0] h_next;
    logic min_next;
    logic [15:0] h_q;
    logic min_q;

    assign start_a = ~{{3{column_constant[k][15]}}, column_constant[k]};
    assign start_b = {2'd0, group_product_high[COPY], 4'd0};
    assign start_c = {7'd0, group_product_low[COPY]};
    assign start_sum = start_a ^ start_b ^ start_c;
    assign start_carry = (start_a[17:0] & start_b[17:0]) | (start_a[17:0] & start_c[17:0]) | (start_b[17:0] & start_c[17:0]);
    assign start_total = start_sum + {start_carry, 1'b0};
    assign start_under = !start_total[18] && (start_total[17:15] != 3'd0);

    // Column 0 of the start row holds 0
    if (k == 0) begin : g_zero_first
      assign start_zero = start_offset_one;
    end else if (k == 1) begin : g_zero_second
      assign start_zero = start_offset_zero;
    end else begin : g_zero_none
      assign start_zero = 1'b0;
    end

    assign start_h = start_zero ? 16'd0 : ~start_total[15:0];
    assign shifted = group_out[COPY] ? PAIR_MIN : level[0][k];
    assign h_next = group_start[COPY] ? start_h : shifted[15:0];
    assign min_next = group_start[COPY] && start_under && !start_zero;

    always_ff @(posedge group_clk[COPY]) begin
      h_q <= h_next;
      min_q <= min_next;
    end

    assign realigned_h[k] = h_q;
    assign realigned_min[k] = min_q;

    // Output lane 0 only feeds a diagonal
    if (k > 0) begin : g_e
      logic [15:0] e_next;
      logic [15:0] e_q;

      assign e_next = group_start[COPY] ? SCORE_MIN : shifted[31:16];

      always_ff @(posedge group_clk[COPY]) begin
        e_q <= e_next;
      end

      assign realigned_e[k] = e_q;
    end
  end

endmodule
