--- a/rtl/cfg.sv
+++ b/rtl/cfg.sv
@@ -17,6 +17,7 @@
   input  logic         align_lost,
 
   output logic [15:0]  period,
+  output logic [15:0]  period_next,
   output logic [15:0]  region_start,
   output logic [7:0]   window_offset,
   output logic [15:0]  apply_chip,
@@ -117,7 +118,7 @@
     .pkt_in_last       (pkt_in_last),
     .pkt_in_data       (pkt_in_data),
     .commit_pending    (commit_pending),
-    .period            (period),
+    .period            (period_next),
     .request_take      (request_take),
     .write_cfg         (write_cfg),
     .write_code        (write_code),
@@ -290,6 +291,9 @@
     end
   end
 
+  // an ALIGN that meets a commit being applied is checked and reduced with the new PERIOD, which numbers its next chip
+  assign period_next = (commit_apply | (commit_pending & (meas_begin | (align_lost & ~busy)))) ? period_shadow : period;
+
   for (genvar c = 0; c < 4; c++) begin : g_restart
     assign cell_changed[c] = cell_shadow[8 * c +: 8] != cell_active[8 * c +: 8];
   end
--- a/rtl/tds_sync.sv
+++ b/rtl/tds_sync.sv
@@ -73,6 +73,7 @@
 
   // active configuration
   logic [15:0]  period;
+  logic [15:0]  period_next;
   logic [15:0]  region_start;
   logic [7:0]   window_offset;
   logic [15:0]  apply_chip;
@@ -223,6 +224,7 @@
     .chip_valid    (chip_valid),
     .chip_data     (chip_data),
     .period        (period),
+    .period_next   (period_next),
     .region_start  (region_start),
     .window_offset (window_offset),
     .apply_chip    (apply_chip),
@@ -408,6 +410,7 @@
     .meas_begin         (meas_begin),
     .align_lost         (align_lost),
     .period             (period),
+    .period_next        (period_next),
     .region_start       (region_start),
     .window_offset      (window_offset),
     .apply_chip         (apply_chip),
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -6,6 +6,7 @@
   input  logic        chip_valid,
   input  logic [63:0] chip_data,
   input  logic [15:0] period,
+  input  logic [15:0] period_next,
   input  logic [15:0] region_start,
   input  logic [7:0]  window_offset,
   input  logic [15:0] apply_chip,
@@ -75,7 +76,7 @@
   // offsets add up modulo PERIOD until the next chip takes them
   assign align_base = chip_valid ? 16'd0 : align_shift;
   assign align_sum = {2'b00, align_base} + {{2{align_offset[15]}}, align_offset};
-  assign align_period = align_offset[15] ? {2'b00, period} : -{2'b00, period};
+  assign align_period = align_offset[15] ? {2'b00, period_next} : -{2'b00, period_next};
   assign align_wrapped = {2'b00, align_base} + {{2{align_offset[15]}}, align_offset} + align_period;
   assign align_use_wrapped = align_offset[15] ? align_sum[17] : ~align_wrapped[17];
 
