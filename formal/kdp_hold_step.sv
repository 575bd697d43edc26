module kdp_hold_step (
  input wire        clk,
  input wire [31:0] slice_data,
  input wire [7:0]  slice_tag,
  input wire        slice_valid,
  input wire        ctl_hold,
  input wire        ctl_fb_enable
);

  wire [39:0] dac_word0;
  wire [39:0] dac_word1;
  wire [39:0] dac_word2;
  wire [39:0] dac_word3;
  wire [39:0] dac_word4;
  wire [39:0] dac_word5;
  wire dac_valid;
  wire [20:0] scan_out;

  // edges seen since the arbitrary start state, saturating at 2
  reg [1:0] edges = 2'd0;

  kdp_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .slice_data    (slice_data),
    .slice_tag     (slice_tag),
    .slice_valid   (slice_valid),
    .ctl_hold      (ctl_hold),
    .ctl_fb_enable (ctl_fb_enable),
    .dac_word0     (dac_word0),
    .dac_word1     (dac_word1),
    .dac_word2     (dac_word2),
    .dac_word3     (dac_word3),
    .dac_word4     (dac_word4),
    .dac_word5     (dac_word5),
    .dac_valid     (dac_valid),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  always @(posedge clk) begin
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  // out of reset
  // the start state is arbitrary, except that reset has been released for
  // at least three cycles, so the synchronizer and retiming stages are high
  always @* begin
    assume (dut.rst_sync_n);
    assume (dut.u_tile0.reset_n);
    assume (dut.u_tile1.reset_n);
    assume (dut.u_tile2.reset_n);
    assume (dut.u_tile3.reset_n);
    assume (dut.u_tile4.reset_n);
    assume (dut.u_tile5.reset_n);
  end

  // held edge
  // every register and memory word outside the front end keeps its value,
  // unless a strobe of that edge targets it or it is a DAC word that is off
  `define KDP_TOP dut

  `define KDP_REGISTER(path) \
    always @(posedge clk) begin \
      if (edges != 2'd0 && $past(dut.hold_q)) \
        assert (dut.path == $past(dut.path)); \
    end

  `define KDP_REGISTER_TARGET(path, strobe) \
    always @(posedge clk) begin \
      if (edges != 2'd0 && $past(dut.hold_q) && !$past(strobe)) \
        assert (dut.path == $past(dut.path)); \
    end

  `define KDP_MEMORY(path) \
    always @(posedge clk) begin \
      if (edges != 2'd0 && $past(dut.hold_q)) \
        assert (dut.path.probe_word == $past(dut.path.probe_word)); \
    end

  `define KDP_MEMORY_TARGET(path, strobe) \
    always @(posedge clk) begin \
      if (edges != 2'd0 && $past(dut.hold_q) && !$past(strobe)) \
        assert (dut.path.probe_word == $past(dut.path.probe_word)); \
    end

  `define KDP_FRONT_REGISTER(path)
  `define KDP_VALID_REGISTER(path)

  `include "kdp_registers.svh"

  // no sample leaves at a held edge, and one leaves at every advancing edge
  // once the tiles' valid flags are set
  always @(posedge clk) begin
    if (edges != 2'd0) begin
      if ($past(dut.hold_q))
        assert (!dac_valid);
      else
        assert (dac_valid == $past(&dut.seg_valid));
    end
  end

  // receiver
  // the classification of a port cycle, from the specification's table, is
  // registered two edges later and depends on that cycle alone; it is
  // checked where each unit takes it, since the receiver and the tile
  // groups keep several copies of the word, the strobes and hold_q
  reg [1:0][31:0] data_delayed;
  reg [1:0][7:0] tag_delayed;
  reg [1:0] valid_delayed;
  reg [1:0] hold_delayed;
  reg fb_enable_delayed;

  wire [31:0] port_data;
  wire [7:0] port_tag;
  wire port_valid;
  wire port_hold;
  wire port_config;
  wire port_advance;
  wire [5:0] port_target;

  always @(posedge clk) begin
    data_delayed[0] <= slice_data;
    data_delayed[1] <= data_delayed[0];
    tag_delayed[0] <= slice_tag;
    tag_delayed[1] <= tag_delayed[0];
    valid_delayed <= {valid_delayed[0], slice_valid};
    hold_delayed <= {hold_delayed[0], ctl_hold};
    fb_enable_delayed <= ctl_fb_enable;
  end

  assign port_data = data_delayed[1];
  assign port_tag = tag_delayed[1];
  assign port_valid = valid_delayed[1];
  assign port_hold = hold_delayed[1];
  assign port_config = !port_hold && port_valid && port_tag != 8'h00;
  assign port_advance = !port_hold && !port_config;
  assign port_target = (port_tag[3:0] <= 4'd5) ? (6'd1 << port_tag[3:0]) : 6'd0;

  // what each unit takes
  wire [5:0] feeder_hold;
  wire [5:0] feeder_address_write;
  wire [5:0] feeder_data_write;
  wire [5:0][31:0] feeder_payload;
  wire [5:0] tile_hold;
  wire [5:0] tile_tap_write;
  wire [5:0][1:0] tile_tap_index;
  wire [5:0][9:0] tile_tap_data;
  wire [2:0] unit_hold;

  assign feeder_hold = {dut.u_feeder5.hold_q, dut.u_feeder4.hold_q, dut.u_feeder3.hold_q,
                        dut.u_feeder2.hold_q, dut.u_feeder1.hold_q, dut.u_feeder0.hold_q};
  assign feeder_address_write = {dut.u_feeder5.address_write, dut.u_feeder4.address_write, dut.u_feeder3.address_write,
                                 dut.u_feeder2.address_write, dut.u_feeder1.address_write, dut.u_feeder0.address_write};
  assign feeder_data_write = {dut.u_feeder5.data_write, dut.u_feeder4.data_write, dut.u_feeder3.data_write,
                              dut.u_feeder2.data_write, dut.u_feeder1.data_write, dut.u_feeder0.data_write};
  assign feeder_payload = {dut.u_feeder5.payload, dut.u_feeder4.payload, dut.u_feeder3.payload,
                           dut.u_feeder2.payload, dut.u_feeder1.payload, dut.u_feeder0.payload};
  assign tile_hold = {dut.u_tile5.hold, dut.u_tile4.hold, dut.u_tile3.hold,
                      dut.u_tile2.hold, dut.u_tile1.hold, dut.u_tile0.hold};
  assign tile_tap_write = {dut.u_tile5.tap_write, dut.u_tile4.tap_write, dut.u_tile3.tap_write,
                           dut.u_tile2.tap_write, dut.u_tile1.tap_write, dut.u_tile0.tap_write};
  assign tile_tap_index = {dut.u_tile5.tap_index, dut.u_tile4.tap_index, dut.u_tile3.tap_index,
                           dut.u_tile2.tap_index, dut.u_tile1.tap_index, dut.u_tile0.tap_index};
  assign tile_tap_data = {dut.u_tile5.tap_data, dut.u_tile4.tap_data, dut.u_tile3.tap_data,
                          dut.u_tile2.tap_data, dut.u_tile1.tap_data, dut.u_tile0.tap_data};
  assign unit_hold = {dut.u_turn_delay.hold_q, dut.u_bcast.hold_q, dut.u_collector.hold_q};

  // copies of hold_q
  // every unit's hold equals hold_q after each edge; the start state is
  // taken to have them equal too, as every state after an edge has
  always @* begin
    if (edges == 2'd0) begin
      assume (feeder_hold == {6{dut.hold_q}});
      assume (tile_hold == {6{dut.hold_q}});
      assume (unit_hold == {3{dut.hold_q}});
    end
    else begin
      assert (feeder_hold == {6{dut.hold_q}});
      assert (tile_hold == {6{dut.hold_q}});
      assert (unit_hold == {3{dut.hold_q}});
    end
  end

  // checked in the state itself, so that a bounded run of three steps
  // reaches it
  always @* begin
    if (edges == 2'd2) begin
      assert (dut.hold_q == !port_advance);
      assert (feeder_address_write == ((port_config && port_tag[7:4] == 4'h1) ? port_target : 6'd0));
      assert (feeder_data_write == ((port_config && port_tag[7:4] == 4'h2) ? port_target : 6'd0));
      assert (tile_tap_write == ((port_config && port_tag[7:4] == 4'h3) ? port_target : 6'd0));
      assert (dut.u_turn_delay.offset_write == (port_config && port_tag == 8'h40));
      assert (dut.u_turn_delay.offset_accept == (port_config && port_tag == 8'h40 && port_data[7:0] != 8'hff));
      assert (dut.u_turn_delay.ring_write == (port_config && port_tag == 8'h41));
      assert (dut.u_collector.enable_write == (port_config && port_tag == 8'h42));
      assert (dut.u_collector.fb_enable_q == fb_enable_delayed);
      if (port_advance)
        assert (dut.u_turn_delay.word == (port_valid ? port_data : 32'd0));
      if (port_config) begin
        assert (dut.u_turn_delay.word == port_data);
        assert (dut.u_collector.enable_data == port_data[5:0]);
      end
    end
  end

  // feeder payload
  // the feeders' payload takes the word at an address or data write and
  // keeps its value at every other edge; like the classification, both
  // parts are checked in the state itself
  wire port_feeder_write;
  reg [31:0] word_before;

  assign port_feeder_write = port_config && (port_tag[7:4] == 4'h1 || port_tag[7:4] == 4'h2);

  always @(posedge clk)
    word_before <= dut.u_stream_rx.word;

  always @* begin
    if (edges == 2'd2) begin
      if (port_feeder_write)
        assert (feeder_payload == {6{port_data}});
      else
        assert (dut.u_stream_rx.word == word_before);
    end
  end

  // tap fields
  // a group's tap fields take the word at a tap write to one of its tiles
  // and keep their value at every other edge
  wire [5:0] port_tap_write;
  wire [2:0] group_tap_write;

  assign port_tap_write = (port_config && port_tag[7:4] == 4'h3) ? port_target : 6'd0;
  assign group_tap_write = {|port_tap_write[5:4], |port_tap_write[3:2], |port_tap_write[1:0]};

  wire [2:0][11:0] group_tap_fields;

  assign group_tap_fields = {dut.group2_tap_index, dut.group2_tap_data, dut.group1_tap_index, dut.group1_tap_data,
                             dut.group0_tap_index, dut.group0_tap_data};

  always @* begin
    if (edges == 2'd2)
      assert (tile_tap_index == {{2{dut.group2_tap_index}}, {2{dut.group1_tap_index}}, {2{dut.group0_tap_index}}}
              && tile_tap_data == {{2{dut.group2_tap_data}}, {2{dut.group1_tap_data}}, {2{dut.group0_tap_data}}});
  end

  reg [2:0][11:0] group_tap_fields_before;

  always @(posedge clk)
    group_tap_fields_before <= group_tap_fields;

  genvar group;
  generate
    for (group = 0; group < 3; group = group + 1) begin : g_tap
      always @* begin
        if (edges == 2'd2) begin
          if (group_tap_write[group])
            assert (group_tap_fields[group] == {port_data[17:16], port_data[9:0]});
          else
            assert (group_tap_fields[group] == group_tap_fields_before[group]);
        end
      end
    end
  endgenerate

  // segment enable
  // the enables are written at the edge after the strobe and kept otherwise
  always @(posedge clk) begin
    if (edges != 2'd0) begin
      if ($past(dut.u_collector.enable_write))
        assert (dut.u_collector.segment_off == ~$past(dut.u_collector.enable_data));
      else
        assert (dut.u_collector.segment_off == $past(dut.u_collector.segment_off));
    end
  end

  // collector
  // a word that is off loads zeros, held or not; one that is on keeps its
  // value at a held edge and takes its segment's output at any other
  wire [5:0][39:0] dac_words;
  wire [5:0][39:0] segment_data;
  wire [5:0] word_on;

  assign dac_words = {dac_word5, dac_word4, dac_word3, dac_word2, dac_word1, dac_word0};
  assign segment_data = {dut.seg_data5, dut.seg_data4, dut.seg_data3, dut.seg_data2, dut.seg_data1, dut.seg_data0};
  assign word_on = {6{dut.u_collector.fb_enable_q}} & ~dut.u_collector.segment_off;

  genvar segment;

  for (segment = 0; segment < 6; segment = segment + 1) begin : collector
    always @(posedge clk) begin
      if (edges != 2'd0) begin
        if (!$past(word_on[segment]))
          assert (dac_words[segment] == 40'd0);
        else if ($past(dut.hold_q))
          assert (dac_words[segment] == $past(dac_words[segment]));
        else
          assert (dac_words[segment] == $past(segment_data[segment]));
      end
    end
  end

endmodule
