--- a/rtl/poa_csr.sv
+++ b/rtl/poa_csr.sv
@@ -61,7 +61,7 @@
   output logic cmd_clear_status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504f4103;
+  localparam logic [31:0] ID_VALUE = 32'h504f4104;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
