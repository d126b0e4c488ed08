--- a/rtl/poa_csr.sv
+++ b/rtl/poa_csr.sv
@@ -112,6 +112,7 @@
   logic [31:0] read_value;
   logic read_mapped;
   logic held;
+  logic window_busy;
 
   // Port outputs
   // The readies also fall while the clk domain is in reset, since the logic
@@ -263,7 +264,11 @@
   end
 
   // Read decode
+  // A window is in progress from the header that begins it, counted by the
+  // subread input until its consensus packet is sent, and while the engine
+  // works on it.
   assign held = input_hold & (open_windows == 2'd0);
+  assign window_busy = busy | (open_windows != 2'd0);
 
   always_comb begin
     read_value = 32'd0;
@@ -271,7 +276,7 @@
     case (csr_araddr)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CONTROL: read_value = 32'd0;
-      ADDR_STATUS: read_value = {28'd0, stalled, held, busy, phase_fault};
+      ADDR_STATUS: read_value = {28'd0, stalled, held, window_busy, phase_fault};
       ADDR_INPUT: read_value = {31'd0, input_hold};
       ADDR_SCORING: read_value = scoring;
       ADDR_WINDOWS: read_value = count_windows;
