# =============================================================================
# b1_tb.patch  Testbench of release B1
# =============================================================================

--- a/tb/kmb_tb.sv
+++ b/tb/kmb_tb.sv
@@ -10,7 +10,7 @@
   import kmb_model::*;
 
   // release under test
-  localparam revision_t REVISION = REV_A0;
+  localparam revision_t REVISION = REV_B1;
 
   // ===========================================================================
   // Ports
