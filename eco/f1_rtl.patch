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
@@ -99,6 +99,9 @@
   logic [RECORD_BITS-1:0] out_record_q;
   logic                   out_keep_q;
   logic                   out_last_q;
+  logic                   out_loaded_q;
+  logic                   out_mark_q;
+  logic                   beat_mark;
   logic                   out_free;
   logic                   transfer;
 
@@ -133,7 +136,25 @@
   end
 
   assign m_map_tvalid = out_valid_q;
-  assign m_map_tdata  = {37'd0, out_record_q};
+  // ---------------------------------------------------------------------------
+  // Tile error mark
+  // ---------------------------------------------------------------------------
+
+  // A tlast beat's load pops its end token into the held record, so in the
+  // cycle after the load the held bit 0 is the tile's mark, which is then
+  // kept until the next load. Bit 31 shows it on the tlast beat of a packet
+  // with a record only, so a null beat stays zero. The kept mark needs no
+  // such test, because it was taken with the same beat in the output
+  // register. The load flag is set in reset as well, which clears the mark
+  // by the second reset edge.
+  assign beat_mark = out_loaded_q ? held_record_q[0] && out_keep_q && out_last_q : out_mark_q;
+
+  always_ff @(posedge clk) begin
+    out_loaded_q <= rst || (pop && (held_valid_q || head_end));
+    out_mark_q   <= beat_mark;
+  end
+
+  assign m_map_tdata  = {32'd0, beat_mark, 4'd0, out_record_q};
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
