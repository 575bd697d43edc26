module kdp_collector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        hold_q,
  input  wire        fb_enable_q,
  input  wire        enable_write,
  input  wire [5:0]  enable_data,
  input  wire [39:0] seg_data0,
  input  wire [39:0] seg_data1,
  input  wire [39:0] seg_data2,
  input  wire [39:0] seg_data3,
  input  wire [39:0] seg_data4,
  input  wire [39:0] seg_data5,
  input  wire [5:0]  seg_valid,
  output reg  [39:0] dac_word0,
  output reg  [39:0] dac_word1,
  output reg  [39:0] dac_word2,
  output reg  [39:0] dac_word3,
  output reg  [39:0] dac_word4,
  output reg  [39:0] dac_word5,
  output reg         dac_valid
);

  // segment enables, stored inverted so that reset enables every segment
  // the register is on the free-running clock, because the 0x42 word is
  // written at a held edge, which a clock gated by hold would skip
  reg [5:0] segment_off;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      segment_off <= 6'd0;
    else
      segment_off <= enable_write ? ~enable_data : segment_off;
  end

  // one gate per word, so that each word's enable can change on its own;
  // with feedback or its segment disabled a word loads zeros at every edge,
  // held or not
  wire [5:0] word_on;
  wire [5:0] word_clock;

  assign word_on = {6{fb_enable_q}} & ~segment_off;

  kdp_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (~hold_q | ~word_on[0]),
    .scan_en (scan_en),
    .gclk    (word_clock[0])
  );

  kdp_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (~hold_q | ~word_on[1]),
    .scan_en (scan_en),
    .gclk    (word_clock[1])
  );

  kdp_clock_gate u_gate2 (
    .clk     (clk),
    .enable  (~hold_q | ~word_on[2]),
    .scan_en (scan_en),
    .gclk    (word_clock[2])
  );

  kdp_clock_gate u_gate3 (
    .clk     (clk),
    .enable  (~hold_q | ~word_on[3]),
    .scan_en (scan_en),
    .gclk    (word_clock[3])
  );

  kdp_clock_gate u_gate4 (
    .clk     (clk),
    .enable  (~hold_q | ~word_on[4]),
    .scan_en (scan_en),
    .gclk    (word_clock[4])
  );

  kdp_clock_gate u_gate5 (
    .clk     (clk),
    .enable  (~hold_q | ~word_on[5]),
    .scan_en (scan_en),
    .gclk    (word_clock[5])
  );

  always @(posedge word_clock[0] or negedge rst_n) begin
    if (!rst_n)
      dac_word0 <= 40'd0;
    else
      dac_word0 <= word_on[0] ? seg_data0 : 40'd0;
  end

  always @(posedge word_clock[1] or negedge rst_n) begin
    if (!rst_n)
      dac_word1 <= 40'd0;
    else
      dac_word1 <= word_on[1] ? seg_data1 : 40'd0;
  end

  always @(posedge word_clock[2] or negedge rst_n) begin
    if (!rst_n)
      dac_word2 <= 40'd0;
    else
      dac_word2 <= word_on[2] ? seg_data2 : 40'd0;
  end

  always @(posedge word_clock[3] or negedge rst_n) begin
    if (!rst_n)
      dac_word3 <= 40'd0;
    else
      dac_word3 <= word_on[3] ? seg_data3 : 40'd0;
  end

  always @(posedge word_clock[4] or negedge rst_n) begin
    if (!rst_n)
      dac_word4 <= 40'd0;
    else
      dac_word4 <= word_on[4] ? seg_data4 : 40'd0;
  end

  always @(posedge word_clock[5] or negedge rst_n) begin
    if (!rst_n)
      dac_word5 <= 40'd0;
    else
      dac_word5 <= word_on[5] ? seg_data5 : 40'd0;
  end

  // valid
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dac_valid <= 1'b0;
    else
      dac_valid <= ~hold_q & (&seg_valid);
  end

endmodule
