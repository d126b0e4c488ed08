--- a/rtl/brayer_poa.sv
+++ b/rtl/brayer_poa.sv
@@ -52,6 +52,8 @@
   logic core_reset_n;
   logic csr_reset_n;
   logic core_reset_csr_n;
+  logic core_reset_timed_n;
+  logic csr_reset_timed_n;
   logic phase_fault;
 
   // Registers and commands
@@ -231,6 +233,8 @@
     .core_reset_n(core_reset_n),
     .csr_reset_n(csr_reset_n),
     .core_reset_csr_n(core_reset_csr_n),
+    .core_reset_timed_n(core_reset_timed_n),
+    .csr_reset_timed_n(csr_reset_timed_n),
     .phase_fault(phase_fault)
   );
 
@@ -241,6 +245,7 @@
     .rst_n(core_reset_n),
     .core_reset_csr_n(core_reset_csr_n),
     .rst_csr_n(csr_reset_n),
+    .csr_reset_timed_n(csr_reset_timed_n),
     .csr_awaddr(csr_awaddr),
     .csr_awvalid(csr_awvalid),
     .csr_awready(csr_awready),
@@ -277,7 +282,7 @@
   // Event counters
   poa_counters u_counters (
     .clk(clk),
-    .rst_n(core_reset_n),
+    .rst_n(core_reset_timed_n),
     .clear(cmd_clear_counters),
     .event_window(ev_window),
     .event_subread(ev_kept),
@@ -569,6 +574,12 @@
     end
   end
 
+  // The event counters leave reset two clk edges after the clk domain, and no
+  // event comes that soon after a release, so none is lost
+  assert property (@(posedge clk) disable iff (!core_reset_n)
+    core_reset_timed_n || !(ev_window || ev_kept || ev_dropped || ev_row || ev_miss))
+  else $error("counter release: an event came while the counters were still in reset");
+
   // The sequencer leaves each row write slot free, so a read never meets a write
   assert property (@(posedge clk) disable iff (!core_reset_n) !(phase_align && lanes_score_we && sequencer_score_req));
 
--- a/rtl/poa_clocking.sv
+++ b/rtl/poa_clocking.sv
@@ -10,6 +10,8 @@
   output logic core_reset_n,
   output logic csr_reset_n,
   output logic core_reset_csr_n,
+  output logic core_reset_timed_n,
+  output logic csr_reset_timed_n,
   output logic phase_fault
 );
 
@@ -46,16 +48,38 @@
     .reset_out_n(csr_reset_n)
   );
 
-  // The clk domain's reset state, released on clk_csr. It asserts with the clk
-  // domain's reset but releases on a clk_csr edge, so the csr readies that it
-  // gates leave from a clk_csr register and keep their full output budget.
-  poa_reset_sync u_core_reset_csr (
+  // Timed resets
+  // Each of these asserts and releases on a clock edge, two edges after the
+  // synchronizer output that it samples, for registers read by a partner
+  // outside their own reset: it changes only at its clock's edges, so no such
+  // register loads a mix of old and reset bits.
+  // The clk domain's reset state on clk_csr, which closes the csr readies: it
+  // asserts at the second clk_csr edge after rst_n falls and releases at the
+  // second clk_csr edge after the clk domain's release.
+  poa_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset_csr (
     .clk(clk_csr),
     .reset_in_n(core_reset_n),
     .test_mode(test_mode),
     .reset_out_n(core_reset_csr_n)
   );
 
+  // The clk domain's reset for the event counters, which the csr port reads
+  poa_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_timed_reset (
+    .clk(clk),
+    .reset_in_n(core_reset_n),
+    .test_mode(test_mode),
+    .reset_out_n(core_reset_timed_n)
+  );
+
+  // The clk_csr domain's reset for SCORING, INPUT.HOLD and the command
+  // levels, which the clk domain reads
+  poa_reset_sync #(.ASYNC_ASSERT(1'b0)) u_csr_timed_reset (
+    .clk(clk_csr),
+    .reset_in_n(csr_reset_n),
+    .test_mode(test_mode),
+    .reset_out_n(csr_reset_timed_n)
+  );
+
   // Phase check
   // A fault seen in the cycle of a clear command still sets the flag.
   always_ff @(posedge clk) begin
--- a/rtl/poa_csr.sv
+++ b/rtl/poa_csr.sv
@@ -11,6 +11,7 @@
   input  logic rst_n,
   input  logic core_reset_csr_n,
   input  logic rst_csr_n,
+  input  logic csr_reset_timed_n,
 
   // Write address
   input  logic [11:0] csr_awaddr,
@@ -114,7 +115,9 @@
 
   // Port outputs
   // The readies also fall while the clk domain is in reset, since the logic
-  // behind the port is in reset then.
+  // behind the port is in reset then. That term is a clk_csr register, so
+  // with rst_csr_n high the readies change only at clk_csr edges and the
+  // master and the port see each handshake alike.
   assign port_open = rst_csr_n & core_reset_csr_n;
   assign csr_awready = aw_ready_q & port_open;
   assign csr_wready = w_ready_q & port_open;
@@ -189,26 +192,32 @@
   end
 
   // Scoring register
+  // It and the registers below that the clk domain reads reset on the timed
+  // reset, which changes only at clk_csr edges. That reset releases two
+  // clk_csr edges after the port's, so a write that the port takes in
+  // between wins over it and is not lost.
   always_ff @(posedge clk_csr) begin
-    if (!rst_csr_n) begin
-      scoring <= PARAMS_RESET;
-    end else if (write_fire & write_scoring) begin
+    if (write_fire & write_scoring) begin
       scoring <= scoring_next;
+    end else if (!csr_reset_timed_n) begin
+      scoring <= PARAMS_RESET;
     end
   end
 
   // Input hold register
   always_ff @(posedge clk_csr) begin
-    if (!rst_csr_n) begin
-      input_hold <= 1'b0;
-    end else if (write_fire & write_input & write_strobe[0]) begin
+    if (write_fire & write_input & write_strobe[0]) begin
       input_hold <= write_data[0];
+    end else if (!csr_reset_timed_n) begin
+      input_hold <= 1'b0;
     end
   end
 
   // Command levels, one clk_csr cycle long
+  // As for SCORING, a write that the port takes before the timed reset
+  // releases still gives its command.
   always_ff @(posedge clk_csr) begin
-    if (!rst_csr_n) begin
+    if (!csr_reset_timed_n & !write_fire) begin
       clear_counters_level <= 1'b0;
       clear_status_level <= 1'b0;
       clear_stalled_level <= 1'b0;
--- a/rtl/poa_reset_sync.sv
+++ b/rtl/poa_reset_sync.sv
@@ -1,5 +1,10 @@
-// Reset synchronizer, asserted asynchronously and released on clk
-module poa_reset_sync (
+// Reset synchronizer. By default the reset is asserted asynchronously and
+// released on clk. With ASYNC_ASSERT 0 both stages are plain registers, so the
+// output also asserts on a clk edge (the second after the input falls): the
+// reset of registers that a partner outside this reset reads.
+module poa_reset_sync #(
+  parameter bit ASYNC_ASSERT = 1'b1
+) (
   input  logic clk,
   input  logic reset_in_n,
   input  logic test_mode,
@@ -9,12 +14,19 @@
   logic stage_1;
   logic stage_2;
 
-  always_ff @(posedge clk or negedge reset_in_n) begin
-    if (!reset_in_n) begin
-      stage_1 <= 1'b0;
-      stage_2 <= 1'b0;
-    end else begin
-      stage_1 <= 1'b1;
+  if (ASYNC_ASSERT) begin : g_async
+    always_ff @(posedge clk or negedge reset_in_n) begin
+      if (!reset_in_n) begin
+        stage_1 <= 1'b0;
+        stage_2 <= 1'b0;
+      end else begin
+        stage_1 <= 1'b1;
+        stage_2 <= stage_1;
+      end
+    end
+  end else begin : g_timed
+    always_ff @(posedge clk) begin
+      stage_1 <= reset_in_n;
       stage_2 <= stage_1;
     end
   end
