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
  wire [175:0] terms;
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

  // products of each phase, summed in carry-save form
  generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : g_phase
      wire [10*EQ_TAPS-1:0] coefficients;
      wire [10*EQ_TAPS-1:0] operands;
      wire [21:0] sum_row;
      wire [21:0] carry_row;
      reg [21:0] sum_bits;
      reg [21:0] carry_bits;

      // x(4n+phase-term), from the history where term > phase
      for (term = 0; term < EQ_TAPS; term = term + 1) begin : g_term
        localparam POSITION = phase - term + EQ_TAPS - 1;

        assign coefficients[10*term+9:10*term] = taps[10*term+9:10*term];
        assign operands[10*term+9:10*term] = window[10*POSITION+9:10*POSITION];
      end

      // the taps are recoded, so that only the digit selection follows the
      // samples between tap writes
      kdp_tile_product_sum #(
        .WIDTH     (10),
        .SUM_WIDTH (22),
        .PRODUCTS  (EQ_TAPS)
      ) u_product_sum (
        .multipliers   (coefficients),
        .multiplicands (operands),
        .sum_row       (sum_row),
        .carry_row     (carry_row)
      );

      always @(posedge product_clock or negedge reset_n) begin
        if (!reset_n) begin
          sum_bits <= 22'd0;
          carry_bits <= 22'd0;
        end
        else begin
          sum_bits <= sum_row;
          carry_bits <= carry_row;
        end
      end

      assign terms[44*phase+21:44*phase] = sum_bits;
      assign terms[44*phase+43:44*phase+22] = carry_bits;
    end
  endgenerate

  // sums of the two rows
  generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : g_sum
      wire [21:0] sum_bits;
      wire [21:0] carry_bits;
      reg [21:0] sum;

      assign sum_bits = terms[44*phase+21:44*phase];
      assign carry_bits = terms[44*phase+43:44*phase+22];

      always @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n)
          sum <= 22'd0;
        else
          sum <= sum_bits + carry_bits;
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
