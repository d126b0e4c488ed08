// Window and subread control. For each subread in the head read buffer it
// either drops it, builds the graph from it, or aligns it and then traces and
// fuses it, and after the window's last subread it starts the consensus and
// clears the graph. It owns the phase that decides which unit drives the
// memories, the scale factors, the best end cell, and the window's header fields.
module poa_window
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Head read buffer
  input  logic sub_valid,
  input  logic sub_keep,
  input  logic sub_last,
  input  logic [8:0] sub_length,
  input  logic [7:0] sub_tag,
  input  params_t sub_params,
  output logic sub_release,

  // Graph registers
  input  logic [8:0] node_count,
  input  logic [8:0] lref,

  // Phase and subread values
  output logic phase_build,
  output logic phase_align,
  output logic phase_trace,
  output logic phase_consensus,
  output params_t params,
  output logic [8:0] length,
  output logic [16:0] scale_f,
  output logic [16:0] scale_g,

  // Graph build
  output logic start_build,
  input  logic build_done,

  // Alignment and end cell
  output logic seq_start,
  input  logic seq_done,
  input  logic end_valid,
  input  logic [7:0] end_node,
  input  logic signed [15:0] end_h,

  // Traceback and fusion
  output logic walker_start,
  output logic [7:0] walker_end_node,
  input  logic update_done,
  input  logic flag_node_limit,
  input  logic flag_edge_limit,
  input  logic flag_indeg_limit,
  input  logic flag_weight_sat,
  input  logic ev_stopped,

  // Consensus
  output logic cons_start,
  input  logic cons_done,
  output logic graph_clear,
  output logic [7:0] window_tag,
  output logic [5:0] window_status,
  output logic [7:0] kept_count,
  output logic [7:0] received_count,

  // Events and status
  output logic ev_window,
  output logic ev_kept,
  output logic ev_dropped,
  output logic ev_miss,
  output logic busy
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_BUILD_START,
    S_BUILD,
    S_DIVIDE,
    S_ALIGN_START,
    S_ALIGN,
    S_ALIGN_END,
    S_TRACE_START,
    S_TRACE,
    S_RELEASE,
    S_CONS_START,
    S_CONS,
    S_CLOSE
  } state_t;

  localparam logic [16:0] SCALE_ONE = 17'd256;

  state_t state;
  logic window_open;
  logic last_subread;
  logic [7:0] received_next;
  logic [7:0] kept_next;
  logic kept_event;
  logic dropped_event;
  logic miss_event;

  // Divider
  logic divide_busy;
  logic divide_second;
  logic [4:0] divide_count;
  logic [16:0] divide_dividend;
  logic [8:0] divide_divisor;
  logic [8:0] divide_remainder;
  logic [9:0] divide_partial;
  logic divide_fits;
  logic [15:0] divide_quotient;
  logic divide_load;
  logic divide_last;

  // End cell
  logic signed [15:0] best_h;
  logic band_miss;

  // Phase decode
  assign phase_build = state == S_BUILD_START || state == S_BUILD;
  assign phase_align = state == S_ALIGN_START || state == S_ALIGN;
  assign phase_trace = state == S_TRACE_START || state == S_TRACE;
  assign phase_consensus = state == S_CONS_START || state == S_CONS;
  assign start_build = state == S_BUILD_START;
  assign seq_start = state == S_ALIGN_START;
  assign walker_start = state == S_TRACE_START;
  assign cons_start = state == S_CONS_START;
  assign sub_release = state == S_RELEASE;
  assign graph_clear = state == S_CLOSE;
  assign ev_window = state == S_CLOSE;
  assign busy = window_open || state != S_IDLE;

  assign band_miss = best_h == SCORE_MIN;
  assign received_next = received_count == 8'd255 ? received_count : received_count + 8'd1;
  assign kept_next = kept_count == 8'd255 ? kept_count : kept_count + 8'd1;
  assign kept_event = (state == S_BUILD && build_done) || (state == S_TRACE && update_done);
  assign dropped_event = state == S_IDLE && sub_valid && !sub_keep;
  assign divide_load = state == S_IDLE && sub_valid && sub_keep && node_count != 9'd0;

  // Subread and window flow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      last_subread <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (sub_valid) begin
            last_subread <= sub_last;
            if (!sub_keep) begin
              state <= S_RELEASE;
            end else if (node_count == 9'd0) begin
              state <= S_BUILD_START;
            end else begin
              state <= S_DIVIDE;
            end
          end
        end
        S_BUILD_START: begin
          state <= S_BUILD;
        end
        S_BUILD: begin
          if (build_done) begin
            state <= S_RELEASE;
          end
        end
        S_DIVIDE: begin
          if (divide_last && !divide_second) begin
            state <= S_ALIGN_START;
          end
        end
        S_ALIGN_START: begin
          state <= S_ALIGN;
        end
        S_ALIGN: begin
          if (seq_done) begin
            state <= S_ALIGN_END;
          end
        end
        S_ALIGN_END: begin
          if (band_miss) begin
            state <= S_RELEASE;
          end else if (!divide_busy) begin
            state <= S_TRACE_START;
          end
        end
        S_TRACE_START: begin
          state <= S_TRACE;
        end
        S_TRACE: begin
          if (update_done) begin
            state <= S_RELEASE;
          end
        end
        S_RELEASE: begin
          state <= last_subread ? S_CONS_START : S_IDLE;
        end
        S_CONS_START: begin
          state <= S_CONS;
        end
        S_CONS: begin
          if (cons_done) begin
            state <= S_CLOSE;
          end
        end
        S_CLOSE: begin
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Window header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_tag <= 8'd0;
      window_status <= 6'd0;
      kept_count <= 8'd0;
      received_count <= 8'd0;
    end else if (state == S_CLOSE) begin
      window_open <= 1'b0;
      window_status <= 6'd0;
      kept_count <= 8'd0;
      received_count <= 8'd0;
    end else begin
      if (state == S_IDLE && sub_valid) begin
        window_open <= 1'b1;
        received_count <= received_next;
        if (!window_open) begin
          window_tag <= sub_tag;
        end
      end
      if (kept_event) begin
        kept_count <= kept_next;
      end
      window_status[STATUS_NODE_LIMIT] <= window_status[STATUS_NODE_LIMIT] | flag_node_limit;
      window_status[STATUS_EDGE_LIMIT] <= window_status[STATUS_EDGE_LIMIT] | flag_edge_limit;
      window_status[STATUS_INDEG_LIMIT] <= window_status[STATUS_INDEG_LIMIT] | flag_indeg_limit;
      window_status[STATUS_LENGTH_DROP] <= window_status[STATUS_LENGTH_DROP] | dropped_event;
      window_status[STATUS_BAND_MISS] <= window_status[STATUS_BAND_MISS] | miss_event;
      window_status[STATUS_WEIGHT_SAT] <= window_status[STATUS_WEIGHT_SAT] | flag_weight_sat;
    end
  end

  // Subread values
  // The first kept subread of a window builds the graph, so its parameters
  // are the window's, and its scale factors are exactly one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params <= PARAMS_RESET;
      length <= 9'd0;
    end else if (state == S_IDLE && sub_valid) begin
      length <= sub_length;
      if (sub_keep && node_count == 9'd0) begin
        params <= sub_params;
      end
    end
  end

  // Events
  assign miss_event = state == S_ALIGN_END && band_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_kept <= 1'b0;
      ev_dropped <= 1'b0;
      ev_miss <= 1'b0;
    end else begin
      ev_kept <= kept_event;
      ev_dropped <= dropped_event;
      ev_miss <= miss_event || ev_stopped;
    end
  end

  // Scale factors
  // One restoring divider takes f = L*256/Lref first, then g = Lref*256/L.
  // Alignment needs only f, so it starts while g is computed, and the trace
  // phase, where g is first used, waits for it.
  assign divide_partial = {divide_remainder, divide_dividend[16]};
  assign divide_fits = divide_partial >= {1'b0, divide_divisor};
  assign divide_last = divide_busy && divide_count == 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_second <= 1'b0;
      divide_count <= 5'd0;
    end else if (divide_load) begin
      divide_busy <= 1'b1;
      divide_second <= 1'b0;
      divide_count <= 5'd0;
    end else if (divide_busy) begin
      if (divide_last) begin
        divide_busy <= !divide_second;
        divide_second <= 1'b1;
        divide_count <= 5'd0;
      end else begin
        divide_count <= divide_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_load) begin
      divide_dividend <= {sub_length, 8'd0};
      divide_divisor <= lref;
      divide_remainder <= 9'd0;
    end else if (divide_last && !divide_second) begin
      divide_dividend <= {lref, 8'd0};
      divide_divisor <= length;
      divide_remainder <= 9'd0;
    end else if (divide_busy) begin
      divide_dividend <= {divide_dividend[15:0], 1'b0};
      if (divide_fits) begin
        divide_remainder <= 9'(divide_partial - {1'b0, divide_divisor});
      end else begin
        divide_remainder <= divide_partial[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_busy) begin
      divide_quotient <= {divide_quotient[14:0], divide_fits};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_f <= SCALE_ONE;
      scale_g <= SCALE_ONE;
    end else if (state == S_IDLE && sub_valid && sub_keep && node_count == 9'd0) begin
      scale_f <= SCALE_ONE;
      scale_g <= SCALE_ONE;
    end else if (divide_last) begin
      if (divide_second) begin
        scale_g <= {divide_quotient, divide_fits};
      end else begin
        scale_f <= {divide_quotient, divide_fits};
      end
    end
  end

  // Best end cell, replaced only by a strictly larger H
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_h <= SCORE_MIN;
      walker_end_node <= 8'd0;
    end else if (state == S_ALIGN_START) begin
      best_h <= SCORE_MIN;
    end else if (state == S_ALIGN && end_valid && end_h > best_h) begin
      best_h <= end_h;
      walker_end_node <= end_node;
    end
  end

endmodule
