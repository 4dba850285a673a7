# =============================================================================
# b1_port_rtl.patch  Input rate past 2,048 voxels and busy at a rotation
# =============================================================================

--- a/rtl/vox_in.sv
+++ b/rtl/vox_in.sv
@@ -145,7 +145,6 @@
   logic                  pending_valid_q;
   logic [30:0]           pending_voxel_q;
   logic                  flush_q;
-  logic                  second_drop_q;
   logic                  tile_open_q;
   logic [COUNT_BITS-1:0] voxel_count_q;
   (* keep *) logic       overflow_q;
@@ -161,7 +160,6 @@
   logic                  take_high;
   logic                  drop_low;
   logic                  drop_high;
-  logic                  dual_drop;
   logic                  low_room;
   logic                  high_room;
   logic [1:0]            total;
@@ -184,9 +182,10 @@
   assign take_high = head_high_present & high_room;
   assign drop_low  = head_low_present & ~low_room;
   assign drop_high = head_high_present & ~high_room;
-  assign dual_drop = drop_low & drop_high;
 
-  assign pop = step & ~flush_q & ~(dual_drop & ~second_drop_q);
+  // The overflow event pulses once for each beat with a dropped voxel, which
+  // the sticky flag allows, so every beat leaves in one cycle.
+  assign pop = step & ~flush_q;
 
   // pending voxel first, then the beat's voxels in slot order
   assign total     = {1'b0, pending_valid_q} + {1'b0, take_low} + {1'b0, take_high};
@@ -203,7 +202,6 @@
       pending_valid_q <= 1'b0;
       pending_voxel_q <= '0;
       flush_q         <= 1'b0;
-      second_drop_q   <= 1'b0;
       tile_open_q     <= 1'b0;
       voxel_count_q   <= '0;
       overflow_q      <= 1'b0;
@@ -221,10 +219,7 @@
         out_last_q      <= 1'b1;
         pending_valid_q <= 1'b0;
         flush_q         <= 1'b0;
-      end else if (step && !pop) begin
-        second_drop_q <= 1'b1;
       end else if (pop) begin
-        second_drop_q <= 1'b0;
         voxel_count_q <= voxel_count_q + COUNT_BITS'(take_low) + COUNT_BITS'(take_high);
         tile_open_q   <= ~head_last;
 
--- a/rtl/kmb.sv
+++ b/rtl/kmb.sv
@@ -394,7 +394,9 @@
 
   logic status_busy;
 
-  assign status_busy = vox_busy || sort_busy || !search_idle;
+  // At a rotation the sort has returned to its load state and the search has
+  // not yet left idle, so rotate holds busy for that one cycle.
+  assign status_busy = vox_busy || sort_busy || !search_idle || rotate;
 
   ring_node u_ring_node (
     .clk            (clk),
