// Exclusive prefix maximum of the lane keys for the insertion score. Lane l
// gets the largest valid key of lanes 0 to l-1. A chain of two-input maxima
// would need five compare-select steps in a row, which is more logic than two
// stages hold, so each output is chosen from all pairwise comparisons instead:
// first inside each group of eight lanes, then across the group maxima.
module poa_prefix_max
  import poa_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic enable_first,
  input  logic enable_second,
  input  logic [LANES-1:0][16:0] key,
  input  logic [LANES-1:0] key_valid,
  output logic [LANES-1:0][16:0] prefix_max,
  output logic [LANES-1:0] prefix_valid
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;

  // Stage clocks
  logic clk_first;
  logic clk_second;

  poa_clock_gate u_gate_first (
    .clk(clk),
    .enable(enable_first),
    .test_enable(scan_en),
    .gated_clk(clk_first)
  );

  poa_clock_gate u_gate_second (
    .clk(clk),
    .enable(enable_second),
    .test_enable(scan_en),
    .gated_clk(clk_second)
  );

  // First stage, inside each group
  logic [LANES-1:0][16:0] local_max;
  logic [LANES-1:0] local_valid;
  logic [GROUPS-1:0][16:0] group_max;
  logic [GROUPS-1:0] group_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_LANES-1:0][16:0] group_key;
    logic [GROUP_LANES-1:0] group_key_valid;
    logic [GROUP_LANES-1:0][GROUP_LANES-1:0] greater_equal;

    assign group_key = key[g * GROUP_LANES +: GROUP_LANES];
    assign group_key_valid = key_valid[g * GROUP_LANES +: GROUP_LANES];

    // Pairwise order, entry [a][b] for a < b only
    always_comb begin
      greater_equal = '0;
      for (int a = 0; a < GROUP_LANES; a++) begin
        for (int b = a + 1; b < GROUP_LANES; b++) begin
          greater_equal[a][b] = $signed(group_key[a]) >= $signed(group_key[b]);
        end
      end
    end

    // Maximum of the first p keys, ties to the lower lane
    for (genvar p = 1; p <= GROUP_LANES; p++) begin : g_prefix
      logic [GROUP_LANES-1:0] winner;
      logic [16:0] value;
      logic any;

      always_comb begin
        winner = '0;
        value = '0;
        any = 1'b0;
        for (int a = 0; a < p; a++) begin
          winner[a] = group_key_valid[a];
          for (int b = 0; b < p; b++) begin
            if (b < a) begin
              winner[a] = winner[a] && (!group_key_valid[b] || !greater_equal[b][a]);
            end else if (b > a) begin
              winner[a] = winner[a] && (!group_key_valid[b] || greater_equal[a][b]);
            end
          end
          value = value | ({17{winner[a]}} & group_key[a]);
          any = any || group_key_valid[a];
        end
      end

      if (p < GROUP_LANES) begin : g_local
        logic [16:0] local_max_q;
        logic local_valid_q;

        always_ff @(posedge clk_first) begin
          local_max_q <= value;
          local_valid_q <= any;
        end

        assign local_max[g * GROUP_LANES + p] = local_max_q;
        assign local_valid[g * GROUP_LANES + p] = local_valid_q;
      end else if (g < GROUPS - 1) begin : g_whole
        logic [16:0] group_max_q;
        logic group_valid_q;

        always_ff @(posedge clk_first) begin
          group_max_q <= value;
          group_valid_q <= any;
        end

        assign group_max[g] = group_max_q;
        assign group_valid[g] = group_valid_q;
      end
    end

    // Lane 0 of a group has no lane before it inside the group
    assign local_max[g * GROUP_LANES] = '0;
    assign local_valid[g * GROUP_LANES] = 1'b0;
  end

  // The last group's maximum is never needed
  assign group_max[GROUPS-1] = '0;
  assign group_valid[GROUPS-1] = 1'b0;

  // Order of the group maxima, entry [h][k] for h < k only
  logic [GROUPS-1:0][GROUPS-1:0] group_greater_equal;

  always_comb begin
    group_greater_equal = '0;
    for (int h = 0; h < GROUPS - 1; h++) begin
      for (int k = h + 1; k < GROUPS - 1; k++) begin
        group_greater_equal[h][k] = $signed(group_max[h]) >= $signed(group_max[k]);
      end
    end
  end

  // Second stage, across groups
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int GROUP = l / GROUP_LANES;
    localparam int POSITION = l % GROUP_LANES;

    if (l == 0) begin : g_none
      assign prefix_max[l] = '0;
      assign prefix_valid[l] = 1'b0;
    end else if (GROUP == 0) begin : g_copy
      logic [16:0] prefix_max_q;
      logic prefix_valid_q;

      always_ff @(posedge clk_second) begin
        prefix_max_q <= local_max[l];
        prefix_valid_q <= local_valid[l];
      end

      assign prefix_max[l] = prefix_max_q;
      assign prefix_valid[l] = prefix_valid_q;
    end else begin : g_merge
      // Candidates are the maxima of groups 0 to GROUP-1, then the lanes of
      // this group before l
      logic [GROUP-1:0] group_ahead;
      logic [GROUP:0] winner;
      logic [16:0] value;
      logic any;
      logic [16:0] prefix_max_q;
      logic prefix_valid_q;

      always_comb begin
        group_ahead = '0;
        for (int h = 0; h < GROUP; h++) begin
          if (POSITION > 0) begin
            group_ahead[h] = $signed(group_max[h]) >= $signed(local_max[l]);
          end
        end
      end

      always_comb begin
        winner = '0;
        value = '0;
        any = 1'b0;
        for (int h = 0; h < GROUP; h++) begin
          winner[h] = group_valid[h];
          for (int k = 0; k < GROUP; k++) begin
            if (k < h) begin
              winner[h] = winner[h] && (!group_valid[k] || !group_greater_equal[k][h]);
            end else if (k > h) begin
              winner[h] = winner[h] && (!group_valid[k] || group_greater_equal[h][k]);
            end
          end
          if (POSITION > 0) begin
            winner[h] = winner[h] && (!local_valid[l] || group_ahead[h]);
          end
          value = value | ({17{winner[h]}} & group_max[h]);
          any = any || group_valid[h];
        end
        if (POSITION > 0) begin
          winner[GROUP] = local_valid[l];
          for (int h = 0; h < GROUP; h++) begin
            winner[GROUP] = winner[GROUP] && (!group_valid[h] || !group_ahead[h]);
          end
          value = value | ({17{winner[GROUP]}} & local_max[l]);
          any = any || local_valid[l];
        end
      end

      always_ff @(posedge clk_second) begin
        prefix_max_q <= value;
        prefix_valid_q <= any;
      end

      assign prefix_max[l] = prefix_max_q;
      assign prefix_valid[l] = prefix_valid_q;
    end
  end

endmodule
