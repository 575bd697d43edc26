module kdp_tile_matrix (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         hold,
  input  wire         scan_en,
  input  wire [31:0]  slices,
  input  wire         slices_valid,
  input  wire [127:0] active,
  output wire [39:0]  samples,
  output reg          samples_valid
);

  wire product_clock;
  wire sum_clock;
  wire sample_clock;
  wire [143:0] terms;
  wire [71:0] sums;

  reg products_valid;
  reg sums_valid;

  genvar row;

  // clock gates
  kdp_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (~hold),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  kdp_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (~hold),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  kdp_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (~hold),
    .scan_en (scan_en),
    .gclk    (sample_clock)
  );

  // products of each sample row, summed in carry-save form
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_row
      wire [17:0] sum_row;
      wire [17:0] carry_row;
      reg [17:0] sum_bits;
      reg [17:0] carry_bits;

      // the coefficients change at most once a bucket, so they are the ones recoded
      kdp_tile_product_sum #(
        .WIDTH     (8),
        .SUM_WIDTH (18),
        .PRODUCTS  (4)
      ) u_product_sum (
        .multipliers   (active[32*row+31:32*row]),
        .multiplicands (slices),
        .sum_row       (sum_row),
        .carry_row     (carry_row)
      );

      always @(posedge product_clock or negedge reset_n) begin
        if (!reset_n) begin
          sum_bits <= 18'd0;
          carry_bits <= 18'd0;
        end
        else begin
          sum_bits <= sum_row;
          carry_bits <= carry_row;
        end
      end

      assign terms[36*row+17:36*row] = sum_bits;
      assign terms[36*row+35:36*row+18] = carry_bits;
    end
  endgenerate

  always @(posedge product_clock or negedge reset_n) begin
    if (!reset_n)
      products_valid <= 1'b0;
    else
      products_valid <= slices_valid;
  end

  // sums of the two rows
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_sum
      wire [17:0] sum_bits;
      wire [17:0] carry_bits;
      reg [17:0] sum;

      assign sum_bits = terms[36*row+17:36*row];
      assign carry_bits = terms[36*row+35:36*row+18];

      always @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n)
          sum <= 18'd0;
        else
          sum <= sum_bits + carry_bits;
      end

      assign sums[18*row+17:18*row] = sum;
    end
  endgenerate

  always @(posedge sum_clock or negedge reset_n) begin
    if (!reset_n)
      sums_valid <= 1'b0;
    else
      sums_valid <= products_valid;
  end

  // round to nearest even by 4 bits, saturate to 10 bits
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_sample
      wire [13:0] quotient;
      wire [3:0] remainder;
      wire round_up;
      wire [13:0] rounded;
      wire positive_overflow;
      wire negative_overflow;
      reg [9:0] sample;

      assign quotient = sums[18*row+17:18*row+4];
      assign remainder = sums[18*row+3:18*row];
      assign round_up = remainder[3] & ((|remainder[2:0]) | quotient[0]);
      assign rounded = quotient + {13'd0, round_up};
      assign positive_overflow = ~rounded[13] & (|rounded[12:9]);
      assign negative_overflow = rounded[13] & ~(&rounded[12:9]);

      always @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n)
          sample <= 10'd0;
        else if (positive_overflow)
          sample <= 10'h1ff;
        else if (negative_overflow)
          sample <= 10'h200;
        else
          sample <= rounded[9:0];
      end

      assign samples[10*row+9:10*row] = sample;
    end
  endgenerate

  always @(posedge sample_clock or negedge reset_n) begin
    if (!reset_n)
      samples_valid <= 1'b0;
    else
      samples_valid <= sums_valid;
  end

endmodule
