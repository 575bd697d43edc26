deliberate test bug: each word's clock gate is enabled by ~hold_q |
~fb_enable_q alone, so a disabled word keeps its value at held edges
fails: segment_hold segment_burst segment_masks

--- a/rtl/kdp_collector.v
+++ b/rtl/kdp_collector.v
@@ -44,42 +44,42 @@
 
   kdp_clock_gate u_gate0 (
     .clk     (clk),
-    .enable  (~hold_q | ~word_on[0]),
+    .enable  (~hold_q | ~fb_enable_q),
     .scan_en (scan_en),
     .gclk    (word_clock[0])
   );
 
   kdp_clock_gate u_gate1 (
     .clk     (clk),
-    .enable  (~hold_q | ~word_on[1]),
+    .enable  (~hold_q | ~fb_enable_q),
     .scan_en (scan_en),
     .gclk    (word_clock[1])
   );
 
   kdp_clock_gate u_gate2 (
     .clk     (clk),
-    .enable  (~hold_q | ~word_on[2]),
+    .enable  (~hold_q | ~fb_enable_q),
     .scan_en (scan_en),
     .gclk    (word_clock[2])
   );
 
   kdp_clock_gate u_gate3 (
     .clk     (clk),
-    .enable  (~hold_q | ~word_on[3]),
+    .enable  (~hold_q | ~fb_enable_q),
     .scan_en (scan_en),
     .gclk    (word_clock[3])
   );
 
   kdp_clock_gate u_gate4 (
     .clk     (clk),
-    .enable  (~hold_q | ~word_on[4]),
+    .enable  (~hold_q | ~fb_enable_q),
     .scan_en (scan_en),
     .gclk    (word_clock[4])
   );
 
   kdp_clock_gate u_gate5 (
     .clk     (clk),
-    .enable  (~hold_q | ~word_on[5]),
+    .enable  (~hold_q | ~fb_enable_q),
     .scan_en (scan_en),
     .gclk    (word_clock[5])
   );
