// Topological sequencer of the DP. Fetch walks the node list from the head,
// reads each node's word, edge words and predecessors' words, and turns every
// position into a band offset through a pipelined multiplier. The results wait
// in a node queue and a predecessor queue, so fetch runs ahead while a chain
// node waits for its predecessor's row. Issue sends one predecessor tag a cycle
// and owns every stall, the row write slot and the rows not yet written.
module poa_sequencer
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Control
  input  logic seq_start,
  output logic seq_done,
  input  logic [8:0] length,
  input  logic [16:0] scale_f,

  // Graph registers
  input  logic [7:0] head,
  input  logic [8:0] node_count,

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

  // Base window of the head read buffer
  output logic base_window_req,
  output logic [8:0] base_window_offset,
  input  logic [63:0] base_window,

  // Score row read
  output logic score_req,
  output logic [7:0] score_addr,

  // Tag to the lane array
  output logic tag_valid,
  output logic tag_first,
  output logic tag_last,
  output logic [2:0] tag_pred,
  output logic tag_start,
  output logic signed [9:0] tag_shift,
  output logic [7:0] tag_node,
  output logic [8:0] tag_offset,
  output logic [1:0] tag_base,
  output logic tag_end,
  output logic [63:0] tag_bases
);

  localparam int PRED_DEPTH = 16;
  localparam int PRED_BITS = $clog2(PRED_DEPTH);
  localparam int NODE_DEPTH = 4;
  localparam int NODE_BITS = $clog2(NODE_DEPTH);
  localparam int WRITE_DELAY = 9;

  // Kinds of a node table read on its way through the offset pipeline
  localparam logic [1:0] TOKEN_NONE = 2'd0;
  localparam logic [1:0] TOKEN_NODE = 2'd1;
  localparam logic [1:0] TOKEN_PRED = 2'd2;
  localparam logic [1:0] TOKEN_START = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] node;
    logic [2:0] index;
    logic last;
    logic start_after;
    logic behind;
  } token_t;

  // Run control
  logic running;
  logic head_pending;
  logic [8:0] nodes_left;
  logic [8:0] nodes_issued;
  logic [16:0] scale;
  logic [8:0] max_offset;
  logic next_exists;
  logic head_read;

  // Fetch
  logic word_valid;
  logic [7:0] word_next;
  logic [3:0] word_indegree;
  logic [7:0] word_pred0;
  logic [7:0] word_edge_pointer;
  logic word_start_weight;
  logic [7:0] edge_pred1;
  logic [7:0] edge_pred2;
  logic [7:0] edge_next;
  logic word_start_row;
  logic [3:0] word_need;
  logic fetch_start;
  logic fetch_active;
  logic [3:0] fetch_step;
  logic [3:0] fetch_indegree;
  logic fetch_start_row;
  logic fetch_behind;
  logic [3:0] step;
  logic [3:0] indegree;
  logic start_row;
  logic [3:0] last_step;
  logic [3:0] pred_number;
  logic edge_capture;
  token_t read_token;
  token_t read_token_q;

  // Credits for queue entries not yet reserved
  logic [PRED_BITS:0] pred_credit;
  logic [NODE_BITS:0] node_credit;

  // Offset pipeline
  token_t return_token;
  logic [8:0] return_position;
  logic [1:0] return_base;
  logic return_end;
  token_t product_token;
  logic [19:0] product_low;
  logic [19:0] product_middle;
  logic [19:0] product_high;
  logic [1:0] product_base;
  logic product_end;
  token_t scaled_token;
  logic [17:0] scaled_sum;
  logic [17:0] scaled;
  logic [1:0] scaled_base;
  logic scaled_end;
  token_t offset_token;
  logic [8:0] offset;
  logic [8:0] offset_next;
  logic [1:0] offset_base;
  logic offset_end;

  // Queue writes
  logic [8:0] offset_pending;
  logic [8:0] offset_previous;
  logic [8:0] offset_current;
  logic [8:0] offset_node;
  logic entry_push;
  logic start_push;
  logic signed [9:0] entry_shift;
  logic entry_last;
  logic node_hold_valid;
  logic [7:0] node_hold_node;
  logic [8:0] node_hold_offset;
  logic [1:0] node_hold_base;
  logic node_hold_end;

  // Predecessor queue
  logic [7:0] pred_queue_node [PRED_DEPTH];
  logic signed [9:0] pred_queue_shift [PRED_DEPTH];
  logic [2:0] pred_queue_index [PRED_DEPTH];
  logic [PRED_DEPTH-1:0] pred_queue_last;
  logic [PRED_DEPTH-1:0] pred_queue_start;
  logic [PRED_BITS-1:0] pred_write_pointer;
  logic [PRED_BITS-1:0] pred_read_pointer;
  logic [PRED_BITS:0] pred_fill;
  logic [PRED_BITS:0] pred_pushes;

  // Node queue
  logic [7:0] node_queue_node [NODE_DEPTH];
  logic [8:0] node_queue_offset [NODE_DEPTH];
  logic [1:0] node_queue_base [NODE_DEPTH];
  logic [NODE_DEPTH-1:0] node_queue_end;
  logic [63:0] node_queue_bases [NODE_DEPTH];
  logic [NODE_BITS-1:0] node_write_pointer;
  logic [NODE_BITS-1:0] node_read_pointer;
  logic [NODE_BITS:0] node_fill;

  // Issue
  logic [7:0] head_pred;
  logic head_start;
  logic head_last;
  logic [WRITE_DELAY:0] write_valid;
  logic [7:0] write_node [2:WRITE_DELAY];
  logic row_pending;
  logic issue;
  logic node_pop;
  logic finished;

  // Node and edge tables are read only here
  assign node_we = 1'b0;
  assign node_wdata = 64'd0;
  assign edge_we = 1'b0;
  assign edge_wdata = 64'd0;

  // Run control
  assign next_exists = nodes_left != 9'd0;
  assign head_read = head_pending;
  assign finished = running && !head_pending && nodes_issued == node_count && write_valid[WRITE_DELAY:1] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      head_pending <= 1'b0;
      seq_done <= 1'b0;
    end else begin
      seq_done <= finished;
      if (seq_start) begin
        running <= 1'b1;
        head_pending <= node_count != 9'd0;
      end else begin
        if (finished) begin
          running <= 1'b0;
        end
        if (head_read) begin
          head_pending <= 1'b0;
        end
      end
    end
  end

  // Subread constants, held for the whole walk
  always_ff @(posedge clk) begin
    if (seq_start) begin
      scale <= scale_f;
      if (length >= 9'(LANES)) begin
        max_offset <= length + 9'd1 - 9'(LANES);
      end else begin
        max_offset <= 9'd0;
      end
    end
  end

  // Fetch start
  assign word_start_row = word_start_weight || word_indegree == 4'd0;
  assign word_need = word_indegree + 4'(word_start_row);
  assign fetch_start = running && word_valid && !fetch_active
                       && (PRED_BITS+1)'(word_need) <= pred_credit
                       && (!next_exists || node_credit != '0);

  // Fetch schedule
  // Step 0 reads the next node's word and the first edge word, and step i+1
  // reads in-edge i. The next word is held from the end of step 1, so the next
  // node can start in step 2. An edge word arrives one step before its first
  // in-edge is needed, so the node table is busy in every step of a node with
  // two or more in-edges.
  assign step = fetch_start ? 4'd0 : fetch_step;
  assign indegree = fetch_start ? word_indegree : fetch_indegree;
  assign start_row = fetch_start ? word_start_row : fetch_start_row;
  assign last_step = indegree > 4'd1 ? indegree : 4'd1;
  assign pred_number = step - 4'd1;

  always_comb begin
    node_req = 1'b0;
    node_addr = word_next;
    edge_req = 1'b0;
    edge_addr = edge_next;
    read_token = '{kind: TOKEN_NONE, default: '0};
    if (head_read) begin
      node_req = 1'b1;
      node_addr = head;
      read_token.kind = TOKEN_NODE;
      read_token.node = head;
    end else if (fetch_start || fetch_active) begin
      if (step == 4'd0) begin
        edge_addr = word_edge_pointer;
        edge_req = indegree >= 4'd2;
        node_req = next_exists;
        if (next_exists) begin
          read_token.kind = TOKEN_NODE;
          read_token.node = word_next;
        end
      end else if (step == 4'd1) begin
        node_addr = word_pred0;
        read_token.behind = fetch_behind;
        if (indegree == 4'd0) begin
          read_token.kind = TOKEN_START;
          read_token.last = 1'b1;
        end else begin
          node_req = 1'b1;
          read_token.kind = TOKEN_PRED;
          read_token.node = word_pred0;
          read_token.last = indegree == 4'd1 && !start_row;
          read_token.start_after = indegree == 4'd1 && start_row;
        end
      end else begin
        node_addr = pred_number[0] ? edge_pred1 : edge_pred2;
        edge_req = !step[0] && indegree >= step + 4'd2;
        if (pred_number < indegree) begin
          node_req = 1'b1;
          read_token.kind = TOKEN_PRED;
          read_token.node = node_addr;
          read_token.index = pred_number[2:0];
          read_token.last = pred_number + 4'd1 == indegree && !start_row;
          read_token.start_after = pred_number + 4'd1 == indegree && start_row;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      word_valid <= 1'b0;
      edge_capture <= 1'b0;
      read_token_q <= '0;
      nodes_left <= 9'd0;
    end else begin
      read_token_q <= read_token;
      edge_capture <= edge_req;
      if (seq_start) begin
        fetch_active <= 1'b0;
        word_valid <= 1'b0;
        nodes_left <= node_count;
      end else begin
        if (fetch_start) begin
          fetch_active <= 1'b1;
          word_valid <= 1'b0;
        end else if (fetch_active && fetch_step == last_step) begin
          fetch_active <= 1'b0;
        end
        if (read_token_q.kind == TOKEN_NODE) begin
          word_valid <= 1'b1;
        end
        if (read_token.kind == TOKEN_NODE) begin
          nodes_left <= nodes_left - 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_step <= 4'd1;
      fetch_indegree <= word_indegree;
      fetch_start_row <= word_start_row;
      fetch_behind <= next_exists;
    end else if (fetch_active) begin
      fetch_step <= fetch_step + 4'd1;
    end
    if (read_token_q.kind == TOKEN_NODE) begin
      word_next <= node_rdata[NODE_NEXT_LSB +: 8];
      word_indegree <= node_rdata[NODE_INDEG_LSB +: 4];
      word_pred0 <= node_rdata[NODE_PRED0_LSB +: 8];
      word_edge_pointer <= node_rdata[NODE_EDGEPTR_LSB +: 8];
      word_start_weight <= node_rdata[NODE_START_LSB +: 5] != 5'd0;
    end
    if (edge_capture) begin
      edge_pred1 <= edge_rdata[7:0];
      edge_pred2 <= edge_rdata[23:16];
      edge_next <= edge_rdata[39:32];
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_credit <= (PRED_BITS+1)'(PRED_DEPTH);
      node_credit <= (NODE_BITS+1)'(NODE_DEPTH);
    end else if (seq_start) begin
      pred_credit <= (PRED_BITS+1)'(PRED_DEPTH);
      node_credit <= (NODE_BITS+1)'(NODE_DEPTH);
    end else begin
      pred_credit <= pred_credit - (fetch_start ? (PRED_BITS+1)'(word_need) : '0) + (PRED_BITS+1)'(issue);
      node_credit <= node_credit - (NODE_BITS+1)'(head_read) - (NODE_BITS+1)'(fetch_start && next_exists) + (NODE_BITS+1)'(node_pop);
    end
  end

  // Offset pipeline, positions as stored plus one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_token <= '0;
      product_token <= '0;
      scaled_token <= '0;
      offset_token <= '0;
    end else begin
      return_token <= read_token_q;
      product_token <= return_token;
      scaled_token <= product_token;
      offset_token <= scaled_token;
    end
  end

  always_ff @(posedge clk) begin
    if (read_token_q.kind == TOKEN_START) begin
      return_position <= 9'd0;
    end else begin
      return_position <= {1'b0, node_rdata[NODE_POS_LSB +: 8]} + 9'd1;
    end
    return_base <= node_rdata[NODE_BASE_LSB +: 2];
    return_end <= node_rdata[NODE_END_LSB +: 5] != 5'd0;
  end

  // Partial products of three position bits each
  always_ff @(posedge clk) begin
    product_low <= 20'(return_position[2:0]) * 20'(scale);
    product_middle <= 20'(return_position[5:3]) * 20'(scale);
    product_high <= 20'(return_position[8:6]) * 20'(scale);
    product_base <= return_base;
    product_end <= return_end;
  end

  assign scaled_sum = 18'((26'(product_low) + (26'(product_middle) << 3) + (26'(product_high) << 6)) >> 8);

  always_ff @(posedge clk) begin
    scaled <= scaled_sum;
    scaled_base <= product_base;
    scaled_end <= product_end;
  end

  // Subtract half the band and clamp
  always_comb begin
    if (scaled < 18'(HALF_BAND)) begin
      offset_next = 9'd0;
    end else if (scaled - 18'(HALF_BAND) > 18'(max_offset)) begin
      offset_next = max_offset;
    end else begin
      offset_next = 9'(scaled - 18'(HALF_BAND));
    end
  end

  always_ff @(posedge clk) begin
    offset <= offset_next;
    offset_base <= scaled_base;
    offset_end <= scaled_end;
  end

  // Queue entries
  // The next node's word is read before a node's in-edge 0, so the node's own
  // offset is the one before the latest unless it is the last node (behind
  // clear). In-edge 0 picks it, and the node's other in-edges reuse it.
  always_comb begin
    if (offset_token.index != 3'd0) begin
      offset_node = offset_current;
    end else if (offset_token.behind) begin
      offset_node = offset_previous;
    end else begin
      offset_node = offset_pending;
    end
  end

  assign entry_push = offset_token.kind == TOKEN_PRED || offset_token.kind == TOKEN_START;
  assign start_push = offset_token.kind == TOKEN_PRED && offset_token.start_after;
  assign entry_shift = $signed({1'b0, offset_node}) - $signed({1'b0, offset});
  assign entry_last = offset_token.last;
  assign base_window_req = offset_token.kind == TOKEN_NODE;
  assign base_window_offset = offset;

  always_ff @(posedge clk) begin
    if (offset_token.kind == TOKEN_NODE) begin
      offset_pending <= offset;
      offset_previous <= offset_pending;
    end
    if (entry_push && offset_token.index == 3'd0) begin
      offset_current <= offset_node;
    end
    node_hold_node <= offset_token.node;
    node_hold_offset <= offset;
    node_hold_base <= offset_base;
    node_hold_end <= offset_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_hold_valid <= 1'b0;
    end else begin
      node_hold_valid <= offset_token.kind == TOKEN_NODE;
    end
  end

  // Predecessor queue
  assign pred_pushes = (PRED_BITS+1)'(entry_push) + (PRED_BITS+1)'(start_push);

  always_ff @(posedge clk) begin
    if (entry_push) begin
      pred_queue_node[pred_write_pointer] <= offset_token.node;
      pred_queue_shift[pred_write_pointer] <= entry_shift;
      pred_queue_index[pred_write_pointer] <= offset_token.index;
      pred_queue_last[pred_write_pointer] <= entry_last;
      pred_queue_start[pred_write_pointer] <= offset_token.kind == TOKEN_START;
    end
    if (start_push) begin
      pred_queue_node[pred_write_pointer + 1'b1] <= 8'd0;
      pred_queue_shift[pred_write_pointer + 1'b1] <= $signed({1'b0, offset_node});
      pred_queue_index[pred_write_pointer + 1'b1] <= offset_token.index + 3'd1;
      pred_queue_last[pred_write_pointer + 1'b1] <= 1'b1;
      pred_queue_start[pred_write_pointer + 1'b1] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      pred_write_pointer <= '0;
      pred_read_pointer <= '0;
      pred_fill <= '0;
    end else begin
      pred_write_pointer <= pred_write_pointer + pred_pushes[PRED_BITS-1:0];
      pred_read_pointer <= pred_read_pointer + PRED_BITS'(issue);
      pred_fill <= pred_fill + pred_pushes - (PRED_BITS+1)'(issue);
    end
  end

  // Node queue, written when the base window returns
  always_ff @(posedge clk) begin
    if (node_hold_valid) begin
      node_queue_node[node_write_pointer] <= node_hold_node;
      node_queue_offset[node_write_pointer] <= node_hold_offset;
      node_queue_base[node_write_pointer] <= node_hold_base;
      node_queue_end[node_write_pointer] <= node_hold_end;
      node_queue_bases[node_write_pointer] <= base_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_start) begin
      node_write_pointer <= '0;
      node_read_pointer <= '0;
      node_fill <= '0;
    end else begin
      node_write_pointer <= node_write_pointer + NODE_BITS'(node_hold_valid);
      node_read_pointer <= node_read_pointer + NODE_BITS'(node_pop);
      node_fill <= node_fill + (NODE_BITS+1)'(node_hold_valid) - (NODE_BITS+1)'(node_pop);
    end
  end

  // Issue stalls
  // write_valid[j] marks a row write in the cycle j from now, and write_node[j]
  // the node written. A row written in cycle now+j with j >= 1 is not readable
  // in the next cycle. Slot 1 blocks every issue anyway, so the node compare
  // starts at slot 2.
  assign head_pred = pred_queue_node[pred_read_pointer];
  assign head_start = pred_queue_start[pred_read_pointer];
  assign head_last = pred_queue_last[pred_read_pointer];

  always_comb begin
    row_pending = 1'b0;
    for (int j = 2; j <= WRITE_DELAY; j++) begin
      if (write_valid[j] && write_node[j] == head_pred) begin
        row_pending = 1'b1;
      end
    end
  end

  assign issue = pred_fill != '0 && node_fill != '0 && !write_valid[1] && !(row_pending && !head_start);
  assign node_pop = issue && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      nodes_issued <= 9'd0;
    end else begin
      write_valid <= {node_pop, write_valid[WRITE_DELAY:1]};
      if (seq_start) begin
        nodes_issued <= 9'd0;
      end else if (node_pop) begin
        nodes_issued <= nodes_issued + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_node[WRITE_DELAY] <= node_queue_node[node_read_pointer];
    for (int j = 2; j < WRITE_DELAY; j++) begin
      write_node[j] <= write_node[j+1];
    end
  end

  // Tag registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      score_req <= 1'b0;
    end else begin
      tag_valid <= issue;
      score_req <= issue && !head_start;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      score_addr <= head_pred;
      tag_first <= pred_queue_index[pred_read_pointer] == 3'd0;
      tag_last <= head_last;
      tag_pred <= pred_queue_index[pred_read_pointer];
      tag_start <= head_start;
      tag_shift <= pred_queue_shift[pred_read_pointer];
      tag_node <= node_queue_node[node_read_pointer];
      tag_offset <= node_queue_offset[node_read_pointer];
      tag_base <= node_queue_base[node_read_pointer];
      tag_end <= node_queue_end[node_read_pointer];
      tag_bases <= node_queue_bases[node_read_pointer];
    end
  end

  // The write slot never carries a read
  assert property (@(posedge clk) disable iff (!rst_n) !(score_req && write_valid[0]));

endmodule
