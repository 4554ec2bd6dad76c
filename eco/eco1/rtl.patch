diff -ru a/rtl/fgu.v b/rtl/fgu.v
--- a/rtl/fgu.v
+++ b/rtl/fgu.v
@@ -156,6 +156,8 @@
     wire        w1_unfinished;
     wire        w1_killed;
     wire        w1_compare;
+    wire        r_operand_pipe;
+    wire        r_operand_load;
 
     wire        load_accept;
     wire        lw1_valid;
@@ -215,7 +217,9 @@
         .w1_write      (w1_write),
         .w1_unfinished (w1_unfinished),
         .w1_killed     (w1_killed),
-        .w1_compare    (w1_compare)
+        .w1_compare    (w1_compare),
+        .r_operand_pipe (r_operand_pipe),
+        .r_operand_load (r_operand_load)
     );
 
     // ========================================================================
@@ -445,6 +449,8 @@
         .d_pipe          (d_pipe),
         .load_accept     (load_accept),
         .lsu_ld_valid    (lsu_ld_valid),
+        .r_operand_pipe  (r_operand_pipe),
+        .r_operand_load  (r_operand_load),
         .cmpl_valid      (cmpl_valid),
         .cmpl_tid        (cmpl_tid),
         .cmpl_flags      (cmpl_flags),
diff -ru a/rtl/fgu_complete.v b/rtl/fgu_complete.v
--- a/rtl/fgu_complete.v
+++ b/rtl/fgu_complete.v
@@ -27,6 +27,8 @@
     input      [4:0]  d_pipe,
     input             load_accept,
     input             lsu_ld_valid,
+    input             r_operand_pipe,
+    input             r_operand_load,
 
     output            cmpl_valid,
     output     [1:0]  cmpl_tid,
@@ -132,7 +134,9 @@
     // ========================================================================
 
     // Registered, so that the load-port paths end here and not in the
-    // counter adders. Completion events line up with cmpl_valid.
+    // counter adders. Completion events line up with cmpl_valid. The operand
+    // source events of release 1.1 come from the R stage, a cycle after the
+    // acceptance events of the same operation.
     always @(posedge clk) begin
         if (rst) begin
             events <= 16'd0;
@@ -150,7 +154,9 @@
             events[10] <= w1_valid & w1_unfinished & ~w1_killed;
             events[11] <= w1_valid & w1_killed;
             events[12] <= lsu_ld_valid & ~load_accept;
-            events[15:13] <= 3'd0;
+            events[13] <= r_operand_pipe;
+            events[14] <= r_operand_load;
+            events[15] <= 1'b0;
         end
     end
 
diff -ru a/rtl/fgu_issue.v b/rtl/fgu_issue.v
--- a/rtl/fgu_issue.v
+++ b/rtl/fgu_issue.v
@@ -53,7 +53,10 @@
     output reg        w1_write,
     output reg        w1_unfinished,
     output reg        w1_killed,
-    output reg        w1_compare
+    output reg        w1_compare,
+
+    output            r_operand_pipe,
+    output            r_operand_load
 );
 
     localparam PIPE_GA = 0;
@@ -355,6 +358,32 @@
         r_sel_c <= d_select[35:24];
     end
 
+    // ========================================================================
+    // R   operand sources for event codes 13 and 14 (release 1.1)
+    // ========================================================================
+
+    // The operands that the opcode reads: every operation that writes or
+    // compares reads rs2, all of those but the unary conversions read rs1,
+    // and STORE and PDIST read rd. Unknown opcodes read nothing. A disabled
+    // pipe, a trap or a kill does not change what is counted.
+    wire r_unary = r_opcode[5] & r_opcode[4] & (r_opcode[3] | (r_opcode[2] & r_opcode[1]));
+    wire r_store = (r_opcode == 6'h0F);
+    wire r_pdist = (r_opcode == 6'h21);
+
+    wire [2:0] r_reads;
+
+    assign r_reads[1] = r_op_writes | r_compare;
+    assign r_reads[0] = r_reads[1] & ~r_unary;
+    assign r_reads[2] = r_store | r_pdist;
+
+    // The registered one-hot selects tell where each operand comes from: a
+    // pipe's late result or a hold register (H4 to W2), or LW2.
+    wire [2:0] r_from_pipe = {|r_sel_c[SRC_FM:SRC_H4], |r_sel_b[SRC_FM:SRC_H4], |r_sel_a[SRC_FM:SRC_H4]};
+    wire [2:0] r_from_load = {r_sel_c[SRC_LW2], r_sel_b[SRC_LW2], r_sel_a[SRC_LW2]};
+
+    assign r_operand_pipe = r_valid & |(r_reads & r_from_pipe);
+    assign r_operand_load = r_valid & |(r_reads & r_from_load);
+
     // Read only the bank of the thread pair, and only when no producer is in flight
     assign read_enable_a = {d_from_file[0] & d_tid[1], d_from_file[0] & ~d_tid[1]};
     assign read_enable_b = {d_from_file[1] & d_tid[1], d_from_file[1] & ~d_tid[1]};
