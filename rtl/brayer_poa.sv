// Brayer-POA consensus engine. The window control sets one phase at a time,
// and the phase decides which unit drives each single-port memory. The scan
// chains and the scan_en gating of scan_out are added after synthesis.
module brayer_poa
  import poa_pkg::*;
(
  input  logic clk,
  input  logic clk_csr_en,
  input  logic rst_n,
  input  logic rst_csr_n,

  // Subread stream
  input  logic [63:0] sr_tdata,
  input  logic sr_tvalid,
  output logic sr_tready,
  input  logic sr_tlast,

  // Consensus stream
  output logic [63:0] cn_tdata,
  output logic cn_tvalid,
  input  logic cn_tready,
  output logic cn_tlast,

  // Register port
  input  logic [11:0] csr_awaddr,
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  input  logic csr_wvalid,
  output logic csr_wready,
  output logic [1:0] csr_bresp,
  output logic csr_bvalid,
  input  logic csr_bready,
  input  logic [11:0] csr_araddr,
  input  logic csr_arvalid,
  output logic csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_rvalid,
  input  logic csr_rready,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic clk_csr;
  logic core_reset_n;
  logic csr_reset_n;
  logic core_reset_csr_n;
  logic phase_fault;

  // Registers and commands
  params_t scoring;
  logic cmd_clear_counters;
  logic cmd_clear_status;
  logic [31:0] count_windows;
  logic [31:0] count_subreads;
  logic [31:0] count_dropped;
  logic [31:0] count_rows;
  logic [31:0] count_misses;

  // Head read buffer
  logic sub_valid;
  logic sub_keep;
  logic sub_last;
  logic [8:0] sub_length;
  logic [7:0] sub_tag;
  params_t sub_params;
  logic sub_release;
  logic base_window_req;
  logic [8:0] base_window_offset;
  logic [63:0] base_window;
  logic base_req;
  logic [7:0] base_index;
  logic [1:0] base_value;

  // Window control
  logic phase_build;
  logic phase_align;
  logic phase_trace;
  logic phase_consensus;
  params_t params;
  logic [8:0] length;
  logic [16:0] scale_f;
  logic [16:0] scale_g;
  logic start_build;
  logic build_done;
  logic seq_start;
  logic seq_done;
  logic walker_start;
  logic [7:0] walker_end_node;
  logic update_done;
  logic cons_start;
  logic cons_done;
  logic graph_clear;
  logic [7:0] window_tag;
  logic [5:0] window_status;
  logic [7:0] kept_count;
  logic [7:0] received_count;
  logic ev_window;
  logic ev_kept;
  logic ev_dropped;
  logic ev_miss;
  logic ev_row;
  logic busy;

  // Graph registers and flags
  logic [7:0] graph_head;
  logic [7:0] graph_tail;
  logic [8:0] node_count;
  logic [8:0] lref;
  logic flag_node_limit;
  logic flag_edge_limit;
  logic flag_indeg_limit;
  logic flag_weight_sat;
  logic ev_stopped;

  // Lane tag and end cell
  logic tag_valid;
  logic tag_first;
  logic tag_last;
  logic [2:0] tag_pred;
  logic tag_start;
  logic signed [9:0] tag_shift;
  logic [7:0] tag_node;
  logic [8:0] tag_offset;
  logic [1:0] tag_base;
  logic tag_end;
  logic [63:0] tag_bases;
  logic end_valid;
  logic [7:0] end_node;
  logic signed [15:0] end_h;

  // Path steps
  logic step_valid;
  logic step_ready;
  logic [1:0] step_kind;
  logic [7:0] step_node;
  logic [8:0] step_column;
  logic step_final;

  // Consensus stream before the reset gate
  logic consensus_tvalid;

  // Memory ports of the units
  logic sequencer_score_req;
  logic [7:0] sequencer_score_addr;
  logic lanes_score_we;
  logic [7:0] lanes_score_addr;
  logic [ROW_BITS-1:0] lanes_score_wdata;
  logic lanes_trace_we;
  logic [7:0] lanes_trace_addr;
  logic [TRACE_BITS-1:0] lanes_trace_wdata;
  logic walker_score_req;
  logic [7:0] walker_score_addr;
  logic walker_trace_req;
  logic [7:0] walker_trace_addr;
  logic walker_node_req;
  logic [7:0] walker_node_addr;
  logic walker_node_gnt;
  logic walker_edge_req;
  logic [7:0] walker_edge_addr;
  logic walker_edge_gnt;
  logic consensus_score_req;
  logic consensus_score_we;
  logic [7:0] consensus_score_addr;
  logic [ROW_BITS-1:0] consensus_score_wdata;
  logic consensus_trace_req;
  logic consensus_trace_we;
  logic [7:0] consensus_trace_addr;
  logic [TRACE_BITS-1:0] consensus_trace_wdata;
  logic consensus_node_req;
  logic [7:0] consensus_node_addr;
  logic consensus_edge_req;
  logic [7:0] consensus_edge_addr;
  logic sequencer_node_req;
  logic sequencer_node_we;
  logic [7:0] sequencer_node_addr;
  logic [63:0] sequencer_node_wdata;
  logic sequencer_edge_req;
  logic sequencer_edge_we;
  logic [7:0] sequencer_edge_addr;
  logic [63:0] sequencer_edge_wdata;
  logic update_node_req;
  logic update_node_we;
  logic [7:0] update_node_addr;
  logic [63:0] update_node_wdata;
  logic update_edge_req;
  logic update_edge_we;
  logic [7:0] update_edge_addr;
  logic [63:0] update_edge_wdata;

  // Memory pins
  logic score_ce;
  logic score_we;
  logic [7:0] score_addr;
  logic [ROW_BITS-1:0] score_wdata;
  logic [ROW_BITS-1:0] score_rdata;
  logic trace_ce;
  logic trace_we;
  logic [7:0] trace_addr;
  logic [TRACE_BITS-1:0] trace_wdata;
  logic [TRACE_BITS-1:0] trace_rdata;
  logic node_ce;
  logic node_we;
  logic [7:0] node_addr;
  logic [63:0] node_wdata;
  logic [63:0] node_rdata;
  logic edge_ce;
  logic edge_we;
  logic [7:0] edge_addr;
  logic [63:0] edge_wdata;
  logic [63:0] edge_rdata;

  // Clocking and resets
  poa_clocking u_clocking (
    .clk(clk),
    .rst_n(rst_n),
    .rst_csr_n(rst_csr_n),
    .clk_csr_en(clk_csr_en),
    .test_mode(test_mode),
    .clear_phase_fault(cmd_clear_status),
    .clk_csr(clk_csr),
    .core_reset_n(core_reset_n),
    .csr_reset_n(csr_reset_n),
    .core_reset_csr_n(core_reset_csr_n),
    .phase_fault(phase_fault)
  );

  // Register port
  poa_csr u_csr (
    .clk(clk),
    .clk_csr(clk_csr),
    .rst_n(core_reset_n),
    .core_reset_csr_n(core_reset_csr_n),
    .rst_csr_n(csr_reset_n),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .phase_fault(phase_fault),
    .busy(busy),
    .count_windows(count_windows),
    .count_subreads(count_subreads),
    .count_dropped(count_dropped),
    .count_rows(count_rows),
    .count_misses(count_misses),
    .scoring(scoring),
    .cmd_clear_counters(cmd_clear_counters),
    .cmd_clear_status(cmd_clear_status)
  );

  // Event counters
  poa_counters u_counters (
    .clk(clk),
    .rst_n(core_reset_n),
    .clear(cmd_clear_counters),
    .event_window(ev_window),
    .event_subread(ev_kept),
    .event_dropped(ev_dropped),
    .event_row(ev_row),
    .event_miss(ev_miss),
    .count_windows(count_windows),
    .count_subreads(count_subreads),
    .count_dropped(count_dropped),
    .count_rows(count_rows),
    .count_misses(count_misses)
  );

  // Subread input
  poa_subread_in u_subread_in (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .sr_tdata(sr_tdata),
    .sr_tvalid(sr_tvalid),
    .sr_tlast(sr_tlast),
    .sr_tready(sr_tready),
    .scoring(scoring),
    .sub_valid(sub_valid),
    .sub_keep(sub_keep),
    .sub_last(sub_last),
    .sub_length(sub_length),
    .sub_tag(sub_tag),
    .sub_params(sub_params),
    .sub_release(sub_release),
    .base_window_req(base_window_req),
    .base_window_offset(base_window_offset),
    .base_window(base_window),
    .base_req(base_req),
    .base_index(base_index),
    .base_value(base_value)
  );

  // Window control
  poa_window u_window (
    .clk(clk),
    .rst_n(core_reset_n),
    .sub_valid(sub_valid),
    .sub_keep(sub_keep),
    .sub_last(sub_last),
    .sub_length(sub_length),
    .sub_tag(sub_tag),
    .sub_params(sub_params),
    .sub_release(sub_release),
    .node_count(node_count),
    .lref(lref),
    .phase_build(phase_build),
    .phase_align(phase_align),
    .phase_trace(phase_trace),
    .phase_consensus(phase_consensus),
    .params(params),
    .length(length),
    .scale_f(scale_f),
    .scale_g(scale_g),
    .start_build(start_build),
    .build_done(build_done),
    .seq_start(seq_start),
    .seq_done(seq_done),
    .end_valid(end_valid),
    .end_node(end_node),
    .end_h(end_h),
    .walker_start(walker_start),
    .walker_end_node(walker_end_node),
    .update_done(update_done),
    .flag_node_limit(flag_node_limit),
    .flag_edge_limit(flag_edge_limit),
    .flag_indeg_limit(flag_indeg_limit),
    .flag_weight_sat(flag_weight_sat),
    .ev_stopped(ev_stopped),
    .cons_start(cons_start),
    .cons_done(cons_done),
    .graph_clear(graph_clear),
    .window_tag(window_tag),
    .window_status(window_status),
    .kept_count(kept_count),
    .received_count(received_count),
    .ev_window(ev_window),
    .ev_kept(ev_kept),
    .ev_dropped(ev_dropped),
    .ev_miss(ev_miss),
    .busy(busy)
  );

  // Topological sequencer
  poa_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_reset_n),
    .seq_start(seq_start),
    .seq_done(seq_done),
    .length(length),
    .scale_f(scale_f),
    .head(graph_head),
    .node_count(node_count),
    .node_req(sequencer_node_req),
    .node_we(sequencer_node_we),
    .node_addr(sequencer_node_addr),
    .node_wdata(sequencer_node_wdata),
    .node_rdata(node_rdata),
    .edge_req(sequencer_edge_req),
    .edge_we(sequencer_edge_we),
    .edge_addr(sequencer_edge_addr),
    .edge_wdata(sequencer_edge_wdata),
    .edge_rdata(edge_rdata),
    .base_window_req(base_window_req),
    .base_window_offset(base_window_offset),
    .base_window(base_window),
    .score_req(sequencer_score_req),
    .score_addr(sequencer_score_addr),
    .tag_valid(tag_valid),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_pred(tag_pred),
    .tag_start(tag_start),
    .tag_shift(tag_shift),
    .tag_node(tag_node),
    .tag_offset(tag_offset),
    .tag_base(tag_base),
    .tag_end(tag_end),
    .tag_bases(tag_bases)
  );

  // Lane array
  poa_lane_array u_lanes (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .params(params),
    .length(length),
    .tag_valid(tag_valid),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_pred(tag_pred),
    .tag_start(tag_start),
    .tag_shift(tag_shift),
    .tag_node(tag_node),
    .tag_offset(tag_offset),
    .tag_base(tag_base),
    .tag_end(tag_end),
    .tag_bases(tag_bases),
    .score_rdata(score_rdata),
    .score_we(lanes_score_we),
    .score_addr(lanes_score_addr),
    .score_wdata(lanes_score_wdata),
    .trace_we(lanes_trace_we),
    .trace_addr(lanes_trace_addr),
    .trace_wdata(lanes_trace_wdata),
    .end_valid(end_valid),
    .end_node(end_node),
    .end_h(end_h),
    .ev_row(ev_row)
  );

  // Traceback walker
  poa_walker u_walker (
    .clk(clk),
    .rst_n(core_reset_n),
    .walker_start(walker_start),
    .end_node(walker_end_node),
    .length(length),
    .params(params),
    .scale_f(scale_f),
    .score_req(walker_score_req),
    .score_addr(walker_score_addr),
    .score_rdata(score_rdata),
    .trace_req(walker_trace_req),
    .trace_addr(walker_trace_addr),
    .trace_rdata(trace_rdata),
    .node_req(walker_node_req),
    .node_addr(walker_node_addr),
    .node_rdata(node_rdata),
    .node_gnt(walker_node_gnt),
    .edge_req(walker_edge_req),
    .edge_addr(walker_edge_addr),
    .edge_rdata(edge_rdata),
    .edge_gnt(walker_edge_gnt),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_kind(step_kind),
    .step_node(step_node),
    .step_column(step_column),
    .step_final(step_final)
  );

  // Graph update
  poa_update u_update (
    .clk(clk),
    .rst_n(core_reset_n),
    .graph_clear(graph_clear),
    .start_build(start_build),
    .length(length),
    .scale_g(scale_g),
    .build_done(build_done),
    .update_done(update_done),
    .base_req(base_req),
    .base_index(base_index),
    .base_value(base_value),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_kind(step_kind),
    .step_node(step_node),
    .step_column(step_column),
    .step_final(step_final),
    .node_req(update_node_req),
    .node_we(update_node_we),
    .node_addr(update_node_addr),
    .node_wdata(update_node_wdata),
    .node_rdata(node_rdata),
    .edge_req(update_edge_req),
    .edge_we(update_edge_we),
    .edge_addr(update_edge_addr),
    .edge_wdata(update_edge_wdata),
    .edge_rdata(edge_rdata),
    .head(graph_head),
    .tail(graph_tail),
    .node_count(node_count),
    .edge_count(),
    .lref(lref),
    .flag_node_limit(flag_node_limit),
    .flag_edge_limit(flag_edge_limit),
    .flag_indeg_limit(flag_indeg_limit),
    .flag_weight_sat(flag_weight_sat),
    .ev_stopped(ev_stopped)
  );

  // Consensus
  poa_consensus u_consensus (
    .clk(clk),
    .rst_n(core_reset_n),
    .cons_start(cons_start),
    .cons_done(cons_done),
    .graph_head(graph_head),
    .graph_tail(graph_tail),
    .graph_node_count(node_count),
    .window_tag(window_tag),
    .window_status(window_status),
    .kept_count(kept_count),
    .received_count(received_count),
    .node_req(consensus_node_req),
    .node_addr(consensus_node_addr),
    .node_rdata(node_rdata),
    .edge_req(consensus_edge_req),
    .edge_addr(consensus_edge_addr),
    .edge_rdata(edge_rdata),
    .score_req(consensus_score_req),
    .score_we(consensus_score_we),
    .score_addr(consensus_score_addr),
    .score_wdata(consensus_score_wdata),
    .score_rdata(score_rdata),
    .trace_req(consensus_trace_req),
    .trace_we(consensus_trace_we),
    .trace_addr(consensus_trace_addr),
    .trace_wdata(consensus_trace_wdata),
    .trace_rdata(trace_rdata),
    .cn_tdata(cn_tdata),
    .cn_tvalid(consensus_tvalid),
    .cn_tready(cn_tready),
    .cn_tlast(cn_tlast)
  );

  assign cn_tvalid = consensus_tvalid & core_reset_n;

  // Score rows
  always_comb begin
    score_ce = 1'b0;
    score_we = 1'b0;
    score_addr = consensus_score_addr;
    score_wdata = consensus_score_wdata;
    if (phase_align) begin
      score_ce = lanes_score_we | sequencer_score_req;
      score_we = lanes_score_we;
      score_addr = lanes_score_we ? lanes_score_addr : sequencer_score_addr;
      score_wdata = lanes_score_wdata;
    end else if (phase_trace) begin
      score_ce = walker_score_req;
      score_addr = walker_score_addr;
    end else if (phase_consensus) begin
      score_ce = consensus_score_req;
      score_we = consensus_score_we;
    end
  end

  // The sequencer leaves each row write slot free, so a read never meets a write
  assert property (@(posedge clk) disable iff (!core_reset_n) !(phase_align && lanes_score_we && sequencer_score_req));

  // Traceback words
  always_comb begin
    trace_ce = 1'b0;
    trace_we = 1'b0;
    trace_addr = consensus_trace_addr;
    trace_wdata = consensus_trace_wdata;
    if (phase_align) begin
      trace_ce = lanes_trace_we;
      trace_we = lanes_trace_we;
      trace_addr = lanes_trace_addr;
      trace_wdata = lanes_trace_wdata;
    end else if (phase_trace) begin
      trace_ce = walker_trace_req;
      trace_addr = walker_trace_addr;
    end else if (phase_consensus) begin
      trace_ce = consensus_trace_req;
      trace_we = consensus_trace_we;
    end
  end

  // Node and edge tables
  // In the trace phase the update goes first and the walker reads when the
  // update does not ask.
  assign walker_node_gnt = !update_node_req;
  assign walker_edge_gnt = !update_edge_req;

  always_comb begin
    node_ce = 1'b0;
    node_we = 1'b0;
    node_addr = update_node_addr;
    node_wdata = update_node_wdata;
    if (phase_build) begin
      node_ce = update_node_req;
      node_we = update_node_we;
    end else if (phase_align) begin
      node_ce = sequencer_node_req;
      node_we = sequencer_node_we;
      node_addr = sequencer_node_addr;
      node_wdata = sequencer_node_wdata;
    end else if (phase_trace) begin
      node_ce = update_node_req | walker_node_req;
      node_we = update_node_req & update_node_we;
      node_addr = update_node_req ? update_node_addr : walker_node_addr;
    end else if (phase_consensus) begin
      node_ce = consensus_node_req;
      node_addr = consensus_node_addr;
    end
  end

  always_comb begin
    edge_ce = 1'b0;
    edge_we = 1'b0;
    edge_addr = update_edge_addr;
    edge_wdata = update_edge_wdata;
    if (phase_build) begin
      edge_ce = update_edge_req;
      edge_we = update_edge_we;
    end else if (phase_align) begin
      edge_ce = sequencer_edge_req;
      edge_we = sequencer_edge_we;
      edge_addr = sequencer_edge_addr;
      edge_wdata = sequencer_edge_wdata;
    end else if (phase_trace) begin
      edge_ce = update_edge_req | walker_edge_req;
      edge_we = update_edge_req & update_edge_we;
      edge_addr = update_edge_req ? update_edge_addr : walker_edge_addr;
    end else if (phase_consensus) begin
      edge_ce = consensus_edge_req;
      edge_addr = consensus_edge_addr;
    end
  end

  // Memories
  poa_score_mem u_score_mem (
    .clk(clk),
    .ce(score_ce),
    .we(score_we),
    .addr(score_addr),
    .wdata(score_wdata),
    .rdata(score_rdata)
  );

  poa_trace_mem u_trace_mem (
    .clk(clk),
    .ce(trace_ce),
    .we(trace_we),
    .addr(trace_addr),
    .wdata(trace_wdata),
    .rdata(trace_rdata)
  );

  poa_node_mem u_node_mem (
    .clk(clk),
    .ce(node_ce),
    .we(node_we),
    .addr(node_addr),
    .wdata(node_wdata),
    .rdata(node_rdata)
  );

  poa_edge_mem u_edge_mem (
    .clk(clk),
    .ce(edge_ce),
    .we(edge_we),
    .addr(edge_addr),
    .wdata(edge_wdata),
    .rdata(edge_rdata)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
