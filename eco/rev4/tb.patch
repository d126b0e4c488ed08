--- a/tb/brayer_poa_tb.sv
+++ b/tb/brayer_poa_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_DROPPED = 12'h028;
   localparam logic [11:0] ADDR_ROWS = 12'h02c;
   localparam logic [11:0] ADDR_MISSES = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h504f4103;
+  localparam logic [31:0] ID_VALUE = 32'h504f4104;
   localparam logic [31:0] SCORING_RESET = 32'h02040402;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -13,7 +13,7 @@
   localparam int REPORT_LIMIT = 4;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SCORING = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h504f4103;
+  localparam logic [31:0] ID_VALUE = 32'h504f4104;
   localparam logic [31:0] SCORING_VALUE = 32'h02040402;
 
   // Ports
