diff -ru a/model/fgu_gen.c b/model/fgu_gen.c
--- a/model/fgu_gen.c
+++ b/model/fgu_gen.c
@@ -619,6 +619,23 @@
     g->delayed[row % DELAY_SLOTS][code] = value;
 }
 
+// Register writes at the end of the row, of the age-7 operation and LW1
+static void bank_writes(gen *g)
+{
+    inflight *seven = &g->age[7];
+
+    if (seven->valid && seven->writes) {
+        if (g->lw1_valid && pair_of(g->lw1_tid) == pair_of(seven->tid))
+            fail(g, "bank %d written twice", pair_of(seven->tid));
+        g->sram[seven->tid][seven->rd] = seven->result;
+        g->sram_known[seven->tid][seven->rd] = 1;
+    }
+    if (g->lw1_valid) {
+        g->sram[g->lw1_tid][g->lw1_rd] = g->lw1_data;
+        g->sram_known[g->lw1_tid][g->lw1_rd] = 1;
+    }
+}
+
 static void step(gen *g)
 {
     int n = g->row;
@@ -663,6 +680,9 @@
     memset(&g->age[0], 0, sizeof g->age[0]);
 
     if (reset) {
+        // The write valids clear at the first edge in reset, so the writes
+        // due at that edge still land. Later rows of reset have none.
+        bank_writes(g);
         flush_pipeline(g);
         memset(g->delayed, 0, sizeof g->delayed);
         counters_step(g, n, event, 1);
@@ -670,7 +690,6 @@
     } else {
         inflight *done = &g->age[DEPTH - 1];
         inflight *six = &g->age[6];
-        inflight *seven = &g->age[7];
 
         // Completion and store data of the age-8 operation
         if (done->valid) {
@@ -737,17 +756,7 @@
                 fail(g, "bank %d has no free write cycle in 16", p);
         }
 
-        // Register writes at the end of the row
-        if (seven->valid && seven->writes) {
-            if (g->lw1_valid && pair_of(g->lw1_tid) == pair_of(seven->tid))
-                fail(g, "bank %d written twice", pair_of(seven->tid));
-            g->sram[seven->tid][seven->rd] = seven->result;
-            g->sram_known[seven->tid][seven->rd] = 1;
-        }
-        if (g->lw1_valid) {
-            g->sram[g->lw1_tid][g->lw1_rd] = g->lw1_data;
-            g->sram_known[g->lw1_tid][g->lw1_rd] = 1;
-        }
+        bank_writes(g);
 
         // Events whose counting edge ends this row
         for (int code = 0; code < 16; code++) {
