diff -ru a/rtl/fgu_counters.v b/rtl/fgu_counters.v
--- a/rtl/fgu_counters.v
+++ b/rtl/fgu_counters.v
@@ -102,10 +102,11 @@
             snapshot_timer <= snapshot_timer + 7'd1;
     end
 
-    // No load in core reset. A timer restart can still flip bit 6, and the
-    // ring then copies the unchanged snapshot once more. A load here could
-    // change snap_count while the ring copies it after the previous edge.
-    wire snapshot_load = ~rst & (snapshot_timer[5:0] == 6'h3f);
+    // The load enable comes from the timer alone, so all 192 bits load at one
+    // edge or none do. The timer holds at 0 in core reset, so a load in reset
+    // can come only at its first edge. A timer restart can flip bit 6, and
+    // the ring then copies the snapshot once more.
+    wire snapshot_load = (snapshot_timer[5:0] == 6'h3f);
 
     reg [191:0] snapshot_count;
 
diff -ru a/rtl/fgu_regfile.v b/rtl/fgu_regfile.v
--- a/rtl/fgu_regfile.v
+++ b/rtl/fgu_regfile.v
@@ -215,8 +215,11 @@
     wire bank0_from_load = lw1_valid & ~lw1_tid[1];
     wire bank1_from_load = lw1_valid & lw1_tid[1];
 
-    wire bank0_write = (bank0_from_w1 | bank0_from_load) & rst_sync_n;
-    wire bank1_write = (bank1_from_w1 | bank1_from_load) & rst_sync_n;
+    // The enables come from flops alone, so the write gates and macros of
+    // the three copies capture the same value. The core reset stops writes
+    // through the synchronous clears of w1_write and lw1_valid, never mid-cycle.
+    wire bank0_write = bank0_from_w1 | bank0_from_load;
+    wire bank1_write = bank1_from_w1 | bank1_from_load;
 
     wire [5:0]  w1_address   = {w1_tid[0], w1_rd};
     wire [5:0]  load_address = {lw1_tid[0], lw1_rd};
