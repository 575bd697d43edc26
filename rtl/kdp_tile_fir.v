module kdp_tile_fir #(
  parameter EQ_TAPS = 3
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        hold,
  input  wire        scan_en,
  input  wire        tap_write,
  input  wire [1:0]  tap_index,
  input  wire [9:0]  tap_data,
  input  wire [39:0] samples,
  input  wire        samples_valid,
  output wire [39:0] equalized,
  output reg         equalized_valid
);

  localparam HISTORY_WIDTH = 10 * (EQ_TAPS - 1);

  wire tap_clock;
  wire product_clock;
  wire sum_clock;
  wire output_clock;
  wire [HISTORY_WIDTH+39:0] window;
  wire [88*EQ_TAPS-1:0] terms;
  wire [87:0] sums;

  reg [10*EQ_TAPS-1:0] taps;
  reg [HISTORY_WIDTH-1:0] history;
  reg products_valid;
  reg sums_valid;

  genvar phase;
  genvar term;

  // tap bank
  kdp_clock_gate u_tap_gate (
    .clk     (clk),
    .enable  (tap_write),
    .scan_en (scan_en),
    .gclk    (tap_clock)
  );

  // taps are written at held edges too, because every configuration write
  // lands on one; each tap has its own block because the mutation runs'
  // simulator misreads a write through a variable part-select
  generate
    for (term = 0; term < EQ_TAPS; term = term + 1) begin : g_tap
      always @(posedge tap_clock or negedge reset_n) begin
        if (!reset_n)
          taps[10*term+9:10*term] <= (term == 0) ? 10'd256 : 10'd0;
        else if (tap_index == term)
          taps[10*term+9:10*term] <= tap_data;
      end
    end
  endgenerate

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

  kdp_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (~hold),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  // history of the previous cycle's newest samples
  always @(posedge product_clock or negedge reset_n) begin
    if (!reset_n) begin
      history <= {HISTORY_WIDTH{1'b0}};
      products_valid <= 1'b0;
    end
    else begin
      history <= samples[39-:HISTORY_WIDTH];
      products_valid <= samples_valid;
    end
  end

  assign window = {samples, history};

  // products
  generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : g_phase
      for (term = 0; term < EQ_TAPS; term = term + 1) begin : g_term
        localparam INDEX = EQ_TAPS * phase + term;
        localparam POSITION = phase - term + EQ_TAPS - 1;

        wire signed [9:0] coefficient;
        wire signed [9:0] sample;
        wire [19:0] result;
        reg signed [19:0] product;

        assign coefficient = taps[10*term+9:10*term];

        // x(4n+phase-term), from the history where term > phase
        assign sample = window[10*POSITION+9:10*POSITION];

        // the tap is recoded, so that only the digit selection follows the
        // samples between tap writes
        kdp_tile_multiplier #(
          .WIDTH (10)
        ) u_multiplier (
          .multiplier   (coefficient),
          .multiplicand (sample),
          .product      (result)
        );

        always @(posedge product_clock or negedge reset_n) begin
          if (!reset_n)
            product <= 20'sd0;
          else
            product <= result;
        end

        assign terms[22*INDEX+21:22*INDEX] = {{2{product[19]}}, product};
      end
    end
  endgenerate

  // sums
  generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : g_sum
      wire [22*EQ_TAPS-1:0] partial;
      reg [21:0] sum;

      assign partial[21:0] = terms[22*EQ_TAPS*phase+21:22*EQ_TAPS*phase];

      for (term = 1; term < EQ_TAPS; term = term + 1) begin : g_term
        localparam INDEX = EQ_TAPS * phase + term;

        wire [21:0] previous;
        wire [21:0] addend;

        assign previous = partial[22*term-1:22*term-22];
        assign addend = terms[22*INDEX+21:22*INDEX];
        assign partial[22*term+21:22*term] = previous + addend;
      end

      always @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n)
          sum <= 22'd0;
        else
          sum <= partial[22*EQ_TAPS-1:22*EQ_TAPS-22];
      end

      assign sums[22*phase+21:22*phase] = sum;
    end
  endgenerate

  always @(posedge sum_clock or negedge reset_n) begin
    if (!reset_n)
      sums_valid <= 1'b0;
    else
      sums_valid <= products_valid;
  end

  // round to nearest even by 8 bits, saturate to 10 bits
  generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : g_output
      wire [13:0] quotient;
      wire [7:0] remainder;
      wire round_up;
      wire [13:0] rounded;
      wire positive_overflow;
      wire negative_overflow;
      reg [9:0] sample;

      assign quotient = sums[22*phase+21:22*phase+8];
      assign remainder = sums[22*phase+7:22*phase];
      assign round_up = remainder[7] & ((|remainder[6:0]) | quotient[0]);
      assign rounded = quotient + {13'd0, round_up};
      assign positive_overflow = ~rounded[13] & (|rounded[12:9]);
      assign negative_overflow = rounded[13] & ~(&rounded[12:9]);

      always @(posedge output_clock or negedge reset_n) begin
        if (!reset_n)
          sample <= 10'd0;
        else if (positive_overflow)
          sample <= 10'h1ff;
        else if (negative_overflow)
          sample <= 10'h200;
        else
          sample <= rounded[9:0];
      end

      assign equalized[10*phase+9:10*phase] = sample;
    end
  endgenerate

  always @(posedge output_clock or negedge reset_n) begin
    if (!reset_n)
      equalized_valid <= 1'b0;
    else
      equalized_valid <= sums_valid;
  end

endmodule
