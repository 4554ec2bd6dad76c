diff -ruN a/model/fgu_gen.c b/model/fgu_gen.c
--- a/model/fgu_gen.c
+++ b/model/fgu_gen.c
@@ -42,8 +42,9 @@
 #define SNAPSHOT_ROWS   130
 #define COUNTER_SETTLE  (SNAPSHOT_ROWS + 30)
 
-// The 7-bit snapshot count is 0 in the first row out of core reset, so a
-// snapshot is loaded at the end of every row where it reads 63. It holds
+// The 7-bit snapshot count is 0 in the second row out of core reset, the
+// row after the one that ends at E2, so a snapshot is loaded at the end of
+// every row where it reads 63. It holds
 // the events of the rows up to two before. Exact reads keep events this
 // many rows clear of the load on both sides, to allow for that lag.
 #define SNAPSHOT_PERIOD 64
@@ -684,8 +685,19 @@
         // due at that edge still land. Later rows of reset have none.
         bank_writes(g);
         flush_pipeline(g);
+
+        // The counters clear from a flop copy of the reset, one edge after
+        // the events, so the events whose counting edge ends the first row
+        // of a reset are still counted. They are cleared at the next edge.
+        if (n > 0 && !core_in_reset(g, n - 1)) {
+            for (int code = 0; code < 16; code++)
+                event[code] = g->delayed[n % DELAY_SLOTS][code];
+            event[1] = 1;
+            counters_step(g, n, event, 0);
+        } else {
+            counters_step(g, n, event, 1);
+        }
         memset(g->delayed, 0, sizeof g->delayed);
-        counters_step(g, n, event, 1);
         g->core_release_row = n + 1;
     } else {
         inflight *done = &g->age[DEPTH - 1];
@@ -2914,7 +2926,7 @@
 // First snapshot load row at or after the given row
 static int snapshot_row_from(gen *g, int row)
 {
-    int first = g->core_release_row + SNAPSHOT_PERIOD - 1;
+    int first = g->core_release_row + SNAPSHOT_PERIOD;
 
     if (row <= first)
         return first;
