deliberate test bug: the enables are written one edge late, from a second
register stage
fails: segment_flow segment_hold segment_burst segment_reset segment_feedback segment_masks

--- a/rtl/kdp_collector.v
+++ b/rtl/kdp_collector.v
@@ -26,12 +26,25 @@
   // the hold is a mux on the free-running clock, because the register is
   // built from spare flip-flops, which have no enable and no gated clock
   reg [5:0] segment_off;
+  reg late_write;
+  reg [5:0] late_data;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late_write <= 1'b0;
+      late_data <= 6'd0;
+    end
+    else begin
+      late_write <= enable_write;
+      late_data <= enable_data;
+    end
+  end
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       segment_off <= 6'd0;
     else
-      segment_off <= enable_write ? ~enable_data : segment_off;
+      segment_off <= late_write ? ~late_data : segment_off;
   end
 
   // one gate per word, so that each word's enable can change on its own;
