# =============================================================================
# f1_rtl.patch  Tile error mark of release F1
# =============================================================================
#
# Applied over revision F0, as specified in the specification's section 18
# (Release F1). The end token of each tile carries the tile's parity error
# mark through the record buffer, and the tlast beat shows it in bit 31 of
# its low slot. Revision 8'hF1.

--- a/rtl/kmb.sv
+++ b/rtl/kmb.sv
@@ -381,6 +381,7 @@
     .clk            (clk),
     .rst            (rst),
     .rotate         (rotate),
+    .parity_event   (parity_event),
     .ctx_done       (ctx_done),
     .ctx_taken      (ctx_taken),
     .ctx_offset     (ctx_offset),
--- a/rtl/map_writer.sv
+++ b/rtl/map_writer.sv
@@ -99,6 +99,7 @@
   logic [RECORD_BITS-1:0] out_record_q;
   logic                   out_keep_q;
   logic                   out_last_q;
+  logic                   out_mark_q;
   logic                   out_free;
   logic                   transfer;
 
@@ -114,6 +115,7 @@
       out_record_q  <= '0;
       out_keep_q    <= 1'b0;
       out_last_q    <= 1'b0;
+      out_mark_q    <= 1'b0;
     end else begin
       if (transfer) begin
         out_valid_q <= 1'b0;
@@ -125,6 +127,7 @@
           out_record_q <= held_valid_q ? held_record_q : '0;
           out_keep_q   <= held_valid_q;
           out_last_q   <= head_end;
+          out_mark_q   <= head_end && head_record[0];
         end
         held_valid_q  <= ~head_end;
         held_record_q <= head_record;
@@ -133,7 +136,9 @@
   end
 
   assign m_map_tvalid = out_valid_q;
-  assign m_map_tdata  = {37'd0, out_record_q};
+  // Bit 31 marks a packet whose tile had a parity error, on its tlast beat
+  // only. A null beat stays zero.
+  assign m_map_tdata  = {32'd0, out_mark_q && out_keep_q, 4'd0, out_record_q};
   assign m_map_tkeep  = {4'd0, {4{out_keep_q}}};
   assign m_map_tlast  = out_last_q;
 
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -146,7 +146,7 @@
   (* dont_touch *)
   logic [7:0] revision;
 
-  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_0 (.L (revision[0]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_tie_0 (.H (revision[0]));
   (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_1 (.L (revision[1]));
   (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_2 (.L (revision[2]));
   (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_3 (.L (revision[3]));
--- a/rtl/search_retire.sv
+++ b/rtl/search_retire.sv
@@ -10,6 +10,7 @@
   input  logic                                  clk,
   input  logic                                  rst,
   input  logic                                  rotate,
+  input  logic                                  parity_event,
 
   input  logic [NUM_CONTEXTS-1:0]               ctx_done,
   output logic [NUM_CONTEXTS-1:0]               ctx_taken,
@@ -152,9 +153,31 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Tile error mark
+  // ---------------------------------------------------------------------------
+
+  // The parity event does not say which set was read, so the sort window's
+  // errors pass to the searched tile at the rotation and also count for the
+  // next window.
+  logic sort_error_q;
+  logic tile_error_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sort_error_q <= 1'b0;
+      tile_error_q <= 1'b0;
+    end else begin
+      sort_error_q <= parity_event || (sort_error_q && !rotate);
+      tile_error_q <= parity_event || (rotate ? sort_error_q : tile_error_q);
+    end
+  end
+
+  // The end token carries the mark in the offset's bit 0, which no record
+  // field of the token uses.
   assign rec_valid   = (stage_valid_q && lb_equal_q && lb_valid_q) || end_q;
   assign rec_end     = end_q;
-  assign rec_offset  = offset_q;
+  assign rec_offset  = {offset_q[4:1], end_q ? tile_error_q : offset_q[0]};
   assign rec_in_row  = in_row_q;
   assign rec_out_row = out_row_q;
   assign search_idle = idle_q;
