Release 1.3: configuration tag 0x42 writes the segment enables.

The strobe is registered with the other configuration strobes in the stream
receiver, and the enables are held inverted in the collector, so that reset
enables all six segments. A disabled segment's DAC word loads zeros at every
edge, as all six do while feedback is disabled. The model and the testbench
follow, with six bench runs of the enables.

diff -ru a/model/kdp_model.sv b/model/kdp_model.sv
--- a/model/kdp_model.sv
+++ b/model/kdp_model.sv
@@ -138,6 +138,7 @@
     bit [7:0] tile_valid;
 
     // collector
+    bit [SEGMENTS-1:0] segment_enable;
     samples_t dac;
     bit dac_valid;
 
@@ -186,6 +187,7 @@
         reads[k].row_defined = '1;
       end
       top_valid = 0;
+      segment_enable = '1;
       dac = zero_samples();
       dac_valid = 0;
     endfunction
@@ -262,6 +264,7 @@
           advance();
         else begin
           held_count++;
+          zero_disabled();
           if (word_config)
             configure(word_tag, word_data);
         end
@@ -333,7 +336,8 @@
             write_count = 0;
             realign = 1;
             realign_reads = 0;
-          end
+          end else if (target == 2)
+            segment_enable = data[SEGMENTS-1:0];
         default: ;
       endcase
     endfunction
@@ -347,6 +351,7 @@
           latency = edge_count - tile_output.mark.cycle - tile_output.mark.offset;
         end
       end
+      zero_disabled();
 
       // equalizer
       tile_output = equalizer[2];
@@ -430,6 +435,16 @@
       end
     endfunction
 
+    // a disabled segment's DAC word loads zeros at every edge, with the
+    // enables as they were before the edge
+    function void zero_disabled();
+      for (int s = 0; s < SEGMENTS; s++)
+        if (!segment_enable[s]) begin
+          dac.value[s] = '0;
+          dac.known[s] = '1;
+        end
+    endfunction
+
     function samples_t multiply();
       samples_t result;
       result = '0;
diff -ru a/rtl/kdp_collector.v b/rtl/kdp_collector.v
--- a/rtl/kdp_collector.v
+++ b/rtl/kdp_collector.v
@@ -4,6 +4,8 @@
   input  wire        scan_en,
   input  wire        hold_q,
   input  wire        fb_enable_q,
+  input  wire        enable_write,
+  input  wire [5:0]  enable_data,
   input  wire [39:0] seg_data0,
   input  wire [39:0] seg_data1,
   input  wire [39:0] seg_data2,
@@ -20,48 +22,64 @@
   output reg         dac_valid
 );
 
+  // segment enables, stored inverted so that reset enables every segment
+  // the hold is a mux on the free-running clock, because the register is
+  // built from spare flip-flops, which have no enable and no gated clock
+  reg [5:0] segment_off;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      segment_off <= 6'd0;
+    else
+      segment_off <= enable_write ? ~enable_data : segment_off;
+  end
+
   // one gate per word, so that each word's enable can change on its own;
-  // with feedback disabled the words load zeros at every edge, held or not
+  // with feedback or its segment disabled a word loads zeros at every edge,
+  // held or not
+  wire [5:0] word_on;
   wire [5:0] word_clock;
 
+  assign word_on = {6{fb_enable_q}} & ~segment_off;
+
   kdp_clock_gate u_gate0 (
     .clk     (clk),
-    .enable  (~hold_q | ~fb_enable_q),
+    .enable  (~hold_q | ~word_on[0]),
     .scan_en (scan_en),
     .gclk    (word_clock[0])
   );
 
   kdp_clock_gate u_gate1 (
     .clk     (clk),
-    .enable  (~hold_q | ~fb_enable_q),
+    .enable  (~hold_q | ~word_on[1]),
     .scan_en (scan_en),
     .gclk    (word_clock[1])
   );
 
   kdp_clock_gate u_gate2 (
     .clk     (clk),
-    .enable  (~hold_q | ~fb_enable_q),
+    .enable  (~hold_q | ~word_on[2]),
     .scan_en (scan_en),
     .gclk    (word_clock[2])
   );
 
   kdp_clock_gate u_gate3 (
     .clk     (clk),
-    .enable  (~hold_q | ~fb_enable_q),
+    .enable  (~hold_q | ~word_on[3]),
     .scan_en (scan_en),
     .gclk    (word_clock[3])
   );
 
   kdp_clock_gate u_gate4 (
     .clk     (clk),
-    .enable  (~hold_q | ~fb_enable_q),
+    .enable  (~hold_q | ~word_on[4]),
     .scan_en (scan_en),
     .gclk    (word_clock[4])
   );
 
   kdp_clock_gate u_gate5 (
     .clk     (clk),
-    .enable  (~hold_q | ~fb_enable_q),
+    .enable  (~hold_q | ~word_on[5]),
     .scan_en (scan_en),
     .gclk    (word_clock[5])
   );
@@ -70,42 +88,42 @@
     if (!rst_n)
       dac_word0 <= 40'd0;
     else
-      dac_word0 <= fb_enable_q ? seg_data0 : 40'd0;
+      dac_word0 <= word_on[0] ? seg_data0 : 40'd0;
   end
 
   always @(posedge word_clock[1] or negedge rst_n) begin
     if (!rst_n)
       dac_word1 <= 40'd0;
     else
-      dac_word1 <= fb_enable_q ? seg_data1 : 40'd0;
+      dac_word1 <= word_on[1] ? seg_data1 : 40'd0;
   end
 
   always @(posedge word_clock[2] or negedge rst_n) begin
     if (!rst_n)
       dac_word2 <= 40'd0;
     else
-      dac_word2 <= fb_enable_q ? seg_data2 : 40'd0;
+      dac_word2 <= word_on[2] ? seg_data2 : 40'd0;
   end
 
   always @(posedge word_clock[3] or negedge rst_n) begin
     if (!rst_n)
       dac_word3 <= 40'd0;
     else
-      dac_word3 <= fb_enable_q ? seg_data3 : 40'd0;
+      dac_word3 <= word_on[3] ? seg_data3 : 40'd0;
   end
 
   always @(posedge word_clock[4] or negedge rst_n) begin
     if (!rst_n)
       dac_word4 <= 40'd0;
     else
-      dac_word4 <= fb_enable_q ? seg_data4 : 40'd0;
+      dac_word4 <= word_on[4] ? seg_data4 : 40'd0;
   end
 
   always @(posedge word_clock[5] or negedge rst_n) begin
     if (!rst_n)
       dac_word5 <= 40'd0;
     else
-      dac_word5 <= fb_enable_q ? seg_data5 : 40'd0;
+      dac_word5 <= word_on[5] ? seg_data5 : 40'd0;
   end
 
   // valid
diff -ru a/rtl/kdp_stream_rx.v b/rtl/kdp_stream_rx.v
--- a/rtl/kdp_stream_rx.v
+++ b/rtl/kdp_stream_rx.v
@@ -13,7 +13,8 @@
   output reg  [5:0]  data_write,
   output reg  [5:0]  tap_write,
   output reg         offset_write,
-  output reg         ring_write
+  output reg         ring_write,
+  output reg         enable_write
 );
 
   reg [31:0] data_port;
@@ -62,6 +63,7 @@
       tap_write <= 6'd0;
       offset_write <= 1'b0;
       ring_write <= 1'b0;
+      enable_write <= 1'b0;
     end
     else begin
       word <= valid_port ? data_port : 32'd0;
@@ -70,6 +72,7 @@
       tap_write <= (taken & (tag_port[7:4] == 4'h3)) ? target : 6'd0;
       offset_write <= taken & (tag_port == 8'h40);
       ring_write <= taken & (tag_port == 8'h41);
+      enable_write <= taken & (tag_port == 8'h42);
     end
   end
 
diff -ru a/rtl/kdp_top.v b/rtl/kdp_top.v
--- a/rtl/kdp_top.v
+++ b/rtl/kdp_top.v
@@ -28,6 +28,7 @@
   wire [5:0] tap_write;
   wire offset_write;
   wire ring_write;
+  wire enable_write;
   wire hold_q;
   wire read_valid;
   wire [7:0] feed_addr;
@@ -93,7 +94,8 @@
     .data_write    (data_write),
     .tap_write     (tap_write),
     .offset_write  (offset_write),
-    .ring_write    (ring_write)
+    .ring_write    (ring_write),
+    .enable_write  (enable_write)
   );
 
   kdp_pipe_ctrl u_pipe_ctrl (
@@ -358,25 +360,27 @@
 
   // output collector
   kdp_collector u_collector (
-    .clk         (clk),
-    .rst_n       (rst_sync_n),
-    .scan_en     (scan_en),
-    .hold_q      (hold_q),
-    .fb_enable_q (fb_enable_q),
-    .seg_data0   (seg_data0),
-    .seg_data1   (seg_data1),
-    .seg_data2   (seg_data2),
-    .seg_data3   (seg_data3),
-    .seg_data4   (seg_data4),
-    .seg_data5   (seg_data5),
-    .seg_valid   (seg_valid),
-    .dac_word0   (dac_word0),
-    .dac_word1   (dac_word1),
-    .dac_word2   (dac_word2),
-    .dac_word3   (dac_word3),
-    .dac_word4   (dac_word4),
-    .dac_word5   (dac_word5),
-    .dac_valid   (dac_valid)
+    .clk          (clk),
+    .rst_n        (rst_sync_n),
+    .scan_en      (scan_en),
+    .hold_q       (hold_q),
+    .fb_enable_q  (fb_enable_q),
+    .enable_write (enable_write),
+    .enable_data  (word[5:0]),
+    .seg_data0    (seg_data0),
+    .seg_data1    (seg_data1),
+    .seg_data2    (seg_data2),
+    .seg_data3    (seg_data3),
+    .seg_data4    (seg_data4),
+    .seg_data5    (seg_data5),
+    .seg_valid    (seg_valid),
+    .dac_word0    (dac_word0),
+    .dac_word1    (dac_word1),
+    .dac_word2    (dac_word2),
+    .dac_word3    (dac_word3),
+    .dac_word4    (dac_word4),
+    .dac_word5    (dac_word5),
+    .dac_valid    (dac_valid)
   );
 
   // the top's own chains are stitched after placement
diff -ru a/tb/kdp_tb.sv b/tb/kdp_tb.sv
--- a/tb/kdp_tb.sv
+++ b/tb/kdp_tb.sv
@@ -58,6 +58,20 @@
   int tap_zero[SEGMENTS];
   int first_read;
   int zeroed;
+
+  // segment enables as the bench wrote them, each set of disables taking
+  // effect at the DAC words from a set cycle, and the explicit checks on them
+  bit [SEGMENTS-1:0] disabled;
+  bit [SEGMENTS-1:0] disabled_written;
+  int disable_cycle[$];
+  bit [SEGMENTS-1:0] disable_value[$];
+  bit [SEGMENTS-1:0] kept;
+  int kept_edges;
+  bit [SEGMENTS-1:0] live;
+  bit valid_free;
+  bit [SEGMENTS-1:0][39:0] last_words;
+  int segment;
+  int first_row;
 endclass
 
 typedef int tap_table_t[SEGMENTS][4];
@@ -199,6 +213,35 @@
     end
   endtask
 
+  // the segment enables against the bench's own record of its 0x42 words: a
+  // disabled segment's word is zero, a word named in kept does not change at
+  // a held edge, and with valid_free dac_valid follows the advancing edges
+  task check_segments();
+    logic [SEGMENTS-1:0][39:0] observed;
+    observed = dut_words();
+    while (drive.disable_cycle.size() > 0 && drive.disable_cycle[0] <= cycle) begin
+      drive.disabled = drive.disable_value[0];
+      void'(drive.disable_cycle.pop_front());
+      void'(drive.disable_value.pop_front());
+    end
+    if (model.started) begin
+      for (int s = 0; s < SEGMENTS; s++) begin
+        if (drive.disabled[s] && observed[s] !== 40'd0)
+          fail($sformatf("segment %0d is disabled, but its DAC word is %h", s, observed[s]));
+        if (drive.kept[s] && !model.advanced && observed[s] !== drive.last_words[s])
+          fail($sformatf("segment %0d changed from %h to %h at a held edge", s, drive.last_words[s], observed[s]));
+        if (observed[s] !== 40'd0)
+          drive.live[s] = 1;
+      end
+      if (drive.kept != '0 && !model.advanced)
+        drive.kept_edges++;
+      if (drive.valid_free && ports.dac_valid !== model.advanced)
+        fail($sformatf("dac_valid is %b after an edge that %s", ports.dac_valid,
+                       model.advanced ? "advanced" : "held"));
+    end
+    drive.last_words = observed;
+  endtask
+
   function void expect_word(int at, int segment, bit [39:0] word);
     drive.expect_cycle.push_back(at);
     drive.expect_segment.push_back(segment);
@@ -245,6 +288,7 @@
       fail("watchdog: the run is longer than its cycle limit");
     check_outputs();
     check_expected();
+    check_segments();
     if (drive.measuring && model.started) begin
       window_advancing += model.advanced;
       window_samples += (ports.dac_valid === 1'b1) ? 24 : 0;
@@ -431,6 +475,27 @@
     send_config(8'h41, 32'(value));
   endtask
 
+  // a segment enable word taken in this cycle shows at the DAC words four
+  // cycles later, after its strobe, its register and the collector
+  task write_enables(bit [31:0] payload);
+    send_config(8'h42, payload);
+    drive.disabled_written = ~payload[SEGMENTS-1:0];
+    drive.disable_cycle.push_back(cycle + 4);
+    drive.disable_value.push_back(~payload[SEGMENTS-1:0]);
+  endtask
+
+  // the payload bits above the enables carry random values
+  function bit [31:0] enable_payload(bit [SEGMENTS-1:0] enables);
+    bit [31:0] payload;
+    payload = random_next();
+    payload[SEGMENTS-1:0] = enables;
+    return payload;
+  endfunction
+
+  task set_enables(bit [SEGMENTS-1:0] enables);
+    write_enables(enable_payload(enables));
+  endtask
+
   // data until every value that can reach the DAC words is known
   task settle();
     int limit;
@@ -471,7 +536,8 @@
       0: send_data(random_word());
       1: write_random_tap(SEGMENTS);
       2: set_position(random_below(256));
-      default: send_idle();
+      3: send_idle();
+      default: set_enables(SEGMENTS'(random_next()));
     endcase
   endtask
 
@@ -1046,6 +1112,296 @@
     stream(200);
   endtask
 
+  // segment enables
+
+  // the word named by segment must be non-zero before it is disabled, or
+  // the run could not tell a zeroed word from a kept one
+  task disable_before_hold();
+    logic [SEGMENTS-1:0][39:0] observed;
+    observed = dut_words();
+    if (observed[drive.segment] === 40'd0)
+      fail($sformatf("segment %0d is zero before it is disabled", drive.segment));
+    drive.kept = ~(SEGMENTS'(1) << drive.segment);
+    drive.kept_edges = 0;
+    set_enables(~(SEGMENTS'(1) << drive.segment));
+  endtask
+
+  task end_kept(int held);
+    stream(8);
+    drive.kept = '0;
+    $display("segment %0d zero and the other five kept over %0d held edges", drive.segment, drive.kept_edges);
+    if (drive.kept_edges != held)
+      fail($sformatf("%0d held edges with segment %0d disabled, not %0d", drive.kept_edges, drive.segment, held));
+  endtask
+
+  // every segment named in expected shows a non-zero word
+  task check_live(bit [SEGMENTS-1:0] expected, string when);
+    if (drive.live != expected)
+      fail($sformatf("segments %b show samples %s, not %b", drive.live, when, expected));
+  endtask
+
+  // words with tags one bit away from 0x42, whose low payload bits would
+  // switch every segment if they were taken as enables
+  task near_tags();
+    bit [7:0] tags[8] = '{8'h43, 8'h40, 8'h46, 8'h4a, 8'h52, 8'h62, 8'hc2, 8'h02};
+    for (int i = 0; i < 8; i++) begin
+      if (tags[i] == 8'h40)
+        set_offset(model.offset);
+      else
+        send_config(tags[i], {26'(random_next()), drive.disabled_written});
+    end
+  endtask
+
+  // 0x42 words between data words with feedback enabled. The write lands at a
+  // held edge, so a register on a gated clock would never take it
+  task run_segment_flow();
+    start(6, 20);
+    drive.idle_rate = 20;
+    stream(200);
+    for (int s = 0; s < SEGMENTS; s++) begin
+      set_enables(~(SEGMENTS'(1) << s));
+      stream(random_range(30, 60));
+    end
+    set_enables('1);
+    stream(40);
+    repeat (12) begin
+      set_enables(SEGMENTS'(random_next()));
+      stream(random_range(3, 50));
+    end
+    set_enables(6'h2a);
+    send_data(random_word());
+    set_enables(6'h15);
+    stream(30);
+    set_enables('1);
+    drive.live = '0;
+    stream(100);
+    check_live('1, "after all were enabled again");
+  endtask
+
+  // a segment disabled before a long hold and before a reload of every
+  // coefficient: its word is zero at every held edge and the others keep theirs
+  task run_segment_hold();
+    start(6, 30);
+    drive.idle_rate = 0;
+    stream(200);
+
+    drive.segment = random_below(SEGMENTS);
+    disable_before_hold();
+    hold_for(400);
+    end_kept(401);
+    stream(100);
+    set_enables('1);
+    stream(60);
+
+    // the enable word, 1,542 coefficient words and a ring position word
+    drive.segment = random_below(SEGMENTS);
+    disable_before_hold();
+    write_all_coefficients();
+    set_position(random_below(256));
+    end_kept(1544);
+    stream(100);
+    set_enables('1);
+    drive.live = '0;
+    stream(100);
+    check_live('1, "after the reload");
+  endtask
+
+  // 0x42 words inside bursts of other configuration words, back to back,
+  // beside tags one bit away, and under ctl_hold
+  task run_segment_burst();
+    start(6, 12);
+    drive.idle_rate = 10;
+    stream(150);
+    for (int packet = 0; packet < 8; packet++) begin
+      drive.hold_rate = packet % 2 == 0 ? 0 : 150;
+      drive.hold_shortest = 1;
+      drive.hold_longest = 17;
+      drive.junk_rate = 300;
+      drive.segment = random_below(SEGMENTS);
+      drive.first_row = random_below(256);
+      write_rows(drive.segment, drive.first_row, random_range(2, 20));
+      set_enables(SEGMENTS'(random_next()));
+      send_config(8'h20 + 8'(drive.segment), random_row(1));
+      near_tags();
+      write_random_tap(SEGMENTS);
+      set_enables(SEGMENTS'(random_next()));
+      set_enables(SEGMENTS'(random_next()));
+      set_offset(random_below(40));
+      set_enables(SEGMENTS'(random_next()));
+      set_position(random_below(256));
+      drive.hold_rate = 0;
+      stream(random_range(60, 150));
+    end
+    set_enables('1);
+    drive.live = '0;
+    stream(100);
+    check_live('1, "after the bursts");
+  endtask
+
+  // reset in mid-traffic with segments disabled enables all six; enable
+  // words in the first cycle taken and just before the reset
+  task forget_enables();
+    drive.disabled = '0;
+    drive.disabled_written = '0;
+    drive.disable_cycle.delete();
+    drive.disable_value.delete();
+  endtask
+
+  task run_segment_reset();
+    start(4, 16);
+    drive.idle_rate = 10;
+    stream(150);
+
+    set_enables(6'b101001);
+    stream(60);
+    forget_enables();
+    reset_stream(4, 0);
+    set_position(random_below(256));
+    drive.live = '0;
+    stream(200);
+    check_live('1, "after a reset");
+
+    set_enables(6'b010110);
+    stream(40);
+    forget_enables();
+    reset_stream(4, 4);
+    set_position(random_below(256));
+    stream(150);
+
+    // an enable word in the last cycles before rst_n falls
+    for (int last = 0; last < 3; last++) begin
+      set_enables('1);
+      stream(10);
+      send_config(8'h42, enable_payload(SEGMENTS'(random_next())));
+      repeat (last)
+        send_data(random_word());
+      forget_enables();
+      reset_stream(4, 0);
+      set_position(random_below(256));
+      stream(60);
+    end
+
+    // scan mode, with resets of whole cycles and within a cycle
+    drive.scan_mode = 1;
+    set_enables(6'b110011);
+    stream(40);
+    forget_enables();
+    reset_stream(2, 4);
+    stream(60);
+    for (int kind = 0; kind < 5; kind++) begin
+      set_enables(SEGMENTS'(random_next()));
+      stream(20);
+      forget_enables();
+      reset_within(kind);
+      set_position(random_below(256));
+      stream(80);
+    end
+    drive.scan_mode = 0;
+    set_enables('1);
+    drive.live = '0;
+    stream(100);
+    check_live('1, "after the scan-mode resets");
+  endtask
+
+  // enable words while feedback is disabled, and feedback changed while
+  // segments are disabled, in holds and at random
+  task run_segment_feedback();
+    start(6, 25);
+    drive.idle_rate = 20;
+    stream(100);
+
+    drive.fb_enable = 0;
+    stream(30);
+    drive.segment = random_below(SEGMENTS);
+    set_enables(~(SEGMENTS'(1) << drive.segment));
+    stream(30);
+    drive.fb_enable = 1;
+    drive.live = '0;
+    stream(150);
+    check_live(~(SEGMENTS'(1) << drive.segment), "after feedback was enabled");
+
+    drive.fb_enable = 0;
+    stream(20);
+    set_enables('1);
+    stream(20);
+    drive.fb_enable = 1;
+    drive.live = '0;
+    stream(150);
+    check_live('1, "after feedback was enabled again");
+
+    // feedback toggled inside holds
+    for (int i = 0; i < 3; i++) begin
+      set_enables(SEGMENTS'(random_next()));
+      stream(random_range(20, 40));
+      drive.hold = 1;
+      drive.hold_left = random_range(60, 120);
+      while (drive.hold_left > 0) begin
+        if (random_below(30) == 0)
+          drive.fb_enable = !drive.fb_enable;
+        drive.valid = 1;
+        drive.tag = 8'h00;
+        drive.data = random_word();
+        step();
+        drive.hold_left--;
+      end
+      drive.hold = 0;
+      drive.fb_enable = 1;
+      stream(random_range(10, 40));
+    end
+
+    drive.fb_toggle_rate = 30;
+    repeat (10) begin
+      set_enables(SEGMENTS'(random_next()));
+      stream(random_range(20, 80));
+    end
+    drive.fb_toggle_rate = 0;
+    drive.fb_enable = 1;
+    set_enables('1);
+    stream(100);
+  endtask
+
+  // enables 0x00 and 0x3f, with the other payload bits set and clear;
+  // dac_valid does not depend on them
+  task run_segment_masks();
+    start(6, 8);
+    drive.idle_rate = 20;
+    stream(100);
+    drive.valid_free = 1;
+
+    write_enables(32'hffffffc0);
+    stream(4);
+    drive.live = '0;
+    stream(300);
+    hold_for(30);
+    stream(50);
+    check_live('0, "with every segment disabled");
+    write_enables(32'h5a5a5a7f);
+    stream(4);
+    drive.live = '0;
+    stream(150);
+    check_live('1, "with every segment enabled");
+
+    // both within a hold, and under feedback off
+    write_enables(32'h00000000);
+    hold_for(20);
+    write_enables(32'hffffffff);
+    stream(60);
+    drive.fb_enable = 0;
+    stream(10);
+    write_enables(32'h00000040);
+    stream(20);
+    drive.fb_enable = 1;
+    drive.live = '0;
+    stream(80);
+    check_live('0, "with 0x00 written under feedback off");
+    write_enables(32'h8000003f);
+    stream(8);
+    drive.live = '0;
+    stream(100);
+    check_live('1, "after 0x3f");
+    drive.valid_free = 0;
+  endtask
+
   // rounding cases worked out by hand
   task self_test();
     if (round_even(8, 4) != 0 || round_even(24, 4) != 2 || round_even(-8, 4) != 0 || round_even(-24, 4) != -2)
@@ -1074,6 +1430,12 @@
       "tags": run_tags();
       "directed": run_directed();
       "random": run_random();
+      "segment_flow": run_segment_flow();
+      "segment_hold": run_segment_hold();
+      "segment_burst": run_segment_burst();
+      "segment_reset": run_segment_reset();
+      "segment_feedback": run_segment_feedback();
+      "segment_masks": run_segment_masks();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
