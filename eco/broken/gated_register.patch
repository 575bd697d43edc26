deliberate test bug: the enable register is clocked by word 0's gated clock,
as a spare flip-flop on the collector's leaf would be
fails: segment_flow segment_hold segment_burst segment_reset segment_feedback segment_masks

--- a/rtl/kdp_collector.v
+++ b/rtl/kdp_collector.v
@@ -27,7 +27,7 @@
   // built from spare flip-flops, which have no enable and no gated clock
   reg [5:0] segment_off;
 
-  always @(posedge clk or negedge rst_n) begin
+  always @(posedge word_clock[0] or negedge rst_n) begin
     if (!rst_n)
       segment_off <= 6'd0;
     else
