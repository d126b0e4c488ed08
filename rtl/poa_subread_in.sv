// Subread stream slave with two read buffers, filled and released in order.
// Each packet lands in the free buffer with its header fields, keep flag and
// the scoring parameters of its window. Bases above L-1 in the last beat are
// cleared on write and words past the last beat read as 0, so both read ports
// see 0 outside bases 0 to L-1.
module poa_subread_in
  import poa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Subread stream
  input  logic [63:0] sr_tdata,
  input  logic sr_tvalid,
  input  logic sr_tlast,
  output logic sr_tready,

  // Scoring register
  input  params_t scoring,

  // Head buffer
  output logic sub_valid,
  output logic sub_keep,
  output logic sub_last,
  output logic [8:0] sub_length,
  output logic [7:0] sub_tag,
  output params_t sub_params,
  input  logic sub_release,

  // Base window for the sequencer
  input  logic base_window_req,
  input  logic [8:0] base_window_offset,
  output logic [63:0] base_window,

  // Single base for the graph update
  input  logic base_req,
  input  logic [7:0] base_index,
  output logic [1:0] base_value
);

  // Stream control
  logic ready_q;
  logic take;
  logic header_take;
  logic base_take;
  logic packet_end;
  logic in_packet;
  logic drop;
  logic [2:0] beat_count;
  logic [2:0] last_word;
  logic [4:0] last_base;
  logic write_select;

  // Header fields
  logic [15:0] header_length;
  logic header_length_ok;
  logic [7:0] header_last_index;
  logic header_first;
  logic window_open;
  params_t window_params;

  // Buffers
  logic [1:0] full;
  logic head_select;
  logic [1:0] buffer_keep;
  logic [1:0] buffer_last;
  logic [8:0] buffer_length [2];
  logic [7:0] buffer_tag [2];
  params_t buffer_params [2];
  logic [7:0] buffer_word_valid [2];
  logic [63:0] buffer_words [2][8];
  logic [63:0] write_data;
  logic [31:0] base_mask;

  // Read side
  logic release_head;
  logic [1:0] full_next;
  logic write_select_next;
  logic [63:0] head_words [8];
  logic [9:0] window_start;
  logic [63:0] window_low;
  logic [61:0] window_high;
  logic [125:0] window_pair;
  logic [93:0] window_shift_16;
  logic [77:0] window_shift_8;
  logic [69:0] window_shift_4;
  logic [65:0] window_shift_2;
  logic [63:0] window_shift_1;
  logic [63:0] head_word_at_index;

  // Handshake
  assign sr_tready = ready_q & rst_n;
  assign take = sr_tvalid & sr_tready;
  assign header_take = take & !in_packet;
  assign base_take = take & in_packet;
  assign packet_end = take & sr_tlast;

  // Header parse
  assign header_length = sr_tdata[15:0];
  assign header_length_ok = (header_length != 16'd0) && (header_length <= 16'd256);
  assign header_last_index = header_length[7:0] - 8'd1;
  assign header_first = !window_open;

  // Receive state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      drop <= 1'b0;
      beat_count <= 3'd0;
      window_open <= 1'b0;
    end else if (header_take) begin
      in_packet <= !sr_tlast;
      drop <= !header_length_ok;
      beat_count <= 3'd0;
      window_open <= !sr_tdata[24];
    end else if (base_take) begin
      in_packet <= !sr_tlast;
      beat_count <= beat_count + 3'd1;
      if (beat_count == last_word) begin
        drop <= drop | !sr_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      last_word <= header_last_index[7:5];
      last_base <= header_last_index[4:0];
    end
  end

  // Window parameters
  always_ff @(posedge clk) begin
    if (header_take & header_first) begin
      window_params <= scoring;
    end
  end

  // Buffer fields
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (header_take && write_select == 1'(b)) begin
        buffer_tag[b] <= sr_tdata[23:16];
        buffer_length[b] <= header_length_ok ? header_length[8:0] : 9'd0;
        buffer_params[b] <= header_first ? scoring : window_params;
        for (int w = 0; w < 8; w++) begin
          buffer_word_valid[b][w] <= header_length_ok && (3'(w) <= header_last_index[7:5]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_keep <= 2'b00;
      buffer_last <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (header_take && write_select == 1'(b)) begin
          buffer_last[b] <= sr_tdata[24];
        end
        if (packet_end && write_select == 1'(b)) begin
          buffer_keep[b] <= in_packet && !drop && (beat_count == last_word);
        end
      end
    end
  end

  // Base write data with bases above L-1 cleared
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      base_mask[i] = (beat_count != last_word) || (i <= last_base);
    end
    for (int i = 0; i < 32; i++) begin
      write_data[2*i +: 2] = sr_tdata[2*i +: 2] & {2{base_mask[i]}};
    end
  end

  // Base storage, one clock gate per word
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_write;
      logic word_clk;
      logic [63:0] word;

      assign word_write = base_take && !drop && write_select == 1'(b) && beat_count == 3'(w);

      poa_clock_gate u_gate (
        .clk(clk),
        .enable(word_write),
        .test_enable(test_enable),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_data;
      end

      assign buffer_words[b][w] = word;
    end
  end

  // Buffer order and ready
  assign release_head = sub_release & full[head_select];

  always_comb begin
    full_next = full;
    if (release_head) begin
      full_next[head_select] = 1'b0;
    end
    if (packet_end) begin
      full_next[write_select] = 1'b1;
    end
    write_select_next = write_select ^ packet_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      write_select <= 1'b0;
      head_select <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      full <= full_next;
      write_select <= write_select_next;
      head_select <= head_select ^ release_head;
      ready_q <= !full_next[write_select_next];
    end
  end

  // Head buffer
  assign sub_valid = full[head_select];
  assign sub_keep = buffer_keep[head_select];
  assign sub_last = buffer_last[head_select];
  assign sub_length = buffer_length[head_select];
  assign sub_tag = buffer_tag[head_select];
  assign sub_params = buffer_params[head_select];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      head_words[w] = buffer_words[head_select][w] & {64{buffer_word_valid[head_select][w]}};
    end
  end

  // Base window
  // Lane l reads base offset+l-1. With start = offset+31, the window lies in
  // the word pair (start/32 - 1, start/32) of the head words, shifted by
  // start%32 bases, and words outside 0 to 7 read as 0.
  assign window_start = {1'b0, base_window_offset} + 10'd31;

  always_comb begin
    window_low = 64'd0;
    window_high = 62'd0;
    for (int w = 0; w < 8; w++) begin
      if (window_start[9:5] == 5'(w + 1)) begin
        window_low = head_words[w];
      end
      if (window_start[9:5] == 5'(w)) begin
        window_high = head_words[w][61:0];
      end
    end
  end

  // Shift right by start%32 bases, keeping only the bases still needed
  assign window_pair = {window_high, window_low};
  assign window_shift_16 = window_start[4] ? window_pair[125:32] : window_pair[93:0];
  assign window_shift_8 = window_start[3] ? window_shift_16[93:16] : window_shift_16[77:0];
  assign window_shift_4 = window_start[2] ? window_shift_8[77:8] : window_shift_8[69:0];
  assign window_shift_2 = window_start[1] ? window_shift_4[69:4] : window_shift_4[65:0];
  assign window_shift_1 = window_start[0] ? window_shift_2[65:2] : window_shift_2[63:0];

  always_ff @(posedge clk) begin
    if (base_window_req) begin
      base_window <= window_shift_1;
    end
  end

  // Single base
  assign head_word_at_index = head_words[base_index[7:5]];

  always_ff @(posedge clk) begin
    if (base_req) begin
      base_value <= head_word_at_index[2*base_index[4:0] +: 2];
    end
  end

endmodule
