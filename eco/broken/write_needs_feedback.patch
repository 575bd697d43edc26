deliberate test bug: the enables are written only while feedback is enabled
fails: segment_feedback segment_masks

--- a/rtl/kdp_collector.v
+++ b/rtl/kdp_collector.v
@@ -31,7 +31,7 @@
     if (!rst_n)
       segment_off <= 6'd0;
     else
-      segment_off <= enable_write ? ~enable_data : segment_off;
+      segment_off <= (enable_write & fb_enable_q) ? ~enable_data : segment_off;
   end
 
   // one gate per word, so that each word's enable can change on its own;
