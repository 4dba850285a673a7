# =============================================================================
# b1_rtl.patch  RTL changes of release B1
# =============================================================================

--- a/rtl/kmb.sv
+++ b/rtl/kmb.sv
@@ -412,6 +412,7 @@
     .status_busy    (status_busy),
     .tiles_count    (tiles_count),
     .records_count  (records_count),
+    .overflow_event (overflow_event),
     .status_clear   (status_clear)
   );
 
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -20,6 +20,7 @@
   input  logic        status_busy,
   input  logic [31:0] tiles_count,
   input  logic [31:0] records_count,
+  input  logic        overflow_event,
   output logic        status_clear
 );
 
@@ -144,11 +145,11 @@
   (* dont_touch *)
   logic [7:0] revision;
 
-  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_0 (.L (revision[0]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_tie_0 (.H (revision[0]));
   (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_1 (.L (revision[1]));
   (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_2 (.L (revision[2]));
   (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_3 (.L (revision[3]));
-  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_4 (.L (revision[4]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_tie_4 (.H (revision[4]));
   (* keep *) TIEHIx1_ASAP7_75t_R u_revision_tie_5 (.H (revision[5]));
   (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_6 (.L (revision[6]));
   (* keep *) TIEHIx1_ASAP7_75t_R u_revision_tie_7 (.H (revision[7]));
@@ -432,16 +433,29 @@
     end
   end
 
-  // The overflow bit reads a kept tie cell in this release, so that the next
-  // one only moves this input to its flag register.
+  // The tie stays, unloaded, because this release changes metal only.
   (* dont_touch *)
   logic overflow_flag;
 
   (* keep *) TIELOx1_ASAP7_75t_R u_overflow_flag_tie (.L (overflow_flag));
 
+  // Sticky overflow flag. A new overflow wins over a clear in the same cycle,
+  // because the clear acts on the state before it.
+  logic overflow_flag_q;
+
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      overflow_flag_q <= 1'b0;
+    end else if (overflow_event) begin
+      overflow_flag_q <= 1'b1;
+    end else if (status_clear_q) begin
+      overflow_flag_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (snapshot_capture) begin
-      snapshot_overflow_q <= overflow_flag;
+      snapshot_overflow_q <= overflow_flag_q;
     end
   end
 
--- a/rtl/search_retire.sv
+++ b/rtl/search_retire.sv
@@ -107,8 +107,7 @@
     end
   end
 
-  // The valid flag is registered beside the equal flag but the hit test reads
-  // only the equal flag, so padding can hit a probe of the far corner.
+  // A hit needs the valid flag too, so padding never hits the far corner.
   always_ff @(posedge clk) begin
     if (advance && any_done) begin
       lb_equal_q <= pick_equal;
@@ -153,7 +152,7 @@
     end
   end
 
-  assign rec_valid   = (stage_valid_q && lb_equal_q) || end_q;
+  assign rec_valid   = (stage_valid_q && lb_equal_q && lb_valid_q) || end_q;
   assign rec_end     = end_q;
   assign rec_offset  = offset_q;
   assign rec_in_row  = in_row_q;
