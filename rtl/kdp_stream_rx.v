module kdp_stream_rx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] slice_data,
  input  wire [7:0]  slice_tag,
  input  wire        slice_valid,
  input  wire        ctl_hold,
  input  wire        ctl_fb_enable,
  output wire        advance,
  output wire [31:0] word_next,
  output wire [5:0]  tap_strobe,
  output reg         fb_enable_q,
  output reg  [31:0] word,
  output reg  [31:0] delay_word,
  output reg  [5:0]  enable_word,
  output reg  [5:0]  address_write,
  output reg  [5:0]  data_write,
  output reg         offset_write,
  output reg         offset_accept,
  output reg         ring_write,
  output reg         enable_write
);

  reg [31:0] data_port;
  reg [7:0] tag_port;
  reg valid_port;
  reg hold_port;

  wire taken;
  wire [5:0] target;
  wire feeder_write;

  // port registers
  // hold_port resets high, so the reset contents are classified as a hold
  // and no idle word enters the turn delay after release
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_port <= 32'd0;
      tag_port <= 8'd0;
      valid_port <= 1'b0;
      hold_port <= 1'b1;
      fb_enable_q <= 1'b0;
    end
    else begin
      data_port <= slice_data;
      tag_port <= slice_tag;
      valid_port <= slice_valid;
      hold_port <= ctl_hold;
      fb_enable_q <= ctl_fb_enable;
    end
  end

  // classification
  assign advance = ~hold_port & (~valid_port | (tag_port == 8'h00));
  assign taken = ~hold_port & valid_port;

  // feeder or tile number, 0 to 5
  assign target = (tag_port[3:0] < 4'd6) ? (6'b000001 << tag_port[2:0]) : 6'b000000;

  // the tile groups register the tap strobes and payload themselves
  assign word_next = valid_port ? data_port : 32'd0;
  assign tap_strobe = (taken & (tag_port[7:4] == 4'h3)) ? target : 6'd0;

  // the feeders take their payload only with an address or data write, so
  // word loads only with those and its wires to the six feeders stay still
  // while the stream flows
  assign feeder_write = taken & ((tag_port[7:4] == 4'h1) | (tag_port[7:4] == 4'h2));

  // classified word and configuration strobes
  // delay_word and enable_word take the word for the turn delay and the
  // segment enables, and offset_accept is offset_write without D = 255, so
  // that the turn delay's pointer path starts at registers of its own
  // beside it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'd0;
      delay_word <= 32'd0;
      enable_word <= 6'd0;
      address_write <= 6'd0;
      data_write <= 6'd0;
      offset_write <= 1'b0;
      offset_accept <= 1'b0;
      ring_write <= 1'b0;
      enable_write <= 1'b0;
    end
    else begin
      if (feeder_write)
        word <= word_next;
      delay_word <= word_next;
      enable_word <= word_next[5:0];
      address_write <= (taken & (tag_port[7:4] == 4'h1)) ? target : 6'd0;
      data_write <= (taken & (tag_port[7:4] == 4'h2)) ? target : 6'd0;
      offset_write <= taken & (tag_port == 8'h40);
      offset_accept <= taken & (tag_port == 8'h40) & (data_port[7:0] != 8'hff);
      ring_write <= taken & (tag_port == 8'h41);
      enable_write <= taken & (tag_port == 8'h42);
    end
  end

endmodule
