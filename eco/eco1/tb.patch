diff -ru a/tb/fgu_tb.sv b/tb/fgu_tb.sv
--- a/tb/fgu_tb.sv
+++ b/tb/fgu_tb.sv
@@ -10,7 +10,7 @@
     // Vector layout
     // ========================================================================
 
-    localparam int IMAGE_WORDS = 16384;
+    localparam int IMAGE_WORDS = 32768;
     localparam int ROW_BITS    = 248;
 
     localparam logic [3:0] ROW_CYCLE = 4'd1;
@@ -59,6 +59,9 @@
         logic        expect_valid;
         logic [41:0] expect_packet;
         logic [31:0] data_high;
+        logic [3:0]  record;
+        logic [3:0]  relate;
+        logic [15:0] difference;
         int          row;
     } ring_item;
 
@@ -99,6 +102,9 @@
         r.expect_valid  = word[192];
         r.expect_packet = word[189:148];
         r.data_high     = word[147:116];
+        r.record        = word[115:112];
+        r.relate        = word[111:108];
+        r.difference    = word[107:92];
         r.row           = row;
         return r;
     endfunction
@@ -222,6 +228,7 @@
     string               test_name;
     real                 period_ns;
     int                  row_count;
+    bit                  image_ended;
     int                  row;
     ring_item            ring_queue[$];
 
@@ -244,11 +251,14 @@
     initial begin
         if (!$value$plusargs("test=%s", test_name))
             fail("no +test=NAME given");
-        $readmemh({"tests/cases/", test_name, ".hex"}, image);
+        $readmemh({"build/fgu_eco1/tests/cases/", test_name, ".hex"}, image);
         row_count = 0;
+        image_ended = 1'b0;
         for (int i = 0; i < IMAGE_WORDS; i++) begin
-            if (image[i][247:244] == ROW_END)
+            if (image[i][247:244] == ROW_END) begin
+                image_ended = 1'b1;
                 break;
+            end
             if (image[i][247:244] == ROW_CYCLE)
                 row_count++;
             else if (image[i][247:244] != ROW_RING)
@@ -256,6 +266,8 @@
         end
         if (row_count == 0)
             fail($sformatf("no vectors for test %s", test_name));
+        if (!image_ended)
+            fail($sformatf("vectors of test %s have no end word within %0d words", test_name, IMAGE_WORDS));
     end
 
     initial begin
@@ -535,8 +547,9 @@
     int       since_release = -1;
     bit       ring_acted = 0;
     bit       ring_sent = 0;
-    ring_item ring_last;
-    int       ring_checked = 0;
+    ring_item    ring_last;
+    int          ring_checked = 0;
+    logic [31:0] counter_read [4];
 
     task automatic check_ring();
         logic        expect_valid = 1'b0;
@@ -561,6 +574,16 @@
                 ring_out_data[31:0] > data_high)
                 fail($sformatf("ring response of row %0d: expected %h (data up to %h) got %h",
                                ring_last.row, expect_data, data_high, ring_out_data));
+
+            // Two counters read over the same events must differ exactly
+            if (ring_last.relate != 0 &&
+                ring_out_data[31:0] - counter_read[ring_last.relate - 1] !== 32'(signed'(ring_last.difference)))
+                fail($sformatf("ring response of row %0d: counter %0d is counter %0d plus %0d, expected plus %0d",
+                               ring_last.row, ring_last.record - 1, ring_last.relate - 1,
+                               signed'(ring_out_data[31:0] - counter_read[ring_last.relate - 1]),
+                               signed'(ring_last.difference)));
+            if (ring_last.record != 0)
+                counter_read[ring_last.record - 1] = ring_out_data[31:0];
             ring_checked++;
         end
     endtask
