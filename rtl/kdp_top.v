module kdp_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] slice_data,
  input  wire [7:0]  slice_tag,
  input  wire        slice_valid,
  input  wire        ctl_hold,
  input  wire        ctl_fb_enable,
  output wire [39:0] dac_word0,
  output wire [39:0] dac_word1,
  output wire [39:0] dac_word2,
  output wire [39:0] dac_word3,
  output wire [39:0] dac_word4,
  output wire [39:0] dac_word5,
  output wire        dac_valid,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [20:0] scan_in,
  output wire [20:0] scan_out
);

  wire rst_sync_n;
  wire advance;
  wire [31:0] word_next;
  wire [5:0] tap_strobe;
  wire fb_enable_q;
  wire [31:0] word;
  wire [31:0] delay_word;
  wire [5:0] enable_word;
  wire [5:0] address_write;
  wire [5:0] data_write;
  wire [5:0] tap_write;
  wire offset_write;
  wire offset_accept;
  wire ring_write;
  wire enable_write;
  wire hold_q;
  wire read_valid;
  wire [7:0] feed_addr;
  wire [31:0] capture_data;
  wire capture_zero;
  wire capture_valid;
  wire [31:0] bcast_data;
  wire bcast_valid;
  wire [31:0] coef_data0;
  wire [1:0] coef_index0;
  wire coef_load0;
  wire coef_swap0;
  wire [39:0] seg_data0;
  wire [31:0] coef_data1;
  wire [1:0] coef_index1;
  wire coef_load1;
  wire coef_swap1;
  wire [39:0] seg_data1;
  wire [31:0] coef_data2;
  wire [1:0] coef_index2;
  wire coef_load2;
  wire coef_swap2;
  wire [39:0] seg_data2;
  wire [31:0] coef_data3;
  wire [1:0] coef_index3;
  wire coef_load3;
  wire coef_swap3;
  wire [39:0] seg_data3;
  wire [31:0] coef_data4;
  wire [1:0] coef_index4;
  wire coef_load4;
  wire coef_swap4;
  wire [39:0] seg_data4;
  wire [31:0] coef_data5;
  wire [1:0] coef_index5;
  wire coef_load5;
  wire coef_swap5;
  wire [39:0] seg_data5;
  wire [5:0] seg_valid;
  wire [2:0] unused_scan_in;

  reg group0_hold_q;
  reg [1:0] group0_tap_write;
  reg [1:0] group0_tap_index;
  reg [9:0] group0_tap_data;
  reg group1_hold_q;
  reg [1:0] group1_tap_write;
  reg [1:0] group1_tap_index;
  reg [9:0] group1_tap_data;
  reg group2_hold_q;
  reg [1:0] group2_tap_write;
  reg [1:0] group2_tap_index;
  reg [9:0] group2_tap_data;
  reg group0_rst_q;
  reg group1_rst_q;
  reg group2_rst_q;
  wire group0_rst_n;
  wire group1_rst_n;
  wire group2_rst_n;

  // reset
  kdp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // stream receiver and hold
  kdp_stream_rx u_stream_rx (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .slice_data    (slice_data),
    .slice_tag     (slice_tag),
    .slice_valid   (slice_valid),
    .ctl_hold      (ctl_hold),
    .ctl_fb_enable (ctl_fb_enable),
    .advance       (advance),
    .word_next     (word_next),
    .tap_strobe    (tap_strobe),
    .fb_enable_q   (fb_enable_q),
    .word          (word),
    .delay_word    (delay_word),
    .enable_word   (enable_word),
    .address_write (address_write),
    .data_write    (data_write),
    .offset_write  (offset_write),
    .offset_accept (offset_accept),
    .ring_write    (ring_write),
    .enable_write  (enable_write)
  );

  kdp_pipe_ctrl u_pipe_ctrl (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .advance    (advance),
    .hold_q     (hold_q),
    .read_valid (read_valid)
  );

  // tile groups
  // hold_q and the tap registers have one copy for each pair of tiles
  // (group 0 tiles 0 and 1, group 1 tiles 2 and 3, group 2 tiles 4 and 5),
  // loaded at the same edge from the same source as the originals, so that
  // each copy is placed beside its tiles and feeders and the one-cycle paths
  // into them stay short
  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      group0_hold_q <= 1'b1;
      group0_tap_write <= 2'd0;
      group1_hold_q <= 1'b1;
      group1_tap_write <= 2'd0;
      group2_hold_q <= 1'b1;
      group2_tap_write <= 2'd0;
    end
    else begin
      group0_hold_q <= ~advance;
      group0_tap_write <= tap_strobe[1:0];
      group1_hold_q <= ~advance;
      group1_tap_write <= tap_strobe[3:2];
      group2_hold_q <= ~advance;
      group2_tap_write <= tap_strobe[5:4];
    end
  end

  // the tiles ignore the tap bus while tap_write is low, so each group's
  // tap fields load only with a write to one of its tiles and the long
  // wires to the tiles stay still otherwise
  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      group0_tap_index <= 2'd0;
      group0_tap_data <= 10'd0;
      group1_tap_index <= 2'd0;
      group1_tap_data <= 10'd0;
      group2_tap_index <= 2'd0;
      group2_tap_data <= 10'd0;
    end
    else begin
      if (|tap_strobe[1:0]) begin
        group0_tap_index <= word_next[17:16];
        group0_tap_data <= word_next[9:0];
      end
      if (|tap_strobe[3:2]) begin
        group1_tap_index <= word_next[17:16];
        group1_tap_data <= word_next[9:0];
      end
      if (|tap_strobe[5:4]) begin
        group2_tap_index <= word_next[17:16];
        group2_tap_data <= word_next[9:0];
      end
    end
  end

  assign tap_write = {group2_tap_write, group1_tap_write, group0_tap_write};

  // each tile group's reset comes from a register of its own beside its
  // tiles, every copy cleared with the top's registers and set at the same
  // edge after the synchronized reset is released. Scan mode bypasses the
  // copies as it bypasses the synchronizer, so no scan flop drives a reset;
  // the bypass takes the synchronizer's output, which is rst_n in scan mode
  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      group0_rst_q <= 1'b0;
      group1_rst_q <= 1'b0;
      group2_rst_q <= 1'b0;
    end
    else begin
      group0_rst_q <= 1'b1;
      group1_rst_q <= 1'b1;
      group2_rst_q <= 1'b1;
    end
  end

  assign group0_rst_n = scan_mode ? rst_sync_n : group0_rst_q;
  assign group1_rst_n = scan_mode ? rst_sync_n : group1_rst_q;
  assign group2_rst_n = scan_mode ? rst_sync_n : group2_rst_q;

  // turn delay and broadcast
  kdp_turn_delay u_turn_delay (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .hold_q        (hold_q),
    .read_valid    (read_valid),
    .word          (delay_word),
    .offset_write  (offset_write),
    .offset_accept (offset_accept),
    .ring_write    (ring_write),
    .feed_addr     (feed_addr),
    .capture_data  (capture_data),
    .capture_zero  (capture_zero),
    .capture_valid (capture_valid)
  );

  kdp_bcast u_bcast (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .hold_q        (hold_q),
    .capture_data  (capture_data),
    .capture_zero  (capture_zero),
    .capture_valid (capture_valid),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid)
  );

  // coefficient feeders
  kdp_coef_feeder u_feeder0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .hold_q        (group0_hold_q),
    .read_valid    (read_valid),
    .feed_addr     (feed_addr),
    .address_write (address_write[0]),
    .data_write    (data_write[0]),
    .payload       (word),
    .coef_data     (coef_data0),
    .coef_index    (coef_index0),
    .coef_load     (coef_load0),
    .coef_swap     (coef_swap0)
  );

  kdp_coef_feeder u_feeder1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .hold_q        (group0_hold_q),
    .read_valid    (read_valid),
    .feed_addr     (feed_addr),
    .address_write (address_write[1]),
    .data_write    (data_write[1]),
    .payload       (word),
    .coef_data     (coef_data1),
    .coef_index    (coef_index1),
    .coef_load     (coef_load1),
    .coef_swap     (coef_swap1)
  );

  kdp_coef_feeder u_feeder2 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .hold_q        (group1_hold_q),
    .read_valid    (read_valid),
    .feed_addr     (feed_addr),
    .address_write (address_write[2]),
    .data_write    (data_write[2]),
    .payload       (word),
    .coef_data     (coef_data2),
    .coef_index    (coef_index2),
    .coef_load     (coef_load2),
    .coef_swap     (coef_swap2)
  );

  kdp_coef_feeder u_feeder3 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .hold_q        (group1_hold_q),
    .read_valid    (read_valid),
    .feed_addr     (feed_addr),
    .address_write (address_write[3]),
    .data_write    (data_write[3]),
    .payload       (word),
    .coef_data     (coef_data3),
    .coef_index    (coef_index3),
    .coef_load     (coef_load3),
    .coef_swap     (coef_swap3)
  );

  kdp_coef_feeder u_feeder4 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .hold_q        (group2_hold_q),
    .read_valid    (read_valid),
    .feed_addr     (feed_addr),
    .address_write (address_write[4]),
    .data_write    (data_write[4]),
    .payload       (word),
    .coef_data     (coef_data4),
    .coef_index    (coef_index4),
    .coef_load     (coef_load4),
    .coef_swap     (coef_swap4)
  );

  kdp_coef_feeder u_feeder5 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .hold_q        (group2_hold_q),
    .read_valid    (read_valid),
    .feed_addr     (feed_addr),
    .address_write (address_write[5]),
    .data_write    (data_write[5]),
    .payload       (word),
    .coef_data     (coef_data5),
    .coef_index    (coef_index5),
    .coef_load     (coef_load5),
    .coef_swap     (coef_swap5)
  );

  // segment tiles
  kdp_tile u_tile0 (
    .clk         (clk),
    .rst_n       (group0_rst_n),
    .hold        (group0_hold_q),
    .bcast_data  (bcast_data),
    .bcast_valid (bcast_valid),
    .coef_data   (coef_data0),
    .coef_index  (coef_index0),
    .coef_load   (coef_load0),
    .coef_swap   (coef_swap0),
    .tap_write   (tap_write[0]),
    .tap_index   (group0_tap_index),
    .tap_data    (group0_tap_data),
    .seg_data    (seg_data0),
    .seg_valid   (seg_valid[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[2:0]),
    .scan_out    (scan_out[2:0])
  );

  kdp_tile u_tile1 (
    .clk         (clk),
    .rst_n       (group0_rst_n),
    .hold        (group0_hold_q),
    .bcast_data  (bcast_data),
    .bcast_valid (bcast_valid),
    .coef_data   (coef_data1),
    .coef_index  (coef_index1),
    .coef_load   (coef_load1),
    .coef_swap   (coef_swap1),
    .tap_write   (tap_write[1]),
    .tap_index   (group0_tap_index),
    .tap_data    (group0_tap_data),
    .seg_data    (seg_data1),
    .seg_valid   (seg_valid[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[5:3]),
    .scan_out    (scan_out[5:3])
  );

  kdp_tile u_tile2 (
    .clk         (clk),
    .rst_n       (group1_rst_n),
    .hold        (group1_hold_q),
    .bcast_data  (bcast_data),
    .bcast_valid (bcast_valid),
    .coef_data   (coef_data2),
    .coef_index  (coef_index2),
    .coef_load   (coef_load2),
    .coef_swap   (coef_swap2),
    .tap_write   (tap_write[2]),
    .tap_index   (group1_tap_index),
    .tap_data    (group1_tap_data),
    .seg_data    (seg_data2),
    .seg_valid   (seg_valid[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[8:6]),
    .scan_out    (scan_out[8:6])
  );

  kdp_tile u_tile3 (
    .clk         (clk),
    .rst_n       (group1_rst_n),
    .hold        (group1_hold_q),
    .bcast_data  (bcast_data),
    .bcast_valid (bcast_valid),
    .coef_data   (coef_data3),
    .coef_index  (coef_index3),
    .coef_load   (coef_load3),
    .coef_swap   (coef_swap3),
    .tap_write   (tap_write[3]),
    .tap_index   (group1_tap_index),
    .tap_data    (group1_tap_data),
    .seg_data    (seg_data3),
    .seg_valid   (seg_valid[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:9]),
    .scan_out    (scan_out[11:9])
  );

  kdp_tile u_tile4 (
    .clk         (clk),
    .rst_n       (group2_rst_n),
    .hold        (group2_hold_q),
    .bcast_data  (bcast_data),
    .bcast_valid (bcast_valid),
    .coef_data   (coef_data4),
    .coef_index  (coef_index4),
    .coef_load   (coef_load4),
    .coef_swap   (coef_swap4),
    .tap_write   (tap_write[4]),
    .tap_index   (group2_tap_index),
    .tap_data    (group2_tap_data),
    .seg_data    (seg_data4),
    .seg_valid   (seg_valid[4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[14:12]),
    .scan_out    (scan_out[14:12])
  );

  kdp_tile u_tile5 (
    .clk         (clk),
    .rst_n       (group2_rst_n),
    .hold        (group2_hold_q),
    .bcast_data  (bcast_data),
    .bcast_valid (bcast_valid),
    .coef_data   (coef_data5),
    .coef_index  (coef_index5),
    .coef_load   (coef_load5),
    .coef_swap   (coef_swap5),
    .tap_write   (tap_write[5]),
    .tap_index   (group2_tap_index),
    .tap_data    (group2_tap_data),
    .seg_data    (seg_data5),
    .seg_valid   (seg_valid[5]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[17:15]),
    .scan_out    (scan_out[17:15])
  );

  // output collector
  kdp_collector u_collector (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .hold_q       (hold_q),
    .fb_enable_q  (fb_enable_q),
    .enable_write (enable_write),
    .enable_data  (enable_word),
    .seg_data0    (seg_data0),
    .seg_data1    (seg_data1),
    .seg_data2    (seg_data2),
    .seg_data3    (seg_data3),
    .seg_data4    (seg_data4),
    .seg_data5    (seg_data5),
    .seg_valid    (seg_valid),
    .dac_word0    (dac_word0),
    .dac_word1    (dac_word1),
    .dac_word2    (dac_word2),
    .dac_word3    (dac_word3),
    .dac_word4    (dac_word4),
    .dac_word5    (dac_word5),
    .dac_valid    (dac_valid)
  );

  // the top's own chains are stitched after placement
  assign unused_scan_in = scan_in[20:18];
  assign scan_out[20:18] = 3'b000;

endmodule
