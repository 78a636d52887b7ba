diff --git a/tb/pershore_fpc_tb.sv b/tb/pershore_fpc_tb.sv
index 3e5a40b..0b3f9c4 100644
--- a/tb/pershore_fpc_tb.sv
+++ b/tb/pershore_fpc_tb.sv
@@ -11,7 +11,7 @@ module pershore_fpc_tb;
   localparam int MAX_SEGMENTS = 8;
   localparam int MAX_ERRORS = 20;
   localparam int STALL_LIMIT = 47;
-  localparam logic [31:0] ID_VALUE = 32'h5046_0112;
+  localparam logic [31:0] ID_VALUE = 32'h5046_0122;
 
   // REGISTER MAP
   localparam logic [15:0] ADDR_ID = 16'h0000;
