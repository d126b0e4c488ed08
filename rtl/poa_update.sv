// The graph update builds the chain of a window's first kept subread and fuses
// each later path, one walker step at a time, into the node and edge tables.
// The word of the last produced node (succ) stays in registers and is written
// back once the next step has added its in-edge, so a matching step costs one
// node read and one node write. Limits are checked before a step writes
// anything, and a stopped fusion gives succ its start weight and drains the path.
module poa_update
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Control
  input  logic graph_clear,
  input  logic start_build,
  input  logic [8:0] length,
  input  logic [16:0] scale_g,
  output logic build_done,
  output logic update_done,

  // Single-base port of the read buffer
  output logic base_req,
  output logic [7:0] base_index,
  input  logic [1:0] base_value,

  // Path steps from the walker
  input  logic step_valid,
  output logic step_ready,
  input  logic [1:0] step_kind,
  input  logic [7:0] step_node,
  input  logic [8:0] step_column,
  input  logic step_final,

  // Node table
  output logic node_req,
  output logic node_we,
  output logic [7:0] node_addr,
  output logic [63:0] node_wdata,
  input  logic [63:0] node_rdata,

  // Edge table
  output logic edge_req,
  output logic edge_we,
  output logic [7:0] edge_addr,
  output logic [63:0] edge_wdata,
  input  logic [63:0] edge_rdata,

  // Graph registers
  output logic [7:0] head,
  output logic [7:0] tail,
  output logic [8:0] node_count,
  output logic [8:0] edge_count,
  output logic [8:0] lref,

  // Flags and events
  output logic flag_node_limit,
  output logic flag_edge_limit,
  output logic flag_indeg_limit,
  output logic flag_weight_sat,
  output logic ev_stopped
);

  typedef enum logic [3:0] {
    IDLE,
    BUILD,
    FETCH,
    CHAIN_REQUEST,
    CHAIN_DATA,
    CHECK,
    LINK_DATA,
    LINK_WRITE,
    EDGE_SECOND,
    FINISH
  } state_t;

  state_t state;

  // Build
  logic [8:0] build_index;
  logic [8:0] build_length;
  logic build_pending;
  logic [7:0] build_node;
  logic build_issue;
  logic build_last;
  node_word_t build_word;

  // Accepted step
  logic accept;
  logic [7:0] step_node_q;
  logic [8:0] step_column_q;
  logic step_insert_q;
  logic step_final_q;

  // Produced node of this step
  node_word_t v_word;
  logic [1:0] read_base;
  logic is_new;
  logic is_new_next;
  logic [7:0] position_field;
  logic [17:0] position_scaled;
  logic [17:0] position_product;
  logic [7:0] x_id;
  node_word_t x_word;

  // Fusion state
  logic succ_valid;
  logic [7:0] succ_id;
  node_word_t succ_word;
  node_word_t succ_next;
  logic produced;
  logic draining;
  logic stopped;

  // In-edge search on succ
  logic found_zero;
  logic found_zero_next;
  logic found_chain;
  logic found_second;
  logic [7:0] chain_addr;
  edge_word_t chain_word;
  edge_word_t chain_read;
  logic [1:0] walk_index;
  logic walk_needed;
  logic slot_second_valid;
  logic hit_first;
  logic hit_second;
  logic walk_last;

  // Needs and limits
  logic [3:0] indeg;
  logic found;
  logic need_edge;
  logic need_word;
  logic [4:0] pred_after;
  logic fail_node;
  logic fail_indeg;
  logic fail_edge;
  logic stop;
  logic weight_saturated;

  // Writes of this step
  logic need_link;
  logic [7:0] link_addr;
  node_word_t link_word;
  node_word_t link_next;
  logic edge_first_valid;
  logic [7:0] edge_first_addr;
  edge_word_t edge_first_word;
  logic edge_second_valid;
  edge_word_t edge_second_word;
  logic [7:0] new_word_addr;
  logic commit;

  // Start weight at the end of the path
  logic start_allowed;
  node_word_t succ_started;

  // Accepting a step
  assign step_ready = (state == IDLE);
  assign accept = (state == IDLE) && step_valid;

  // Build words
  assign build_issue = (state == BUILD) && (build_index != build_length);
  assign build_last = {1'b0, build_node} == build_length - 9'd1;
  always_comb begin
    build_word = '0;
    build_word.base = base_value;
    build_word.pos = build_node;
    if (!build_last) begin
      build_word.next = build_node + 8'd1;
    end
    if (build_node != 8'd0) begin
      build_word.prev = build_node - 8'd1;
      build_word.indeg = 4'd1;
      build_word.pred0 = build_node - 8'd1;
      build_word.weight0 = 8'd1;
    end else begin
      build_word.start_weight = 5'd1;
    end
    if (build_last) begin
      build_word.end_weight = 5'd1;
    end
  end

  // Node position in the graph scale
  assign position_scaled = 18'((26'(step_column_q) * 26'(scale_g)) >> 8);
  assign is_new_next = step_insert_q || (node_rdata[1:0] != base_value);
  assign found_zero_next = !is_new_next && succ_valid && (succ_word.indeg != 4'd0) && (succ_word.pred0 == step_node_q);
  assign walk_needed = succ_valid && (succ_word.indeg >= 4'd2) && !found_zero_next;

  // Chain word of succ
  assign chain_read = edge_rdata;
  assign slot_second_valid = {2'b0, walk_index, 1'b0} + 5'd3 <= {1'b0, indeg};
  assign hit_first = !is_new && (chain_read.pred1 == step_node_q);
  assign hit_second = !is_new && slot_second_valid && (chain_read.pred2 == step_node_q);
  assign walk_last = {1'b0, walk_index} == 3'(indeg >> 1) - 3'd1;

  // Needs of the step
  assign indeg = succ_word.indeg;
  assign found = found_zero || found_chain;
  assign need_edge = succ_valid && !found;
  assign need_word = need_edge && indeg[0];
  assign pred_after = {1'b0, indeg} + 5'd1 + {4'd0, succ_word.start_weight != 5'd0};
  assign fail_node = is_new && node_count[8];
  assign fail_indeg = need_edge && (pred_after > 5'(MAX_PREDS));
  assign fail_edge = need_word && edge_count[8];
  assign stop = fail_node || fail_indeg || fail_edge;
  assign new_word_addr = edge_count[7:0];

  // Position clamped to 1 to 256, stored minus 1
  always_comb begin
    if (position_product == 18'd0) begin
      position_field = 8'd0;
    end else if (position_product > 18'd256) begin
      position_field = 8'd255;
    end else begin
      position_field = 8'(position_product - 18'd1);
    end
  end

  // Produced node
  assign x_id = is_new ? node_count[7:0] : step_node_q;
  always_comb begin
    if (is_new) begin
      x_word = '0;
      x_word.base = read_base;
      x_word.pos = position_field;
      if (succ_valid) begin
        x_word.next = succ_id;
        if (succ_id != head) begin
          x_word.prev = succ_word.prev;
        end
      end else begin
        x_word.prev = tail;
      end
      if (!produced) begin
        x_word.end_weight = 5'd1;
      end
    end else begin
      x_word = v_word;
      x_word.pos = position_field;
      if (!produced && v_word.end_weight != 5'd31) begin
        x_word.end_weight = v_word.end_weight + 5'd1;
      end
    end
  end

  // New in-edge or weight on succ
  always_comb begin
    succ_next = succ_word;
    if (found_zero && succ_word.weight0 != 8'd255) begin
      succ_next.weight0 = succ_word.weight0 + 8'd1;
    end
    if (need_edge) begin
      succ_next.indeg = indeg + 4'd1;
      if (indeg == 4'd0) begin
        succ_next.pred0 = x_id;
        succ_next.weight0 = 8'd1;
      end
      if (indeg == 4'd1) begin
        succ_next.edge_ptr = new_word_addr;
      end
    end
    if (is_new) begin
      succ_next.prev = x_id;
    end
  end

  // Edge words
  always_comb begin
    edge_first_valid = 1'b0;
    edge_first_addr = chain_addr;
    edge_first_word = chain_word;
    edge_second_valid = 1'b0;
    edge_second_word = chain_word;
    edge_second_word.next_word = new_word_addr;
    if (found_chain) begin
      edge_first_valid = 1'b1;
      if (found_second) begin
        if (chain_word.weight2 != 8'd255) begin
          edge_first_word.weight2 = chain_word.weight2 + 8'd1;
        end
      end else begin
        if (chain_word.weight1 != 8'd255) begin
          edge_first_word.weight1 = chain_word.weight1 + 8'd1;
        end
      end
    end else if (need_edge && indeg != 4'd0) begin
      edge_first_valid = 1'b1;
      if (indeg[0]) begin
        edge_first_addr = new_word_addr;
        edge_first_word = '0;
        edge_first_word.pred1 = x_id;
        edge_first_word.weight1 = 8'd1;
        edge_second_valid = indeg != 4'd1;
      end else begin
        edge_first_word.pred2 = x_id;
        edge_first_word.weight2 = 8'd1;
      end
    end
  end

  always_comb begin
    weight_saturated = 1'b0;
    if (found_zero) begin
      weight_saturated = succ_word.weight0 == 8'd255;
    end else if (found_chain && found_second) begin
      weight_saturated = chain_word.weight2 == 8'd255;
    end else if (found_chain) begin
      weight_saturated = chain_word.weight1 == 8'd255;
    end
  end

  // List link of the new node
  assign need_link = is_new && !(succ_valid && succ_id == head);
  assign link_addr = succ_valid ? succ_word.prev : tail;
  always_comb begin
    link_next = link_word;
    link_next.next = x_id;
  end

  // Last write of a step
  always_comb begin
    commit = 1'b0;
    if (state == CHECK && !stop && !need_link && !edge_second_valid) begin
      commit = 1'b1;
    end
    if (state == LINK_WRITE || state == EDGE_SECOND) begin
      commit = 1'b1;
    end
  end

  // Start weight
  assign start_allowed = (succ_word.start_weight != 5'd0) || (succ_word.indeg < 4'(MAX_PREDS));
  always_comb begin
    succ_started = succ_word;
    if (start_allowed && succ_word.start_weight != 5'd31) begin
      succ_started.start_weight = succ_word.start_weight + 5'd1;
    end
  end

  // Read buffer requests
  always_comb begin
    base_req = 1'b0;
    base_index = step_column[7:0] - 8'd1;
    if (build_issue) begin
      base_req = 1'b1;
      base_index = build_index[7:0];
    end else if (accept && !draining && step_kind != MOVE_DEL) begin
      base_req = 1'b1;
    end
  end

  // Node table requests
  always_comb begin
    node_req = 1'b0;
    node_we = 1'b0;
    node_addr = succ_id;
    node_wdata = succ_next;
    case (state)
      IDLE: begin
        if (accept && !draining && step_kind == MOVE_DIAG) begin
          node_req = 1'b1;
          node_addr = step_node;
        end
      end
      BUILD: begin
        if (build_pending) begin
          node_req = 1'b1;
          node_we = 1'b1;
          node_addr = build_node;
          node_wdata = build_word;
        end
      end
      CHECK: begin
        if (!stop && need_link) begin
          node_req = 1'b1;
          node_addr = link_addr;
        end else if (!stop && succ_valid) begin
          node_req = 1'b1;
          node_we = 1'b1;
        end
      end
      LINK_DATA: begin
        if (succ_valid) begin
          node_req = 1'b1;
          node_we = 1'b1;
        end
      end
      LINK_WRITE: begin
        node_req = 1'b1;
        node_we = 1'b1;
        node_addr = link_addr;
        node_wdata = link_next;
      end
      FINISH: begin
        if (succ_valid) begin
          node_req = 1'b1;
          node_we = 1'b1;
          node_wdata = succ_started;
        end
      end
      default: begin
      end
    endcase
  end

  // Edge table requests
  always_comb begin
    edge_req = 1'b0;
    edge_we = 1'b0;
    edge_addr = chain_addr;
    edge_wdata = edge_second_word;
    case (state)
      CHAIN_REQUEST: begin
        edge_req = 1'b1;
      end
      CHECK: begin
        if (!stop && edge_first_valid) begin
          edge_req = 1'b1;
          edge_we = 1'b1;
          edge_addr = edge_first_addr;
          edge_wdata = edge_first_word;
        end
      end
      LINK_DATA, EDGE_SECOND: begin
        if (edge_second_valid) begin
          edge_req = 1'b1;
          edge_we = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n || graph_clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_build) begin
            state <= BUILD;
          end else if (accept && !draining) begin
            if (step_kind != MOVE_DEL) begin
              state <= FETCH;
            end else if (step_final) begin
              state <= FINISH;
            end
          end
        end
        BUILD: begin
          if (build_pending && build_last) begin
            state <= IDLE;
          end
        end
        FETCH: begin
          if (walk_needed) begin
            state <= CHAIN_REQUEST;
          end else begin
            state <= CHECK;
          end
        end
        CHAIN_REQUEST: begin
          state <= CHAIN_DATA;
        end
        CHAIN_DATA: begin
          if (hit_first || hit_second || walk_last) begin
            state <= CHECK;
          end else begin
            state <= CHAIN_REQUEST;
          end
        end
        CHECK: begin
          if (stop) begin
            state <= FINISH;
          end else if (need_link) begin
            state <= LINK_DATA;
          end else if (edge_second_valid) begin
            state <= EDGE_SECOND;
          end else if (step_final_q) begin
            state <= FINISH;
          end else begin
            state <= IDLE;
          end
        end
        LINK_DATA: begin
          state <= LINK_WRITE;
        end
        LINK_WRITE, EDGE_SECOND: begin
          if (step_final_q) begin
            state <= FINISH;
          end else begin
            state <= IDLE;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Graph registers
  always_ff @(posedge clk) begin
    if (!rst_n || graph_clear) begin
      head <= 8'd0;
      tail <= 8'd0;
      node_count <= 9'd0;
      edge_count <= 9'd0;
      lref <= 9'd0;
    end else if (state == IDLE && start_build) begin
      head <= 8'd0;
      tail <= 8'(length - 9'd1);
      node_count <= length;
      edge_count <= 9'd0;
      lref <= length;
    end else if (commit) begin
      if (is_new) begin
        node_count <= node_count + 9'd1;
        if (succ_valid && succ_id == head) begin
          head <= x_id;
        end
        if (!succ_valid) begin
          tail <= x_id;
        end
      end
      if (need_word) begin
        edge_count <= edge_count + 9'd1;
      end
    end
  end

  // Fusion state
  always_ff @(posedge clk) begin
    if (!rst_n || graph_clear) begin
      succ_valid <= 1'b0;
      produced <= 1'b0;
      draining <= 1'b0;
      stopped <= 1'b0;
    end else if (state == IDLE && start_build) begin
      succ_valid <= 1'b0;
      produced <= 1'b0;
      draining <= 1'b0;
      stopped <= 1'b0;
    end else if (state == IDLE && accept && draining && step_final) begin
      succ_valid <= 1'b0;
      produced <= 1'b0;
      draining <= 1'b0;
      stopped <= 1'b0;
    end else if (state == FINISH) begin
      if (stopped && !step_final_q) begin
        draining <= 1'b1;
      end else begin
        succ_valid <= 1'b0;
        produced <= 1'b0;
        stopped <= 1'b0;
      end
    end else if (state == CHECK && stop) begin
      stopped <= 1'b1;
    end else if (commit) begin
      succ_valid <= 1'b1;
      produced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      succ_id <= x_id;
      succ_word <= x_word;
    end
  end

  // Build counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_pending <= 1'b0;
    end else begin
      build_pending <= build_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start_build) begin
      build_index <= 9'd0;
      build_length <= length;
    end else if (build_issue) begin
      build_index <= build_index + 9'd1;
    end
    if (build_issue) begin
      build_node <= build_index[7:0];
    end
  end

  // Step registers
  always_ff @(posedge clk) begin
    if (accept) begin
      step_node_q <= step_node;
      step_column_q <= step_column;
      step_insert_q <= step_kind == MOVE_INS;
      step_final_q <= step_final;
    end
    if (state == FETCH) begin
      v_word <= node_rdata;
      read_base <= base_value;
      is_new <= is_new_next;
      found_zero <= found_zero_next;
      found_chain <= 1'b0;
      chain_addr <= succ_word.edge_ptr;
      walk_index <= 2'd0;
      position_product <= position_scaled;
    end
    if (state == CHAIN_DATA) begin
      chain_word <= chain_read;
      if (hit_first || hit_second) begin
        found_chain <= 1'b1;
        found_second <= !hit_first;
      end else if (!walk_last) begin
        chain_addr <= chain_read.next_word;
        walk_index <= walk_index + 2'd1;
      end
    end
    if (state == LINK_DATA) begin
      link_word <= node_rdata;
    end
  end

  // Pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_done <= 1'b0;
      update_done <= 1'b0;
      flag_node_limit <= 1'b0;
      flag_edge_limit <= 1'b0;
      flag_indeg_limit <= 1'b0;
      flag_weight_sat <= 1'b0;
      ev_stopped <= 1'b0;
    end else begin
      build_done <= (state == BUILD) && build_pending && build_last;
      update_done <= ((state == FINISH) && !(stopped && !step_final_q)) || (accept && draining && step_final);
      flag_node_limit <= (state == CHECK) && fail_node;
      flag_edge_limit <= (state == CHECK) && fail_edge;
      flag_indeg_limit <= ((state == CHECK) && fail_indeg) || ((state == FINISH) && succ_valid && !start_allowed);
      flag_weight_sat <= commit && weight_saturated;
      ev_stopped <= (state == CHECK) && stop;
    end
  end

endmodule
