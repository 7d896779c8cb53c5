--- a/tests/fourstate/fourstate_tb.v
+++ b/tests/fourstate/fourstate_tb.v
@@ -13,6 +13,7 @@ module fourstate_tb;
   integer cycle;
   integer failures;
   integer samples;
+  integer status_replies;
 
   latency_monitor dut (
     .clk(clk),
@@ -60,6 +61,8 @@ module fourstate_tb;
       end
       if (sample_valid === 1'b1 && sample_ready === 1'b1)
         samples = samples + 1;
+      if (sample_valid === 1'b1 && sample_ready === 1'b1 && sample_data === 64'h8015_0000_0000_0000)
+        status_replies = status_replies + 1;
     end
     cycle = cycle + 1;
   end
@@ -73,6 +76,7 @@ module fourstate_tb;
     cycle = 0;
     failures = 0;
     samples = 0;
+    status_replies = 0;
     #1.5;
     rst_n = 1'b0;
     event_valid = 1'b0;
@@ -90,9 +94,15 @@ module fourstate_tb;
     repeat (20) @(posedge clk);
     send(4'h9, 32'h0, 24'h000005, 8'h00, 32'd0);
     repeat (30) @(posedge clk);
+    send(4'h9, 32'h0, 24'h000015, 8'h00, 32'd0);
+    repeat (30) @(posedge clk);
 
-    if (samples < 4) begin
-      $display("FOURSTATE FAIL: %0d samples seen, 4 expected", samples);
+    if (samples < 5) begin
+      $display("FOURSTATE FAIL: %0d samples seen, 5 expected", samples);
+      failures = failures + 1;
+    end
+    if (status_replies != 1) begin
+      $display("FOURSTATE FAIL: %0d STATUS replies of 0, 1 expected", status_replies);
       failures = failures + 1;
     end
     if (failures == 0)
