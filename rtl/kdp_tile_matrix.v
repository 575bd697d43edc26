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
  wire [287:0] terms;
  wire [71:0] sums;

  reg products_valid;
  reg sums_valid;

  genvar row;
  genvar column;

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

  // products
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_row
      for (column = 0; column < 4; column = column + 1) begin : g_column
        wire signed [7:0] slice;
        wire signed [7:0] coefficient;
        wire [15:0] result;
        reg signed [15:0] product;

        assign slice = slices[8*column+7:8*column];
        assign coefficient = active[32*row+8*column+7:32*row+8*column];

        // the coefficient changes at most once a bucket, so it is the one recoded
        kdp_tile_multiplier #(
          .WIDTH (8)
        ) u_multiplier (
          .multiplier   (coefficient),
          .multiplicand (slice),
          .product      (result)
        );

        always @(posedge product_clock or negedge reset_n) begin
          if (!reset_n)
            product <= 16'sd0;
          else
            product <= result;
        end

        assign terms[72*row+18*column+17:72*row+18*column] = {{2{product[15]}}, product};
      end
    end
  endgenerate

  always @(posedge product_clock or negedge reset_n) begin
    if (!reset_n)
      products_valid <= 1'b0;
    else
      products_valid <= slices_valid;
  end

  // four-term sums
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_sum
      wire [17:0] term0;
      wire [17:0] term1;
      wire [17:0] term2;
      wire [17:0] term3;
      reg [17:0] sum;

      assign term0 = terms[72*row+17:72*row];
      assign term1 = terms[72*row+35:72*row+18];
      assign term2 = terms[72*row+53:72*row+36];
      assign term3 = terms[72*row+71:72*row+54];

      always @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n)
          sum <= 18'd0;
        else
          sum <= term0 + term1 + term2 + term3;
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
