# =============================================================================
# f1_tb.patch  Testbench of release F1, which reads revision 8'hF1
# =============================================================================

--- a/tb/kmb_tb.sv
+++ b/tb/kmb_tb.sv
@@ -889,7 +889,7 @@
   localparam bit [7:0] ADDR_TILES   = 8'h04;
   localparam bit [7:0] ADDR_RECORDS = 8'h05;
 
-  localparam bit [31:0] ID_VALUE = {16'h4B4D, 8'h00, 8'hF0};
+  localparam bit [31:0] ID_VALUE = {16'h4B4D, 8'h00, 8'hF1};
 
   typedef struct {
     bit        valid;
