diff -ruN a/tb/fgu_skew_icg.v b/tb/fgu_skew_icg.v
--- a/tb/fgu_skew_icg.v
+++ b/tb/fgu_skew_icg.v
@@ -0,0 +1,37 @@
+// ============================================================================
+// fgu_skew_icg.v   Clock gate cell model with one early instance
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
+    output GCLK;
+    input  ENA;
+    input  SE;
+    input  CLK;
+
+    // The instance named by fgu_whitebox_tb.skew_gate is clocked from CLK
+    // delayed by one period less skew_ns, so its rising edges come skew_ns
+    // ahead of the others. The edge is made early because a late one would
+    // let the next enable from zero-delay flops into this latch.
+    reg  early_clk = 1'b0;
+    reg  early     = 1'b0;
+    reg  enable_latch;
+
+    wire local_clk = early ? early_clk : CLK;
+
+    always @(CLK)
+        early_clk <= #(fgu_whitebox_tb.CLK_PERIOD_NS - fgu_whitebox_tb.skew_ns) CLK;
+
+    // Select at a falling edge, when both clocks are low
+    always @(negedge CLK)
+        early <= fgu_whitebox_tb.skew_ns > 0.0 && $sformatf("%m") == fgu_whitebox_tb.skew_gate;
+
+    // Enable latch, transparent while the clock is low
+    always @(local_clk or ENA or SE)
+        if (!local_clk)
+            enable_latch = ENA | SE;
+
+    assign GCLK = local_clk & enable_latch;
+
+endmodule
diff -ruN a/tb/fgu_tb.sv b/tb/fgu_tb.sv
--- a/tb/fgu_tb.sv
+++ b/tb/fgu_tb.sv
@@ -251,7 +251,7 @@
     initial begin
         if (!$value$plusargs("test=%s", test_name))
             fail("no +test=NAME given");
-        $readmemh({"build/fgu_eco1/tests/cases/", test_name, ".hex"}, image);
+        $readmemh({"build/fgu_eco2/tests/cases/", test_name, ".hex"}, image);
         row_count = 0;
         image_ended = 1'b0;
         for (int i = 0; i < IMAGE_WORDS; i++) begin
diff -ruN a/tb/fgu_whitebox_tb.sv b/tb/fgu_whitebox_tb.sv
--- a/tb/fgu_whitebox_tb.sv
+++ b/tb/fgu_whitebox_tb.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// fgu_whitebox_tb.sv   Counter carries and clock-gate enables, RTL in Icarus
+// fgu_whitebox_tb.sv   Counter carries, clock-gate enables and reset races
 // ============================================================================
 
 `timescale 1ns / 1ps
@@ -12,6 +12,7 @@
 
     // Opcodes
     localparam logic [5:0] FAND       = 6'h05;
+    localparam logic [5:0] FOR        = 6'h06;
     localparam logic [5:0] STORE      = 6'h0F;
     localparam logic [5:0] FALIGNDATA = 6'h13;
     localparam logic [5:0] FMUL8X16   = 6'h20;
@@ -588,6 +589,220 @@
     endtask
 
     // ========================================================================
+    // Reset races
+    // ========================================================================
+
+    // The three copies of a bank capture one write enable in their own write
+    // gates. The test clocks one gate early through tb/fgu_skew_icg.v and
+    // drops rst_n between that edge and the clk edge of a due write. Every
+    // copy must then hold the new word.
+    localparam real SKEW_NS        = 0.040;
+    localparam real FALL_BEFORE_NS = 0.020;
+
+    string skew_gate   = "";
+    real   skew_ns     = 0.0;
+    int    race_checks = 0;
+    int    race_errors = 0;
+    string race_first  = "";
+    real   race_first_ns;
+
+    task automatic race_expect(string what, logic [63:0] value, logic [63:0] expected);
+        string message;
+
+        race_checks++;
+        if (value !== expected) begin
+            message = $sformatf("%s is %h, expected %h", what, value, expected);
+            $display("reset race: %s at %0.3f ns", message, $realtime);
+            if (race_errors == 0) begin
+                race_first    = message;
+                race_first_ns = $realtime;
+            end
+            race_errors++;
+        end
+    endtask
+
+    function automatic string copy_name(int copy);
+        return copy == 0 ? "A" : copy == 1 ? "B" : "C";
+    endfunction
+
+    function automatic logic [63:0] stored(int copy, int bank, logic [5:0] address);
+        case (2 * copy + bank)
+            0:       return dut.u_regfile.u_sram_a0.u_macro.memory[address];
+            1:       return dut.u_regfile.u_sram_a1.u_macro.memory[address];
+            2:       return dut.u_regfile.u_sram_b0.u_macro.memory[address];
+            3:       return dut.u_regfile.u_sram_b1.u_macro.memory[address];
+            4:       return dut.u_regfile.u_sram_c0.u_macro.memory[address];
+            default: return dut.u_regfile.u_sram_c1.u_macro.memory[address];
+        endcase
+    endfunction
+
+    function automatic logic write_clock(int copy, int bank);
+        case (2 * copy + bank)
+            0:       return dut.u_regfile.u_sram_a0.write_clk;
+            1:       return dut.u_regfile.u_sram_a1.write_clk;
+            2:       return dut.u_regfile.u_sram_b0.write_clk;
+            3:       return dut.u_regfile.u_sram_b1.write_clk;
+            4:       return dut.u_regfile.u_sram_c0.write_clk;
+            default: return dut.u_regfile.u_sram_c1.write_clk;
+        endcase
+    endfunction
+
+    function automatic logic write_due(int bank);
+        return bank == 0 ? dut.u_regfile.u_sram_b0.write_enable : dut.u_regfile.u_sram_b1.write_enable;
+    endfunction
+
+    task automatic expect_copies(string what, int bank, logic [5:0] address, logic [63:0] expected);
+        for (int copy = 0; copy < 3; copy++)
+            race_expect($sformatf("%s, copy %s%0d word %0d", what, copy_name(copy), bank, address),
+                        stored(copy, bank, address), expected);
+    endtask
+
+    // Waits from the first half of a cycle to the fall time before its end
+    task automatic fall_time();
+        @(negedge clk);
+        #(CLK_PERIOD_NS / 2.0 - FALL_BEFORE_NS);
+    endtask
+
+    // rst_n rises mid-cycle, so the next edge is E0. The caller's next pick
+    // is presented in the cycle that ends at E2, the first one accepted.
+    task automatic release_reset();
+        repeat (3)
+            @(posedge clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+        @(posedge clk);
+    endtask
+
+    // Register 3 of the thread is the race target and register 5 takes a
+    // second write one edge later, which the reset must suppress.
+    task automatic race_case(logic [1:0] tid, bit from_load, int early_copy, logic [63:0] old_word,
+                             logic [63:0] new_word);
+        int          bank      = tid[1];
+        logic [5:0]  target    = {tid[0], 5'd3};
+        logic [5:0]  second    = {tid[0], 5'd5};
+        logic [63:0] store_word;
+        string       what;
+
+        what = $sformatf("thread %0d register 3 after a reset during %0s write (copy %0s early)", tid,
+                         from_load ? "an LW1" : "a W1", copy_name(early_copy));
+
+        // Early write gate
+        skew_gate = $sformatf("fgu_whitebox_tb.dut.u_regfile.u_sram_%s%0d.u_write_gate.u_icg",
+                              early_copy == 0 ? "a" : early_copy == 1 ? "b" : "c", bank);
+        skew_ns   = SKEW_NS;
+
+        // Registers 0, 3, 4 and 5
+        loads_dropped = 0;
+        load(tid, 5'd0, 64'd0);
+        load(tid, 5'd3, old_word);
+        load(tid, 5'd4, new_word);
+        load(tid, 5'd5, ~old_word);
+        idle(4);
+        if (loads_dropped != 0)
+            fail($sformatf("a setup load of thread %0d found its pair not ready", tid));
+        for (int copy = 0; copy < 3; copy++)
+            if (stored(copy, bank, target) !== old_word)
+                fail($sformatf("copy %s%0d word %0d is %h before the race, the load wrote %h", copy_name(copy), bank,
+                               target, stored(copy, bank, target), old_word));
+
+        // Write due at the race edge, and one at the edge after
+        if (from_load) begin
+            load(tid, 5'd3, new_word);
+            load(tid, 5'd5, new_word);
+        end else begin
+            issue(tid, FOR, 5'd4, 5'd0, 5'd3);
+            issue(tid, FOR, 5'd4, 5'd0, 5'd5);
+            idle(6);
+        end
+
+        // The early copy has written when rst_n falls, the others have not
+        fall_time();
+        if (write_due(bank) !== 1'b1)
+            fail($sformatf("no bank %0d write is due at the race edge", bank));
+        if (write_clock(early_copy, bank) !== 1'b1 || clk !== 1'b0)
+            fail($sformatf("the write clock of copy %s%0d is not high %0.3f ns before the edge, %0s", copy_name(early_copy),
+                           bank, FALL_BEFORE_NS, "so it was not clocked early by tb/fgu_skew_icg.v"));
+        if (stored(early_copy, bank, target) !== new_word)
+            fail($sformatf("copy %s%0d did not write at its early edge", copy_name(early_copy), bank));
+        rst_n = 1'b0;
+
+        // Stored words just after the race edge
+        @(posedge clk);
+        #(0.3 * CLK_PERIOD_NS);
+        expect_copies(what, bank, target, new_word);
+
+        // First picks after the reset read register 3 from each copy
+        release_reset();
+        issue(tid, FOR, 5'd3, 5'd0, 5'd10);
+        issue(tid, FOR, 5'd0, 5'd3, 5'd11);
+        issue(tid, STORE, 5'd0, 5'd0, 5'd3);
+        store_word = 64'bx;
+        repeat (12) begin
+            idle(1);
+            #(0.3 * CLK_PERIOD_NS);
+            if (lsu_st_valid === 1'b1 && lsu_st_tid === tid)
+                store_word = lsu_st_data;
+        end
+
+        // Results land in every copy at a normal edge, so copy A is enough
+        race_expect({what, ", read as rs1 by FOR into register 10"}, stored(0, bank, {tid[0], 5'd10}), new_word);
+        race_expect({what, ", read as rs2 by FOR into register 11"}, stored(0, bank, {tid[0], 5'd11}), new_word);
+        race_expect({what, ", read as rd by STORE on lsu_st_data"}, store_word, new_word);
+        expect_copies($sformatf("thread %0d register 5, written one edge after the race edge", tid), bank, second,
+                      ~old_word);
+    endtask
+
+    // The fall comes inside the cycle that ends with snapshot_timer[5:0] at
+    // 63. The counters clear at that edge and the snapshot must load the
+    // counts from before it.
+    task automatic snapshot_race();
+        logic [191:0] counts_before;
+
+        ring_write(EVSEL, 32'h9999, "EVSEL write");
+        ring_write(CNTEN, 32'hF, "CNTEN write");
+        repeat (2)
+            @(negedge ring_clk);
+        preload(48'h0000_1111_2222, 48'h0000_3333_4444, 48'h5555_6666_7777, 48'h8888_9999_AAAA);
+        count_loads(LOADS_A_ROUND);
+
+        do begin
+            @(posedge clk);
+            #(0.2 * CLK_PERIOD_NS);
+        end while (dut.u_counters.snapshot_timer[5:0] !== 6'h3f);
+
+        counts_before = dut.u_counters.count_all;
+        for (int counter = 0; counter < 4; counter++)
+            if (counts_before[48*counter +: 48] !== count_expected[counter])
+                fail($sformatf("counter %0d holds %h before the race, expected %h", counter,
+                               counts_before[48*counter +: 48], count_expected[counter]));
+
+        fall_time();
+        rst_n = 1'b0;
+        @(posedge clk);
+        #(0.3 * CLK_PERIOD_NS);
+        if (dut.u_counters.count_all !== 192'd0)
+            fail("the counters did not clear at the edge after the fall, so the reset missed the snapshot edge");
+        for (int counter = 0; counter < 4; counter++)
+            race_expect($sformatf("snapshot of counter %0d after a reset in its load cycle", counter),
+                        64'(dut.u_counters.snapshot_count[48*counter +: 48]), 64'(counts_before[48*counter +: 48]));
+
+        release_reset();
+        idle(4);
+    endtask
+
+    task automatic reset_race_test();
+        race_case(2'd0, 1'b0, 0, 64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210);
+        race_case(2'd1, 1'b1, 1, 64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888);
+        race_case(2'd2, 1'b0, 2, 64'h0F0F_0F0F_F0F0_F0F0, 64'h3C3C_5A5A_A5A5_C3C3);
+        race_case(2'd3, 1'b1, 0, 64'h0000_0000_FFFF_FFFF, 64'h8000_0000_0000_0001);
+        snapshot_race();
+
+        if (race_errors != 0)
+            fail($sformatf("%0d of %0d reset race checks disagreed, the first at %0.3f ns: %s", race_errors, race_checks,
+                           race_first_ns, race_first));
+    endtask
+
+    // ========================================================================
     // Sequence
     // ========================================================================
 
@@ -609,11 +824,18 @@
             counter_test();
         if (test_name == "gates" || test_name == "all")
             gate_test();
-        if (ring_checks == 0 && gate_checks == 0)
+
+        // Needs tb/fgu_skew_icg.v in place of the kit cell file, so "all" leaves it out
+        if (test_name == "reset_race")
+            reset_race_test();
+
+        if (ring_checks == 0 && gate_checks == 0 && race_checks == 0)
             fail($sformatf("test=%s checked nothing", test_name));
 
         $display("test=%s: %0d cycles, %0d gate enables and %0d ring responses checked", test_name, cycles, gate_checks,
                  ring_checks);
+        if (race_checks != 0)
+            $display("test=%s: %0d words checked after reset races", test_name, race_checks);
         $display("PASS whitebox");
         $finish;
     end
