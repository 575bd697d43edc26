deliberate test bug: the strobe decodes tag[7:4] = 4 and tag[1] only, so 0x43,
0x46 and 0x4a write the enables too
fails: segment_burst

--- a/rtl/kdp_stream_rx.v
+++ b/rtl/kdp_stream_rx.v
@@ -72,7 +72,7 @@
       tap_write <= (taken & (tag_port[7:4] == 4'h3)) ? target : 6'd0;
       offset_write <= taken & (tag_port == 8'h40);
       ring_write <= taken & (tag_port == 8'h41);
-      enable_write <= taken & (tag_port == 8'h42);
+      enable_write <= taken & (tag_port[7:4] == 4'h4) & tag_port[1];
     end
   end
 
