Slot index restart at a frame boundary, the functional change of release 1.4 on release 1.3's RTL.

A commit that loads at a frame boundary while the core is locked may change SLOT_LENGTH. Release 1.3
wraps the index at the length in force, so the first symbol after the boundary ran on from the old
last index, the next frame's sync fields were missed and the lock was lost. The first result after
every frame boundary now takes index 0. Without a change of length that is the value the wrap gives
anyway, so only a locked commit that changes SLOT_LENGTH sees a difference.

The one new register is slot_restart, set by frame_boundary and cleared by the next correlator
result. It is built from one spare cluster in Metal1 to Metal5 (doc/specification.rst, Release 1.4
change), and make applies this patch to a copy of rtl/ in build/eco/rtl.

--- a/rtl/frame_sync.sv
+++ b/rtl/frame_sync.sv
@@ -96,6 +96,7 @@
   logic [1:0]  misses;
   logic [7:0]  slot;
   logic        frame_seen;
+  logic        slot_restart;
 
   logic        hit;
   logic        peak_rises;
@@ -111,7 +112,7 @@
   assign peak_rises = result_metric > peak_metric;
   assign age_next = peak_rises ? 3'd0 : peak_age + 3'd1;
   assign search_next = search_count[5] ? search_count : search_count + 6'd1;
-  assign index_next = (index == cfg_slot_length - 16'd1) ? 16'd0 : index + 16'd1;
+  assign index_next = (slot_restart || index == cfg_slot_length - 16'd1) ? 16'd0 : index + 16'd1;
   assign at_test = index_next == 16'd31;
 
   // a frame start names the slot that is running, before this symbol counts
@@ -216,6 +217,16 @@
     end
   end
 
+  // the result after a frame boundary is index 0 of the next frame, also when a commit loaded at the
+  // boundary changes the slot length
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_restart <= 1'b0;
+    end else begin
+      slot_restart <= frame_boundary || (slot_restart && !result_valid);
+    end
+  end
+
   assign locked = state == LOCKED;
 
   always_ff @(posedge clk) begin
