// Heaviest path over the finished graph, sent as the window's consensus packet.
// A forward pass walks the topological list, issues one candidate a cycle (in-edges, then the start
// weight) and keeps each node's score, path length and link (back pointer and base) in its score row.
// Its traceback word holds its own link and its predecessor's, so the backward pass takes two bases a
// read. The bases are packed into beats in score rows 0 to 7, which the send phase reads out.
module poa_consensus
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Window control
  input  logic cons_start,
  output logic cons_done,

  // Graph registers
  input  logic [7:0] graph_head,
  input  logic [7:0] graph_tail,
  input  logic [8:0] graph_node_count,

  // Header fields
  input  logic [7:0] window_tag,
  input  logic [5:0] window_status,
  input  logic [7:0] kept_count,
  input  logic [7:0] received_count,

  // Node table
  output logic node_req,
  output logic [7:0] node_addr,
  input  logic [63:0] node_rdata,

  // Edge table
  output logic edge_req,
  output logic [7:0] edge_addr,
  input  logic [63:0] edge_rdata,

  // Score rows
  output logic score_req,
  output logic score_we,
  output logic [7:0] score_addr,
  output logic [ROW_BITS-1:0] score_wdata,
  input  logic [ROW_BITS-1:0] score_rdata,

  // Traceback memory
  output logic trace_req,
  output logic trace_we,
  output logic [7:0] trace_addr,
  output logic [TRACE_BITS-1:0] trace_wdata,
  input  logic [TRACE_BITS-1:0] trace_rdata,

  // Consensus stream
  output logic [63:0] cn_tdata,
  output logic cn_tvalid,
  input  logic cn_tready,
  output logic cn_tlast
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_FORWARD,
    PHASE_TRACE,
    PHASE_SEND
  } phase_t;

  typedef enum logic [3:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_LOAD,
    FETCH_EDGE_ZERO,
    FETCH_EDGE_WAIT,
    FETCH_EDGE_FIRST,
    FETCH_EDGE_SECOND,
    FETCH_START,
    FETCH_FINISH
  } fetch_t;

  typedef enum logic [1:0] {
    TRACE_BEGIN,
    TRACE_READ,
    TRACE_CAPTURE,
    TRACE_PLACE
  } trace_t;

  typedef enum logic [1:0] {
    OP_EDGE,
    OP_START,
    OP_FINISH
  } op_t;

  // Back pointer and base of a node on a path
  typedef struct packed {
    logic [1:0] base;
    logic linked;
    logic [7:0] pred;
  } link_t;

  // Score row bits 43:0
  typedef struct packed {
    link_t link;
    logic [8:0] length;
    logic [23:0] score;
  } path_entry_t;

  localparam int ENTRY_BITS = $bits(path_entry_t);
  localparam int LINK_BITS = $bits(link_t);

  phase_t phase;
  fetch_t fetch_state;
  fetch_t fetch_next;
  trace_t trace_state;

  // Header fields held for the packet
  logic [7:0] tag_held;
  logic [5:0] status_held;
  logic [7:0] kept_held;
  logic [7:0] received_held;
  logic [8:0] consensus_length;

  // Current node
  node_word_t node_fetched;
  edge_word_t edge_fetched;
  logic [1:0] node_base;
  logic [7:0] node_next;
  logic [3:0] node_indeg;
  logic [7:0] node_pred0;
  logic [7:0] node_weight0;
  logic [7:0] node_edge_ptr;
  logic [4:0] node_start_weight;
  logic [4:0] node_end_weight;
  logic [7:0] edge_pred1;
  logic [7:0] edge_weight1;
  logic [7:0] edge_pred2;
  logic [7:0] edge_weight2;
  logic [7:0] edge_next_word;
  logic [7:0] node_id;
  logic [3:0] edges_left;
  logic [7:0] previous_id;
  logic previous_valid;
  logic node_is_tail;
  logic load_node;
  logic load_edge;

  // Issued operation
  logic op_valid;
  op_t op_kind;
  logic [7:0] op_pred;
  logic [7:0] op_weight;
  logic op_bypass;

  // Read stage
  logic stage1_valid;
  op_t stage1_kind;
  logic [7:0] stage1_pred;
  logic [7:0] stage1_weight;
  logic stage1_bypass;
  logic [7:0] stage1_node;
  logic [1:0] stage1_base;
  logic stage1_last;

  // Select stage
  logic stage2_valid;
  op_t stage2_kind;
  logic [7:0] stage2_pred;
  logic [7:0] stage2_weight;
  logic stage2_bypass;
  logic [7:0] stage2_node;
  logic [1:0] stage2_base;
  logic stage2_last;
  path_entry_t stage2_entry;

  // Running best of the current node
  logic best_valid;
  logic best_linked;
  logic [7:0] best_pred;
  logic [23:0] best_score;
  logic [8:0] best_length;
  link_t best_source_link;

  // Last finished node, for a successor read before its write lands
  path_entry_t done_entry;

  // Best end node
  logic end_valid;
  logic [24:0] end_total;
  logic [7:0] end_node;
  logic [8:0] end_length;

  // Select stage signals
  path_entry_t source_entry;
  logic [23:0] candidate_score;
  logic [8:0] candidate_length;
  logic candidate_wins;
  logic [23:0] final_score;
  logic [8:0] final_length;
  logic final_linked;
  path_entry_t final_entry;
  logic [24:0] final_total;
  logic forward_write;

  // Backward pass
  logic [7:0] position;
  logic [7:0] trace_address;
  link_t trace_fetched_own;
  link_t trace_fetched_upper;
  logic [1:0] own_base;
  logic [1:0] upper_base;
  logic [63:0] beat_bases;
  logic [63:0] beat_word;
  logic [63:0] upper_bits;
  logic trace_read;
  logic trace_more;
  logic beat_write;

  // Send phase
  logic [3:0] beat_count;
  logic [3:0] send_index;
  logic send_issue;
  logic issue_valid;
  logic issue_header;
  logic issue_last;
  logic [63:0] header_word;
  logic [63:0] push_data;
  logic [1:0] occupancy;
  logic packet_sent;

  // Phase sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (cons_start) begin
            phase <= (graph_node_count == 9'd0) ? PHASE_SEND : PHASE_FORWARD;
          end
        end
        PHASE_FORWARD: begin
          if (stage2_valid && stage2_kind == OP_FINISH && stage2_last) begin
            phase <= PHASE_TRACE;
          end
        end
        PHASE_TRACE: begin
          if (trace_state == TRACE_BEGIN && !end_valid) begin
            phase <= PHASE_SEND;
          end
          if (trace_state == TRACE_PLACE && !trace_more) begin
            phase <= PHASE_SEND;
          end
        end
        PHASE_SEND: begin
          if (packet_sent) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign cons_done = packet_sent;

  // Header fields
  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && cons_start) begin
      tag_held <= window_tag;
      status_held <= window_status;
      kept_held <= kept_count;
      received_held <= received_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consensus_length <= 9'd0;
    end else if (phase == PHASE_IDLE && cons_start) begin
      consensus_length <= 9'd0;
    end else if (phase == PHASE_TRACE && trace_state == TRACE_BEGIN && end_valid) begin
      consensus_length <= end_length;
    end
  end

  // Fetch sequence
  assign node_is_tail = node_id == graph_tail;

  always_comb begin
    fetch_next = fetch_state;
    op_valid = 1'b0;
    op_kind = OP_EDGE;
    op_pred = node_pred0;
    op_weight = node_weight0;
    load_node = 1'b0;
    load_edge = 1'b0;
    edge_req = 1'b0;
    edge_addr = node_edge_ptr;
    case (fetch_state)
      FETCH_REQUEST: begin
        fetch_next = FETCH_LOAD;
      end
      FETCH_LOAD: begin
        load_node = 1'b1;
        fetch_next = FETCH_EDGE_ZERO;
      end
      FETCH_EDGE_ZERO: begin
        if (node_indeg != 4'd0) begin
          op_valid = 1'b1;
        end else if (node_start_weight != 5'd0) begin
          op_valid = 1'b1;
          op_kind = OP_START;
        end
        if (node_indeg >= 4'd2) begin
          edge_req = 1'b1;
          fetch_next = FETCH_EDGE_WAIT;
        end else if (node_indeg == 4'd1 && node_start_weight != 5'd0) begin
          fetch_next = FETCH_START;
        end else begin
          fetch_next = FETCH_FINISH;
        end
      end
      FETCH_EDGE_WAIT: begin
        load_edge = 1'b1;
        fetch_next = FETCH_EDGE_FIRST;
      end
      FETCH_EDGE_FIRST: begin
        op_valid = 1'b1;
        op_pred = edge_pred1;
        op_weight = edge_weight1;
        edge_addr = edge_next_word;
        if (edges_left >= 4'd3) begin
          edge_req = 1'b1;
        end
        if (edges_left >= 4'd2) begin
          fetch_next = FETCH_EDGE_SECOND;
        end else if (node_start_weight != 5'd0) begin
          fetch_next = FETCH_START;
        end else begin
          fetch_next = FETCH_FINISH;
        end
      end
      FETCH_EDGE_SECOND: begin
        op_valid = 1'b1;
        op_pred = edge_pred2;
        op_weight = edge_weight2;
        if (edges_left >= 4'd2) begin
          load_edge = 1'b1;
          fetch_next = FETCH_EDGE_FIRST;
        end else if (node_start_weight != 5'd0) begin
          fetch_next = FETCH_START;
        end else begin
          fetch_next = FETCH_FINISH;
        end
      end
      FETCH_START: begin
        op_valid = 1'b1;
        op_kind = OP_START;
        fetch_next = FETCH_FINISH;
      end
      FETCH_FINISH: begin
        op_valid = 1'b1;
        op_kind = OP_FINISH;
        if (node_is_tail) begin
          fetch_next = FETCH_IDLE;
        end else begin
          load_node = 1'b1;
          fetch_next = FETCH_EDGE_ZERO;
        end
      end
      default: begin
        fetch_next = FETCH_IDLE;
      end
    endcase
    if (op_kind == OP_START) begin
      op_weight = {3'd0, node_start_weight};
    end
    if (op_kind == OP_FINISH) begin
      op_weight = {3'd0, node_end_weight};
    end
  end

  assign op_bypass = previous_valid && op_pred == previous_id;

  // The next node word is read in the cycle before the finish, so it arrives as the finish frees the fields
  always_comb begin
    node_req = 1'b0;
    node_addr = node_next;
    if (fetch_state == FETCH_REQUEST) begin
      node_req = 1'b1;
      node_addr = graph_head;
    end else if (fetch_next == FETCH_FINISH && fetch_state != FETCH_FINISH && !node_is_tail) begin
      node_req = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else if (phase == PHASE_IDLE && cons_start && graph_node_count != 9'd0) begin
      fetch_state <= FETCH_REQUEST;
    end else begin
      fetch_state <= fetch_next;
    end
  end

  // Node and edge word fields
  assign node_fetched = node_rdata;
  assign edge_fetched = edge_rdata;

  always_ff @(posedge clk) begin
    if (load_node) begin
      node_base <= node_fetched.base;
      node_next <= node_fetched.next;
      node_indeg <= node_fetched.indeg;
      node_pred0 <= node_fetched.pred0;
      node_weight0 <= node_fetched.weight0;
      node_edge_ptr <= node_fetched.edge_ptr;
      node_start_weight <= node_fetched.start_weight;
      node_end_weight <= node_fetched.end_weight;
    end
    if (load_edge) begin
      edge_pred1 <= edge_fetched.pred1;
      edge_weight1 <= edge_fetched.weight1;
      edge_pred2 <= edge_fetched.pred2;
      edge_weight2 <= edge_fetched.weight2;
      edge_next_word <= edge_fetched.next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_REQUEST) begin
      node_id <= graph_head;
    end else if (fetch_state == FETCH_FINISH) begin
      node_id <= node_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_EDGE_ZERO) begin
      edges_left <= node_indeg - 4'd1;
    end else if (fetch_state == FETCH_EDGE_FIRST || fetch_state == FETCH_EDGE_SECOND) begin
      edges_left <= edges_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (fetch_state == FETCH_REQUEST) begin
      previous_valid <= 1'b0;
    end else if (fetch_state == FETCH_FINISH) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_FINISH) begin
      previous_id <= node_id;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= op_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      stage1_kind <= op_kind;
      stage1_pred <= op_pred;
      stage1_weight <= op_weight;
      stage1_bypass <= op_bypass;
      stage1_node <= node_id;
      stage1_base <= node_base;
      stage1_last <= node_is_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_kind <= stage1_kind;
      stage2_pred <= stage1_pred;
      stage2_weight <= stage1_weight;
      stage2_bypass <= stage1_bypass;
      stage2_node <= stage1_node;
      stage2_base <= stage1_base;
      stage2_last <= stage1_last;
    end
    if (stage1_valid && stage1_kind == OP_EDGE && !stage1_bypass) begin
      stage2_entry <= score_rdata[ENTRY_BITS-1:0];
    end
  end

  // Select stage
  assign source_entry = stage2_bypass ? done_entry : stage2_entry;

  always_comb begin
    if (stage2_kind == OP_START) begin
      candidate_score = {16'd0, stage2_weight};
      candidate_length = 9'd1;
    end else begin
      candidate_score = source_entry.score + {16'd0, stage2_weight};
      candidate_length = source_entry.length + 9'd1;
    end
  end

  assign candidate_wins = !best_valid || candidate_score > best_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (stage2_valid && stage2_kind == OP_FINISH) begin
      best_valid <= 1'b0;
    end else if (stage2_valid) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && stage2_kind != OP_FINISH && candidate_wins) begin
      best_score <= candidate_score;
      best_length <= candidate_length;
      best_pred <= stage2_pred;
      best_linked <= stage2_kind == OP_EDGE;
      best_source_link <= source_entry.link;
    end
  end

  // Node result, written at the finish
  assign final_score = best_valid ? best_score : 24'd0;
  assign final_length = best_valid ? best_length : 9'd1;
  assign final_linked = best_valid && best_linked;
  assign final_entry = '{link: '{base: stage2_base, linked: final_linked, pred: best_pred}, length: final_length, score: final_score};
  assign final_total = {1'b0, final_score} + {17'd0, stage2_weight};

  assign forward_write = stage2_valid && stage2_kind == OP_FINISH;

  always_ff @(posedge clk) begin
    if (forward_write) begin
      done_entry <= final_entry;
    end
  end

  // Best end node, the first in topological order on ties
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else if (phase == PHASE_IDLE && cons_start) begin
      end_valid <= 1'b0;
    end else if (forward_write && stage2_weight != 8'd0 && (!end_valid || final_total > end_total)) begin
      end_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_write && stage2_weight != 8'd0 && (!end_valid || final_total > end_total)) begin
      end_total <= final_total;
      end_node <= stage2_node;
      end_length <= final_length;
    end
  end

  // Backward pass
  assign trace_more = position >= 8'd2;
  assign trace_read = phase == PHASE_TRACE && (trace_state == TRACE_READ || (trace_state == TRACE_PLACE && trace_more));
  assign upper_bits = (position[4:0] == 5'd0) ? 64'd0 : 64'(upper_base) << {position[4:0] - 5'd1, 1'b0};
  assign beat_word = beat_bases | (64'(own_base) << {position[4:0], 1'b0}) | upper_bits;
  assign beat_write = phase == PHASE_TRACE && trace_state == TRACE_PLACE && position[4:1] == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_state <= TRACE_BEGIN;
    end else if (phase == PHASE_TRACE) begin
      case (trace_state)
        TRACE_BEGIN: begin
          trace_state <= end_valid ? TRACE_READ : TRACE_BEGIN;
        end
        TRACE_READ: begin
          trace_state <= TRACE_CAPTURE;
        end
        TRACE_CAPTURE: begin
          trace_state <= TRACE_PLACE;
        end
        TRACE_PLACE: begin
          trace_state <= trace_more ? TRACE_CAPTURE : TRACE_BEGIN;
        end
        default: begin
          trace_state <= TRACE_BEGIN;
        end
      endcase
    end
  end

  // Two bases a step, so a beat can end after either of them
  always_ff @(posedge clk) begin
    if (phase == PHASE_TRACE && trace_state == TRACE_BEGIN) begin
      position <= 8'(end_length - 9'd1);
      beat_bases <= 64'd0;
    end else if (phase == PHASE_TRACE && trace_state == TRACE_PLACE) begin
      position <= position - 8'd2;
      if (!beat_write) begin
        beat_bases <= beat_word;
      end else if (position[0] == 1'b0 && position != 8'd0) begin
        beat_bases <= {upper_base, 62'd0};
      end else begin
        beat_bases <= 64'd0;
      end
    end
  end

  // Links of the path node and of its predecessor
  assign trace_fetched_own = trace_rdata[LINK_BITS-1:0];
  assign trace_fetched_upper = trace_rdata[2*LINK_BITS-1:LINK_BITS];

  always_ff @(posedge clk) begin
    if (phase == PHASE_TRACE && trace_state == TRACE_BEGIN) begin
      trace_address <= end_node;
    end else if (trace_state == TRACE_CAPTURE) begin
      trace_address <= trace_fetched_upper.pred;
      own_base <= trace_fetched_own.base;
      upper_base <= trace_fetched_upper.base;
    end
  end

  // Send phase
  assign beat_count = 4'((consensus_length + 9'd31) >> 5);
  assign send_issue = phase == PHASE_SEND && send_index <= beat_count && (occupancy + {1'b0, issue_valid}) < 2'd2;
  assign header_word = {16'd0, received_held, kept_held, 2'd0, status_held, tag_held, 7'd0, consensus_length};
  assign push_data = issue_header ? header_word : score_rdata[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_index <= 4'd0;
      issue_valid <= 1'b0;
    end else begin
      if (phase != PHASE_SEND) begin
        send_index <= 4'd0;
      end else if (send_issue) begin
        send_index <= send_index + 4'd1;
      end
      issue_valid <= send_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (send_issue) begin
      issue_header <= send_index == 4'd0;
      issue_last <= send_index == beat_count;
    end
  end

  // Memory requests
  always_comb begin
    score_req = 1'b0;
    score_we = 1'b0;
    score_addr = op_pred;
    score_wdata = '0;
    if (op_valid && op_kind == OP_EDGE && !op_bypass) begin
      score_req = 1'b1;
    end
    if (forward_write) begin
      score_req = 1'b1;
      score_we = 1'b1;
      score_addr = stage2_node;
      score_wdata[ENTRY_BITS-1:0] = final_entry;
    end
    if (beat_write) begin
      score_req = 1'b1;
      score_we = 1'b1;
      score_addr = {5'd0, position[7:5]};
      score_wdata[63:0] = beat_word;
    end
    if (send_issue && send_index != 4'd0) begin
      score_req = 1'b1;
      score_addr = {4'd0, send_index - 4'd1};
    end
  end

  always_comb begin
    trace_req = 1'b0;
    trace_we = 1'b0;
    trace_addr = trace_address;
    trace_wdata = '0;
    if (forward_write) begin
      trace_req = 1'b1;
      trace_we = 1'b1;
      trace_addr = stage2_node;
      trace_wdata[2*LINK_BITS-1:0] = {best_source_link, final_entry.link};
    end
    if (trace_read) begin
      trace_req = 1'b1;
    end
  end

  // Output stage
  poa_consensus_out u_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(issue_valid),
    .in_data(push_data),
    .in_last(issue_last),
    .occupancy(occupancy),
    .packet_sent(packet_sent),
    .cn_tdata(cn_tdata),
    .cn_tvalid(cn_tvalid),
    .cn_tready(cn_tready),
    .cn_tlast(cn_tlast)
  );

  // A finish writes two cycles after it is issued, when the fetch sequence is never on an edge read
  assert property (@(posedge clk) disable iff (!rst_n) !(forward_write && op_valid && op_kind == OP_EDGE && !op_bypass));

  // The back pointers end exactly at the first base
  assert property (@(posedge clk) disable iff (!rst_n) trace_state == TRACE_CAPTURE |-> trace_fetched_own.linked == (position != 8'd0));
  assert property (@(posedge clk) disable iff (!rst_n) trace_state == TRACE_CAPTURE && position != 8'd0 |-> trace_fetched_upper.linked == (position != 8'd1));

endmodule
