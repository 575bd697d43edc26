deliberate test bug: the enable register is reset synchronously, so a reset
within a cycle in scan mode leaves it
fails: segment_reset

--- a/rtl/kdp_collector.v
+++ b/rtl/kdp_collector.v
@@ -27,7 +27,7 @@
   // built from spare flip-flops, which have no enable and no gated clock
   reg [5:0] segment_off;
 
-  always @(posedge clk or negedge rst_n) begin
+  always @(posedge clk) begin
     if (!rst_n)
       segment_off <= 6'd0;
     else
