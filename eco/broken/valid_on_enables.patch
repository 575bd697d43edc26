deliberate test bug: dac_valid is held low while every segment is disabled
fails: segment_masks

--- a/rtl/kdp_collector.v
+++ b/rtl/kdp_collector.v
@@ -131,7 +131,7 @@
     if (!rst_n)
       dac_valid <= 1'b0;
     else
-      dac_valid <= ~hold_q & (&seg_valid);
+      dac_valid <= ~hold_q & (&seg_valid) & ~(&segment_off);
   end
 
 endmodule
