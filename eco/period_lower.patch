--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -36,6 +36,8 @@
   logic [16:0] base;
   logic [16:0] sum_q;
   logic [17:0] wrapped;
+  logic        count_done;
+  logic [16:0] reduce_step;
   logic        stage1_valid;
   logic        stage2_valid;
 
@@ -95,6 +97,19 @@
   // sample counter, counting the chip before the first one as -1
   assign base = started ? {1'b0, chip_count} : 17'h1ffff;
   assign wrapped = {1'b0, sum_q} - {2'b00, period};
+  assign count_done = wrapped[17] | (wrapped[16:0] < {1'b0, period});
+
+  // A commit that lowers PERIOD can leave the sum at twice PERIOD or more. The sum is then reduced by the largest
+  // PERIOD * 2^k that it holds, one step a cycle, before the chip is numbered. PERIOD is at least 256, so that takes
+  // eight steps at most, well inside the 64 cycles between chips.
+  always_comb begin
+    reduce_step = {period, 1'b0};
+    for (int k = 2; k <= 8; k++) begin
+      if ({8'd0, sum_q} >= ({9'd0, period} << k)) begin
+        reduce_step = 17'({9'd0, period} << k);
+      end
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -109,12 +124,14 @@
       started <= 1'b0;
       chip_count <= '0;
     end else begin
-      stage1_valid <= chip_valid;
-      stage2_valid <= stage1_valid;
+      stage1_valid <= chip_valid | (stage1_valid & ~count_done);
+      stage2_valid <= stage1_valid & count_done;
       if (chip_valid) begin
         sum_q <= base + {1'b0, align_shift} + 17'd1;
+      end else if (stage1_valid & ~count_done) begin
+        sum_q <= sum_q - reduce_step;
       end
-      if (stage1_valid) begin
+      if (stage1_valid & count_done) begin
         started <= 1'b1;
         chip_count <= wrapped[17] ? sum_q[15:0] : wrapped[15:0];
       end
