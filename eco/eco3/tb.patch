diff -ruN a/tb/fgu_tb.sv b/tb/fgu_tb.sv
--- a/tb/fgu_tb.sv
+++ b/tb/fgu_tb.sv
@@ -251,7 +251,7 @@
     initial begin
         if (!$value$plusargs("test=%s", test_name))
             fail("no +test=NAME given");
-        $readmemh({"build/fgu_eco2/tests/cases/", test_name, ".hex"}, image);
+        $readmemh({"build/fgu_eco3/tests/cases/", test_name, ".hex"}, image);
         row_count = 0;
         image_ended = 1'b0;
         for (int i = 0; i < IMAGE_WORDS; i++) begin
diff -ruN a/tb/fgu_whitebox_tb.sv b/tb/fgu_whitebox_tb.sv
--- a/tb/fgu_whitebox_tb.sv
+++ b/tb/fgu_whitebox_tb.sv
@@ -160,6 +160,7 @@
     logic [5:0] op_at    [0:8];
     logic       load_at  [0:1];
     logic [1:0] load_tid [0:1];
+    logic       load_presented;
 
     logic [3:0] pipe_disable_set = 4'd0;
     logic       override_set     = 1'b0;
@@ -199,6 +200,7 @@
         load_tid[1] = load_tid[0];
         load_at[0]  = lsu_ld_valid && lsu_ld_ready[lsu_ld_tid[1]];
         load_tid[0] = lsu_ld_tid;
+        load_presented = lsu_ld_valid;
     endtask
 
     task automatic clear_history();
@@ -212,6 +214,7 @@
         load_at[1]  = 1'b0;
         load_tid[0] = 2'd0;
         load_tid[1] = 2'd0;
+        load_presented = 1'b0;
     endtask
 
     // ========================================================================
@@ -219,7 +222,8 @@
     // ========================================================================
 
     // A pipe gate must be open exactly when a valid operation of its pipe
-    // enters the stage that it clocks, or when the override is set. The
+    // enters the stage that it clocks, or when the override is set. The LW1
+    // gate opens for every presented load, accepted or not. The
     // macro gates follow the read and write enables alone, so they may only
     // open for an operation or a load that uses that copy or bank.
     string gate_name   [0:31];
@@ -266,7 +270,7 @@
         pipe_gate("u_fmul.u_x4_gate",      dut.u_fmul.u_x4_gate.u_icg.ENA,      runs_at(5, FM));
 
         // Load path and hold registers
-        pipe_gate("u_regfile.u_gate_lw1",  dut.u_regfile.u_gate_lw1.u_icg.ENA,  load_at[0]);
+        pipe_gate("u_regfile.u_gate_lw1",  dut.u_regfile.u_gate_lw1.u_icg.ENA,  load_presented);
         pipe_gate("u_regfile.u_gate_lw2",  dut.u_regfile.u_gate_lw2.u_icg.ENA,  load_at[1]);
         pipe_gate("u_regfile.u_gate_h4",   dut.u_regfile.u_gate_h4.u_icg.ENA,   runs_at(3, GA | ST));
         pipe_gate("u_regfile.u_gate_h5",   dut.u_regfile.u_gate_h5.u_icg.ENA,   runs_at(4, GA | ST));
@@ -753,8 +757,8 @@
     endtask
 
     // The fall comes inside the cycle that ends with snapshot_timer[5:0] at
-    // 63. The counters clear at that edge and the snapshot must load the
-    // counts from before it.
+    // 63. The snapshot must load the counts from before that edge, and the
+    // counters clear at the edge after it.
     task automatic snapshot_race();
         logic [191:0] counts_before;
 
@@ -778,14 +782,151 @@
 
         fall_time();
         rst_n = 1'b0;
+        #0.001;
+        if (dut.rst !== 1'b1)
+            fail("rst did not rise at the fall, before the snapshot edge");
         @(posedge clk);
         #(0.3 * CLK_PERIOD_NS);
-        if (dut.u_counters.count_all !== 192'd0)
-            fail("the counters did not clear at the edge after the fall, so the reset missed the snapshot edge");
         for (int counter = 0; counter < 4; counter++)
             race_expect($sformatf("snapshot of counter %0d after a reset in its load cycle", counter),
                         64'(dut.u_counters.snapshot_count[48*counter +: 48]), 64'(counts_before[48*counter +: 48]));
+        @(posedge clk);
+        #(0.3 * CLK_PERIOD_NS);
+        if (dut.u_counters.count_all !== 192'd0)
+            fail("the counters did not clear at the second edge after the fall");
+
+        release_reset();
+        idle(4);
+    endtask
+
+
+    // ========================================================================
+    // Late reset arrival
+    // ========================================================================
+
+    // rst rises asynchronously, and its paths to the synchronous clears are
+    // not timed, so at the first edge after the fall some flops can capture
+    // before the reset reaches them. A zero-delay simulation delivers it to
+    // all at once. late_reset() stands for a late arrival: just after the
+    // edge it gives the named flops the values they would have taken with
+    // rst low, which the caller reads before the edge.
+    task automatic late_reset_edge();
+        @(posedge clk);
+        #0.001;
+    endtask
+
+    // A ring read whose value is returned rather than checked
+    task automatic ring_read_value(logic [3:0] addr, output logic [31:0] value);
+        @(negedge ring_clk);
+        ring_in_valid = 1'b1;
+        ring_in_data  = request(0, addr, 32'd0);
+        @(negedge ring_clk);
+        ring_in_valid = 1'b0;
+        ring_in_data  = 42'd0;
+        ring_checks++;
+        if (ring_out_valid !== 1'b1 || ring_out_data[41:32] !== {1'b1, 1'b0, 4'd2, addr})
+            fail($sformatf("no response to the read of address %0d, got %b %h", addr, ring_out_valid, ring_out_data));
+        value = ring_out_data[31:0];
+    endtask
+
+    task automatic race_expect_either(string what, logic [63:0] value, logic [63:0] first, logic [63:0] second);
+        race_expect(what, value, value === second ? second : first);
+    endtask
+
+    // Counter 0 counts clk cycles (code 1). The fall comes 20 ps before the
+    // edge E that takes snapshot_timer from 126 to 127, and reaches the timer
+    // and bits 7:0 of counter 0 after their capture at E. The snapshot after
+    // the reset, and the copy that the ring side returns, must each hold a
+    // whole count: the snapshot from before E, or the count after E.
+    task automatic snapshot_late_reset();
+        logic [191:0] snapshot_before;
+        logic [47:0]  count_after;
+        logic [6:0]   timer_after;
+        logic [47:0]  snapshot_after;
+        logic [31:0]  read_value;
+
+        ring_write(EVSEL, 32'h0001, "EVSEL write");
+        ring_write(CNTEN, 32'h1, "CNTEN write");
+        repeat (2)
+            @(negedge ring_clk);
+        idle(300);
+
+        do begin
+            @(posedge clk);
+            #(0.2 * CLK_PERIOD_NS);
+        end while (dut.u_counters.snapshot_timer !== 7'd126);
+        dut.u_counters.g_counter[0].counter_value = 48'd319;
 
+        // Values at E with rst low
+        fall_time();
+        if (dut.u_counters.g_counter[0].count_event !== 1'b1)
+            fail("counter 0 does not count at the edge of the fall");
+        snapshot_before = dut.u_counters.snapshot_count;
+        count_after     = dut.u_counters.g_counter[0].counter_next;
+        timer_after     = dut.u_counters.snapshot_timer + 7'd1;
+        rst_n = 1'b0;
+        late_reset_edge();
+        dut.u_counters.snapshot_timer = timer_after;
+        dut.u_counters.g_counter[0].counter_value[7:0] = count_after[7:0];
+
+        // The reset is held for five cycles, and the read comes about 30 ns
+        // after its release
+        repeat (5)
+            @(posedge clk);
+        #(0.2 * CLK_PERIOD_NS);
+        snapshot_after = dut.u_counters.snapshot_count[47:0];
+        $display("reset race: snapshot of counter 0 holds %0d after a reset that reached the timer late", snapshot_after);
+        race_expect_either($sformatf("snapshot of counter 0 after a reset that reached the timer late (counts %0d and %0d are whole)",
+                                     snapshot_before[47:0], count_after),
+                           64'(snapshot_after), 64'(snapshot_before[47:0]), 64'(count_after));
+        @(negedge clk);
+        rst_n = 1'b1;
+        #30.0;
+        ring_read_value(4'd4, read_value);
+        race_expect_either("CNT0_LO read after a reset that reached the snapshot timer late",
+                           64'(read_value), 64'(snapshot_before[31:0]), 64'(count_after[31:0]));
+        idle(4);
+    endtask
+
+    // A load of register 7 of thread 0 is presented in the cycle of the
+    // fall, which reaches lw1_valid after its capture at the edge. The LW1
+    // data register last took another load. Every copy of register 7 must
+    // then hold its old word or the new load's word.
+    task automatic load_late_reset();
+        logic [63:0] old_word   = 64'h7777_0000_7777_0000;
+        logic [63:0] stale_word = 64'h5A5A_5A5A_5A5A_5A5A;
+        logic [63:0] new_word   = 64'h0123_4567_0123_4567;
+        logic        valid_after;
+
+        loads_dropped = 0;
+        load(2'd0, 5'd7, old_word);
+        idle(4);
+        load(2'd0, 5'd8, stale_word);
+        idle(4);
+        if (loads_dropped != 0)
+            fail("a setup load of thread 0 found its pair not ready");
+        for (int copy = 0; copy < 3; copy++)
+            if (stored(copy, 0, 6'd7) !== old_word)
+                fail($sformatf("copy %s0 word 7 is %h before the race, the load wrote %h", copy_name(copy),
+                               stored(copy, 0, 6'd7), old_word));
+
+        load(2'd0, 5'd7, new_word);
+        fall_time();
+        valid_after = lsu_ld_valid & dut.u_regfile.load_ready[0];
+        if (valid_after !== 1'b1)
+            fail("the load of the race cycle is not presented with its pair ready");
+        rst_n = 1'b0;
+        late_reset_edge();
+        dut.u_regfile.lw1_valid = valid_after;
+
+        repeat (2)
+            @(posedge clk);
+        #(0.3 * CLK_PERIOD_NS);
+        $display("reset race: copy A0 of thread 0 register 7 holds %h after a reset that reached LW1 valid late",
+                 stored(0, 0, 6'd7));
+        for (int copy = 0; copy < 3; copy++)
+            race_expect_either($sformatf("thread 0 register 7, copy %s0, after a reset that reached LW1 valid late",
+                                         copy_name(copy)), stored(copy, 0, 6'd7), old_word, new_word);
         release_reset();
         idle(4);
     endtask
@@ -796,6 +937,8 @@
         race_case(2'd2, 1'b0, 2, 64'h0F0F_0F0F_F0F0_F0F0, 64'h3C3C_5A5A_A5A5_C3C3);
         race_case(2'd3, 1'b1, 0, 64'h0000_0000_FFFF_FFFF, 64'h8000_0000_0000_0001);
         snapshot_race();
+        snapshot_late_reset();
+        load_late_reset();
 
         if (race_errors != 0)
             fail($sformatf("%0d of %0d reset race checks disagreed, the first at %0.3f ns: %s", race_errors, race_checks,
