diff --git a/rtl/brayer_poa.sv b/rtl/brayer_poa.sv
index 0db0e9c..7e1e255 100644
--- a/rtl/brayer_poa.sv
+++ b/rtl/brayer_poa.sv
@@ -63,6 +63,8 @@ module brayer_poa
   logic [31:0] count_dropped;
   logic [31:0] count_rows;
   logic [31:0] count_misses;
+  logic input_hold;
+  logic [1:0] open_windows;
 
   // Head read buffer
   logic sub_valid;
@@ -263,7 +265,9 @@ module brayer_poa
     .count_dropped(count_dropped),
     .count_rows(count_rows),
     .count_misses(count_misses),
+    .open_windows(open_windows),
     .scoring(scoring),
+    .input_hold(input_hold),
     .cmd_clear_counters(cmd_clear_counters),
     .cmd_clear_status(cmd_clear_status)
   );
@@ -294,6 +298,11 @@ module brayer_poa
     .sr_tvalid(sr_tvalid),
     .sr_tlast(sr_tlast),
     .sr_tready(sr_tready),
+    .input_hold(input_hold),
+    .cn_tvalid(cn_tvalid),
+    .cn_tready(cn_tready),
+    .cn_tlast(cn_tlast),
+    .open_windows(open_windows),
     .scoring(scoring),
     .sub_valid(sub_valid),
     .sub_keep(sub_keep),
diff --git a/rtl/poa_csr.sv b/rtl/poa_csr.sv
index 83ec451..ab7c3c8 100644
--- a/rtl/poa_csr.sv
+++ b/rtl/poa_csr.sv
@@ -47,14 +47,16 @@ module poa_csr
   input  logic [31:0] count_dropped,
   input  logic [31:0] count_rows,
   input  logic [31:0] count_misses,
+  input  logic [1:0] open_windows,
 
-  // Scoring register and commands
+  // Scoring and input registers, commands
   output params_t scoring,
+  output logic input_hold,
   output logic cmd_clear_counters,
   output logic cmd_clear_status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504f4101;
+  localparam logic [31:0] ID_VALUE = 32'h504f4102;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
@@ -64,6 +66,7 @@ module poa_csr
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONTROL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_INPUT = 12'h00c;
   localparam logic [11:0] ADDR_SCORING = 12'h010;
   localparam logic [11:0] ADDR_WINDOWS = 12'h020;
   localparam logic [11:0] ADDR_SUBREADS = 12'h024;
@@ -89,6 +92,7 @@ module poa_csr
   logic write_fire;
   logic write_control;
   logic write_scoring;
+  logic write_input;
   logic [31:0] scoring_merged;
   params_t scoring_next;
   logic clear_counters_level;
@@ -97,6 +101,7 @@ module poa_csr
   logic clear_status_seen;
   logic [31:0] read_value;
   logic read_mapped;
+  logic held;
 
   // Port outputs
   // The readies also fall while the clk domain is in reset, since the logic
@@ -119,6 +124,7 @@ module poa_csr
   // Write decode
   assign write_control = write_address == ADDR_CONTROL;
   assign write_scoring = write_address == ADDR_SCORING;
+  assign write_input = write_address == ADDR_INPUT;
 
   // Scoring merge with byte strobes, then open raised to extend
   always_comb begin
@@ -167,7 +173,7 @@ module poa_csr
       b_resp_q <= RESP_OKAY;
     end else if (write_fire) begin
       b_valid_q <= 1'b1;
-      b_resp_q <= (write_control | write_scoring) ? RESP_OKAY : RESP_SLVERR;
+      b_resp_q <= (write_control | write_scoring | write_input) ? RESP_OKAY : RESP_SLVERR;
     end else if (csr_bready) begin
       b_valid_q <= 1'b0;
     end
@@ -182,6 +188,15 @@ module poa_csr
     end
   end
 
+  // Input hold register
+  always_ff @(posedge clk_csr) begin
+    if (!rst_csr_n) begin
+      input_hold <= 1'b0;
+    end else if (write_fire & write_input & write_strobe[0]) begin
+      input_hold <= write_data[0];
+    end
+  end
+
   // Command levels, one clk_csr cycle long
   always_ff @(posedge clk_csr) begin
     if (!rst_csr_n) begin
@@ -212,13 +227,16 @@ module poa_csr
   end
 
   // Read decode
+  assign held = input_hold & (open_windows == 2'd0);
+
   always_comb begin
     read_value = 32'd0;
     read_mapped = 1'b1;
     case (csr_araddr)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CONTROL: read_value = 32'd0;
-      ADDR_STATUS: read_value = {30'd0, busy, phase_fault};
+      ADDR_STATUS: read_value = {29'd0, held, busy, phase_fault};
+      ADDR_INPUT: read_value = {31'd0, input_hold};
       ADDR_SCORING: read_value = scoring;
       ADDR_WINDOWS: read_value = count_windows;
       ADDR_SUBREADS: read_value = count_subreads;
diff --git a/rtl/poa_subread_in.sv b/rtl/poa_subread_in.sv
index 7ce3301..0d782fc 100644
--- a/rtl/poa_subread_in.sv
+++ b/rtl/poa_subread_in.sv
@@ -16,6 +16,13 @@ module poa_subread_in
   input  logic sr_tlast,
   output logic sr_tready,
 
+  // Input hold and consensus handshake
+  input  logic input_hold,
+  input  logic cn_tvalid,
+  input  logic cn_tready,
+  input  logic cn_tlast,
+  output logic [1:0] open_windows,
+
   // Scoring register
   input  params_t scoring,
 
@@ -60,6 +67,11 @@ module poa_subread_in
   logic window_open;
   params_t window_params;
 
+  // Input hold
+  logic boundary;
+  logic window_begin;
+  logic window_sent;
+
   // Buffers
   logic [1:0] full;
   logic head_select;
@@ -90,7 +102,8 @@ module poa_subread_in
   logic [63:0] head_word_at_index;
 
   // Handshake
-  assign sr_tready = ready_q & rst_n;
+  assign boundary = !window_open & !in_packet;
+  assign sr_tready = ready_q & rst_n & !(input_hold & boundary);
   assign take = sr_tvalid & sr_tready;
   assign header_take = take & !in_packet;
   assign base_take = take & in_packet;
@@ -130,6 +143,23 @@ module poa_subread_in
     end
   end
 
+  // Windows begun and not yet sent
+  // At most three are open: the one in the engine and one in each read
+  // buffer, since a window's first subread holds its buffer until the engine
+  // has sent the previous window and starts this one.
+  assign window_begin = header_take & header_first;
+  assign window_sent = cn_tvalid & cn_tready & cn_tlast;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      open_windows <= 2'd0;
+    end else if (window_begin & !window_sent) begin
+      open_windows <= open_windows + 2'd1;
+    end else if (window_sent & !window_begin) begin
+      open_windows <= open_windows - 2'd1;
+    end
+  end
+
   // Window parameters
   always_ff @(posedge clk) begin
     if (header_take & header_first) begin
