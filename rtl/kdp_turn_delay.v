module kdp_turn_delay (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        hold_q,
  input  wire        read_valid,
  input  wire [31:0] word,
  input  wire        offset_write,
  input  wire        offset_accept,
  input  wire        ring_write,
  output wire [7:0]  feed_addr,
  output reg  [31:0] capture_data,
  output reg         capture_zero,
  output reg         capture_valid
);

  reg [7:0] wpos;
  reg [7:0] rptr;
  reg [7:0] offset;
  reg [5:0] feed_bucket;
  reg [8:0] wcount;
  reg phase_seen;
  reg aligned;
  reg read_zero;

  wire advance;
  wire sram_enable;
  wire realign;
  wire pointer_enable;
  wire pointer_clock;
  wire read_clock;
  wire phase_zero;
  wire realigning;
  wire [7:0] wpos_next;
  wire [7:0] offset_next;
  wire [7:0] rptr_next;
  wire [31:0] read_data;

  assign advance = ~hold_q;
  assign sram_enable = advance & ~scan_en;

  // delay line
  kdp_sram_2p256x32 u_sram (
    .clk           (clk),
    .write_enable  (sram_enable),
    .write_address (wpos),
    .write_data    (word),
    .read_enable   (sram_enable),
    .read_address  (rptr),
    .read_data     (read_data)
  );

  // pointers and offset
  // offset_accept is offset_write without D = 255, which would read the
  // address being written
  assign realign = offset_write | ring_write;
  assign pointer_enable = advance | realign;

  assign wpos_next = ring_write ? word[7:0] : wpos + {7'd0, advance};
  assign offset_next = offset_accept ? word[7:0] : offset;
  assign rptr_next = wpos_next + ~offset_next;

  kdp_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (pointer_enable),
    .scan_en (scan_en),
    .gclk    (pointer_clock)
  );

  always @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      wpos <= 8'd0;
      offset <= 8'd0;
      rptr <= 8'hff;
      feed_bucket <= 6'd0;
    end
    else begin
      wpos <= wpos_next;
      offset <= offset_next;
      rptr <= rptr_next;
      feed_bucket <= rptr_next[7:2] + 6'd1;
    end
  end

  // the feeders read the same phase of the next bucket
  assign feed_addr = {feed_bucket, rptr[1:0]};

  // write count and realignment
  // reads stay zeroed up to the second phase 0 read after an event, because
  // only from there on were all four shadow rows read at the current offset
  assign phase_zero = rptr[1:0] == 2'd0;
  assign realigning = ~(aligned | (phase_seen & phase_zero));

  always @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      wcount <= 9'd0;
      phase_seen <= 1'b0;
      aligned <= 1'b0;
    end
    else if (realign) begin
      if (ring_write)
        wcount <= 9'd0;
      phase_seen <= 1'b0;
      aligned <= 1'b0;
    end
    else begin
      if (!wcount[8])
        wcount <= wcount + 9'd1;
      if (phase_zero) begin
        phase_seen <= 1'b1;
        aligned <= phase_seen;
      end
    end
  end

  // read flag and capture register
  // the capture register takes the SRAM output with no logic in between, and
  // the zero flags reset set so the output left from before reset is dropped
  kdp_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_zero <= 1'b1;
      capture_data <= 32'd0;
      capture_zero <= 1'b1;
      capture_valid <= 1'b0;
    end
    else begin
      read_zero <= (wcount <= {1'b0, offset}) | realigning;
      capture_data <= read_data;
      capture_zero <= read_zero;
      capture_valid <= read_valid;
    end
  end

endmodule
