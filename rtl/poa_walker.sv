// The traceback walker starts in state H at the end cell and emits one path
// step per move towards the start row. Entering a node takes a granted node
// table read, the band offset through a registered multiplier and one row read
// of the traceback and score memories, while a further insertion on the same
// node takes only the row read. Gap open against extend is recovered by
// comparing the stored H with the gap value plus the gap open, and the open
// wins on equality.
module poa_walker
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Control
  input  logic walker_start,
  input  logic [7:0] end_node,
  input  logic [8:0] length,
  input  params_t params,
  input  logic [16:0] scale_f,

  // Score rows
  output logic score_req,
  output logic [7:0] score_addr,
  input  logic [ROW_BITS-1:0] score_rdata,

  // Traceback words
  output logic trace_req,
  output logic [7:0] trace_addr,
  input  logic [TRACE_BITS-1:0] trace_rdata,

  // Node table, read when granted
  output logic node_req,
  output logic [7:0] node_addr,
  input  logic [63:0] node_rdata,
  input  logic node_gnt,

  // Edge table, read when granted
  output logic edge_req,
  output logic [7:0] edge_addr,
  input  logic [63:0] edge_rdata,
  input  logic edge_gnt,

  // Path steps to the graph update
  output logic step_valid,
  input  logic step_ready,
  output logic [1:0] step_kind,
  output logic [7:0] step_node,
  output logic [8:0] step_column,
  output logic step_final
);

  typedef enum logic [3:0] {
    IDLE,
    NODE_REQUEST,
    NODE_DATA,
    SCALE,
    OFFSET,
    ROW_DATA,
    DECIDE,
    EDGE_REQUEST,
    EDGE_DATA,
    START_INSERT
  } state_t;

  // Arrival mode at a cell
  localparam logic [1:0] MODE_H = 2'd0;
  localparam logic [1:0] MODE_E = 2'd1;
  localparam logic [1:0] MODE_F = 2'd2;

  state_t state;

  // Position of the walk
  logic [7:0] node;
  logic [8:0] column;
  logic [1:0] mode;
  logic signed [15:0] gap;
  logic [8:0] max_offset;

  // Current node word
  logic [8:0] position;
  logic [3:0] indeg;
  logic [7:0] pred0;
  logic [7:0] edge_pointer;

  // Band offset
  logic [16:0] scaled;
  logic signed [17:0] offset_raw;
  logic [8:0] offset;
  logic signed [9:0] lane;

  // Selected cell
  logic [4:0] lane_index;
  logic [7:0] trace_byte;
  logic signed [15:0] cell_h_next;
  logic signed [15:0] cell_e_next;
  logic signed [16:0] gap_target;
  logic signed [16:0] min_plus_open;
  logic open_match_next;
  logic [1:0] move;
  logic [2:0] dpred;
  logic [2:0] epred;
  logic signed [15:0] cell_h;
  logic signed [15:0] cell_e;
  logic open_match;
  logic signed [15:0] gap_extended;

  // Edge chain walk
  logic [7:0] walk_pointer;
  logic [1:0] walk_hops;
  logic walk_second;

  // Decision
  logic out_free;
  logic resolved_h;
  logic [1:0] kind;
  logic [1:0] emit_kind;
  logic [2:0] pred_index;
  logic to_start;
  logic guard;
  logic emit_final;
  logic [8:0] next_column;
  logic signed [15:0] next_gap;
  logic decide_go;
  logic decide_node;
  logic decide_edge;
  logic decide_start;
  logic decide_row;

  // Cell selection
  assign lane_index = lane[4:0];
  assign trace_byte = trace_rdata[8*lane_index +: 8];
  assign cell_h_next = score_rdata[32*lane_index +: 16];
  assign cell_e_next = score_rdata[32*lane_index+16 +: 16];

  // Open test, add(H, -open) == gap
  assign gap_target = 17'(gap) + 17'(params.open);
  assign min_plus_open = 17'(SCORE_MIN) + 17'(params.open);
  always_comb begin
    if (gap == SCORE_MIN) begin
      open_match_next = 17'(cell_h_next) <= min_plus_open;
    end else begin
      open_match_next = 17'(cell_h_next) == gap_target;
    end
  end

  // Band offset of the current node
  assign offset_raw = 18'(scaled) - 18'(HALF_BAND);
  always_comb begin
    if (offset_raw < 0) begin
      offset = 9'd0;
    end else if (offset_raw > $signed({9'd0, max_offset})) begin
      offset = max_offset;
    end else begin
      offset = offset_raw[8:0];
    end
  end

  // State and move at the cell
  assign out_free = !step_valid || step_ready;
  assign resolved_h = (mode == MODE_H) || open_match;
  always_comb begin
    if (resolved_h) begin
      if (move == MOVE_DEL) begin
        kind = MOVE_DEL;
      end else if (move == MOVE_INS) begin
        kind = MOVE_INS;
      end else begin
        kind = MOVE_DIAG;
      end
    end else if (mode == MODE_E) begin
      kind = MOVE_DEL;
    end else begin
      kind = MOVE_INS;
    end
  end

  // Predecessor and end of path
  assign pred_index = (kind == MOVE_DIAG) ? dpred : epred;

  // The start row has the index equal to the in-degree. A larger index cannot
  // come from the DP and is taken as the start row too, so the walk ends.
  assign to_start = {1'b0, pred_index} >= indeg;

  // A diagonal or insertion at column 0 cannot come from the DP either. It is
  // sent as a final deletion, which changes nothing in the graph.
  assign guard = (column == 9'd0) && (kind != MOVE_DEL);
  assign emit_kind = guard ? MOVE_DEL : kind;
  always_comb begin
    if (guard) begin
      emit_final = 1'b1;
    end else if (kind == MOVE_DIAG) begin
      emit_final = to_start && (column == 9'd1);
    end else if (kind == MOVE_DEL) begin
      emit_final = to_start && (column == 9'd0);
    end else begin
      emit_final = 1'b0;
    end
  end
  assign next_column = (kind == MOVE_DEL) ? column : column - 9'd1;
  always_comb begin
    if (resolved_h) begin
      next_gap = cell_h;
    end else if (mode == MODE_E) begin
      next_gap = cell_e;
    end else begin
      next_gap = gap_extended;
    end
  end

  // Next action
  assign decide_go = (state == DECIDE) && out_free;
  assign decide_row = decide_go && !emit_final && (kind == MOVE_INS);
  assign decide_start = decide_go && !emit_final && (kind != MOVE_INS) && to_start;
  assign decide_node = decide_go && !emit_final && (kind != MOVE_INS) && !to_start && (pred_index == 3'd0);
  assign decide_edge = decide_go && !emit_final && (kind != MOVE_INS) && !to_start && (pred_index != 3'd0);

  // Memory requests
  assign node_req = (state == NODE_REQUEST) || decide_node;
  assign node_addr = (state == DECIDE) ? pred0 : node;
  assign edge_req = (state == EDGE_REQUEST);
  assign edge_addr = walk_pointer;
  assign score_req = (state == OFFSET) || decide_row;
  assign score_addr = node;
  assign trace_req = score_req;
  assign trace_addr = node;

  // Walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (walker_start) begin
            state <= NODE_REQUEST;
          end
        end
        NODE_REQUEST: begin
          if (node_gnt) begin
            state <= NODE_DATA;
          end
        end
        NODE_DATA: begin
          state <= SCALE;
        end
        SCALE: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= ROW_DATA;
        end
        ROW_DATA: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (decide_go) begin
            if (emit_final) begin
              state <= IDLE;
            end else if (decide_row) begin
              state <= ROW_DATA;
            end else if (decide_start) begin
              state <= START_INSERT;
            end else if (decide_edge) begin
              state <= EDGE_REQUEST;
            end else if (node_gnt) begin
              state <= NODE_DATA;
            end else begin
              state <= NODE_REQUEST;
            end
          end
        end
        EDGE_REQUEST: begin
          if (edge_gnt) begin
            state <= EDGE_DATA;
          end
        end
        EDGE_DATA: begin
          if (walk_hops == 2'd0) begin
            state <= NODE_REQUEST;
          end else begin
            state <= EDGE_REQUEST;
          end
        end
        START_INSERT: begin
          if (out_free && (column == 9'd1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Position, mode and gap value
  always_ff @(posedge clk) begin
    if (state == IDLE && walker_start) begin
      node <= end_node;
      column <= length;
      mode <= MODE_H;
      if (length > 9'd31) begin
        max_offset <= length - 9'd31;
      end else begin
        max_offset <= 9'd0;
      end
    end

    if (decide_go && !emit_final) begin
      column <= next_column;
      gap <= next_gap;
      if (kind == MOVE_DIAG) begin
        mode <= MODE_H;
      end else if (kind == MOVE_DEL) begin
        mode <= MODE_E;
      end else begin
        mode <= MODE_F;
      end
    end
    if (decide_node) begin
      node <= pred0;
    end

    if (state == EDGE_DATA && walk_hops == 2'd0) begin
      if (walk_second) begin
        node <= edge_rdata[23:16];
      end else begin
        node <= edge_rdata[7:0];
      end
    end

    if (state == START_INSERT && out_free) begin
      column <= column - 9'd1;
    end
  end

  // Node word, scale and offset
  always_ff @(posedge clk) begin
    if (state == NODE_DATA) begin
      position <= {1'b0, node_rdata[NODE_POS_LSB +: 8]} + 9'd1;
      indeg <= node_rdata[NODE_INDEG_LSB +: 4];
      pred0 <= node_rdata[NODE_PRED0_LSB +: 8];
      edge_pointer <= node_rdata[NODE_EDGEPTR_LSB +: 8];
    end
    if (state == SCALE) begin
      scaled <= 17'((26'(position) * 26'(scale_f)) >> 8);
    end
    if (state == OFFSET) begin
      lane <= $signed({1'b0, column}) - $signed({1'b0, offset});
    end else if (decide_row) begin
      lane <= lane - 10'sd1;
    end
  end

  // Cell registers
  always_ff @(posedge clk) begin
    if (state == ROW_DATA) begin
      move <= trace_byte[1:0];
      dpred <= trace_byte[4:2];
      epred <= trace_byte[7:5];
      cell_h <= cell_h_next;
      cell_e <= cell_e_next;
      open_match <= open_match_next;
      gap_extended <= score_add(gap, 18'(params.extend));
    end
  end

  // Edge chain walk
  always_ff @(posedge clk) begin
    if (decide_edge) begin
      walk_pointer <= edge_pointer;
      walk_hops <= 2'((pred_index - 3'd1) >> 1);
      walk_second <= pred_index[0] == 1'b0;
    end
    if (state == EDGE_DATA && walk_hops != 2'd0) begin
      walk_pointer <= edge_rdata[39:32];
      walk_hops <= walk_hops - 2'd1;
    end
  end

  // Step output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (decide_go || (state == START_INSERT && out_free)) begin
      step_valid <= 1'b1;
    end else if (step_ready) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_go) begin
      step_kind <= emit_kind;
      step_node <= node;
      step_column <= column;
      step_final <= emit_final;
    end else if (state == START_INSERT && out_free) begin
      step_kind <= MOVE_INS;
      step_node <= node;
      step_column <= column;
      step_final <= column == 9'd1;
    end
  end

  // Every cell on the path lies inside its node's band
  lane_in_band: assert property (@(posedge clk) disable iff (!rst_n)
    state == ROW_DATA |-> unsigned'(lane) < 10'(LANES));

endmodule
