diff --git a/rtl/brayer_poa.sv b/rtl/brayer_poa.sv
index 7e1e255..be5b370 100644
--- a/rtl/brayer_poa.sv
+++ b/rtl/brayer_poa.sv
@@ -266,6 +266,8 @@ module brayer_poa
     .count_rows(count_rows),
     .count_misses(count_misses),
     .open_windows(open_windows),
+    .cn_tvalid(cn_tvalid),
+    .cn_tready(cn_tready),
     .scoring(scoring),
     .input_hold(input_hold),
     .cmd_clear_counters(cmd_clear_counters),
diff --git a/rtl/poa_csr.sv b/rtl/poa_csr.sv
index ab7c3c8..c27c809 100644
--- a/rtl/poa_csr.sv
+++ b/rtl/poa_csr.sv
@@ -49,6 +49,10 @@ module poa_csr
   input  logic [31:0] count_misses,
   input  logic [1:0] open_windows,
 
+  // Consensus stream handshake at the ports
+  input  logic cn_tvalid,
+  input  logic cn_tready,
+
   // Scoring and input registers, commands
   output params_t scoring,
   output logic input_hold,
@@ -56,7 +60,7 @@ module poa_csr
   output logic cmd_clear_status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504f4102;
+  localparam logic [31:0] ID_VALUE = 32'h504f4103;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
@@ -97,8 +101,12 @@ module poa_csr
   params_t scoring_next;
   logic clear_counters_level;
   logic clear_status_level;
+  logic clear_stalled_level;
   logic clear_counters_seen;
   logic clear_status_seen;
+  logic clear_stalled_seen;
+  logic cmd_clear_stalled;
+  logic stalled;
   logic [31:0] read_value;
   logic read_mapped;
   logic held;
@@ -202,9 +210,11 @@ module poa_csr
     if (!rst_csr_n) begin
       clear_counters_level <= 1'b0;
       clear_status_level <= 1'b0;
+      clear_stalled_level <= 1'b0;
     end else begin
       clear_counters_level <= write_fire & write_control & write_strobe[0] & write_data[0];
       clear_status_level <= write_fire & write_control & write_strobe[0] & write_data[1];
+      clear_stalled_level <= write_fire & write_control & write_strobe[0] & write_data[2];
     end
   end
 
@@ -214,15 +224,31 @@ module poa_csr
   always_ff @(posedge clk) begin
     clear_counters_seen <= clear_counters_level;
     clear_status_seen <= clear_status_level;
+    clear_stalled_seen <= clear_stalled_level;
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cmd_clear_counters <= 1'b0;
       cmd_clear_status <= 1'b0;
+      cmd_clear_stalled <= 1'b0;
     end else begin
       cmd_clear_counters <= clear_counters_level & !clear_counters_seen;
       cmd_clear_status <= clear_status_level & !clear_status_seen;
+      cmd_clear_stalled <= clear_stalled_level & !clear_stalled_seen;
+    end
+  end
+
+  // Output stall flag
+  // A stalled beat in the same cycle as the clear pulse wins, so a stall is
+  // never lost to a clear written while it happens.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stalled <= 1'b0;
+    end else if (cn_tvalid & !cn_tready) begin
+      stalled <= 1'b1;
+    end else if (cmd_clear_stalled) begin
+      stalled <= 1'b0;
     end
   end
 
@@ -235,7 +261,7 @@ module poa_csr
     case (csr_araddr)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CONTROL: read_value = 32'd0;
-      ADDR_STATUS: read_value = {29'd0, held, busy, phase_fault};
+      ADDR_STATUS: read_value = {28'd0, stalled, held, busy, phase_fault};
       ADDR_INPUT: read_value = {31'd0, input_hold};
       ADDR_SCORING: read_value = scoring;
       ADDR_WINDOWS: read_value = count_windows;
