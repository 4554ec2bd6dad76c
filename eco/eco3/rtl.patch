diff -ru a/rtl/fgu_counters.v b/rtl/fgu_counters.v
--- a/rtl/fgu_counters.v
+++ b/rtl/fgu_counters.v
@@ -49,6 +49,19 @@
     // Event counters
     // ========================================================================
 
+    // The counters and the snapshot timer clear from a flop copy of the core
+    // reset. rst rises asynchronously when rst_n falls, so at the first edge
+    // after the fall each flop that rst clears may take the clear or miss
+    // it. rst_q reaches every counter and timer flop through timed paths, so
+    // all of them clear at one edge: the second after the fall, or the third
+    // for a fall within the setup time of rst_q. A snapshot loaded before
+    // that edge holds whole counts.
+    reg rst_q;
+
+    always @(posedge clk) begin
+        rst_q <= rst;
+    end
+
     // Events are registered first, because some come from port inputs late in
     // the cycle. Every count lags its event by one cycle. The register clears
     // in core reset, so no event from a reset cycle is counted.
@@ -79,7 +92,7 @@
             );
 
             always @(posedge clk) begin
-                if (rst || counter_clear)
+                if (rst_q || counter_clear)
                     counter_value <= 48'd0;
                 else if (count_event)
                     counter_value <= counter_next;
@@ -96,16 +109,17 @@
     reg [6:0] snapshot_timer;
 
     always @(posedge clk) begin
-        if (rst)
+        if (rst_q)
             snapshot_timer <= 7'd0;
         else
             snapshot_timer <= snapshot_timer + 7'd1;
     end
 
     // The load enable comes from the timer alone, so all 192 bits load at one
-    // edge or none do. The timer holds at 0 in core reset, so a load in reset
-    // can come only at its first edge. A timer restart can flip bit 6, and
-    // the ring then copies the snapshot once more.
+    // edge or none do. The timer holds at 0 once rst_q is high, so a load in
+    // reset comes only before the counters clear, and holds whole counts. A
+    // timer restart can flip bit 6, and the ring then copies the snapshot
+    // once more.
     wire snapshot_load = (snapshot_timer[5:0] == 6'h3f);
 
     reg [191:0] snapshot_count;
diff -ru a/rtl/fgu_regfile.v b/rtl/fgu_regfile.v
--- a/rtl/fgu_regfile.v
+++ b/rtl/fgu_regfile.v
@@ -87,9 +87,12 @@
     wire lw1_gated_clk;
     wire lw2_gated_clk;
 
+    // The load data register takes every presented load, accepted or not.
+    // Its enable then holds no reset, so whenever lw1_valid is set at an
+    // edge, the data of the same load is taken at that edge.
     fgu_clock_gate u_gate_lw1 (
         .clk         (clk),
-        .enable      (load_accept | gate_override),
+        .enable      (lsu_ld_valid | gate_override),
         .test_enable (test_enable),
         .gated_clk   (lw1_gated_clk)
     );
