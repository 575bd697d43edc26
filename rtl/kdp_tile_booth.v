module kdp_tile_booth #(
  parameter WIDTH = 8,
  parameter SUM_WIDTH = 18
) (
  input  wire [WIDTH-1:0]                         multiplier,
  input  wire [WIDTH-1:0]                         multiplicand,
  output wire [((WIDTH+1)/2+1)*SUM_WIDTH-1:0]     rows,
  output wire [SUM_WIDTH-1:0]                     share
);

  localparam DIGITS = (WIDTH + 1) / 2;

  // row i holds the low WIDTH bits of digit i's partial product from column
  // 2i and its inverted sign bit at column 2i + WIDTH, which stands for the
  // partial product plus 2^(2i + WIDTH); row DIGITS holds the negate bits.
  // The share takes those offsets back out modulo 2^SUM_WIDTH, so the rows
  // of several products can share one tree at the sum's width.
  function [SUM_WIDTH-1:0] constant_share;
    input integer unused;
    integer digit;
    integer correction;
    begin
      correction = 0;
      for (digit = 0; digit < DIGITS; digit = digit + 1)
        correction = correction + (1 << (WIDTH + 2 * digit));
      constant_share = (1 << SUM_WIDTH) - correction;
    end
  endfunction

  localparam [SUM_WIDTH-1:0] SHARE = constant_share(0);

  wire [2*DIGITS:0] recoded;
  wire [DIGITS-1:0] one;
  wire [DIGITS-1:0] two;
  wire [DIGITS-1:0] negative;
  wire [DIGITS*(WIDTH+1)-1:0] partials;

  genvar bit_index;
  genvar digit;
  genvar column;

  // multiplier with a zero below it, sign-extended to whole digits
  assign recoded[0] = 1'b0;

  generate
    for (bit_index = 0; bit_index < 2 * DIGITS; bit_index = bit_index + 1) begin : g_recoded
      assign recoded[bit_index+1] = multiplier[(bit_index < WIDTH) ? bit_index : WIDTH - 1];
    end
  endgenerate

  // radix-4 digits and their partial products, one's complement where negative
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
      wire high;
      wire middle;
      wire low;

      assign high = recoded[2*digit+2];
      assign middle = recoded[2*digit+1];
      assign low = recoded[2*digit];
      assign one[digit] = middle ^ low;
      assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
      assign negative[digit] = high;

      for (bit_index = 0; bit_index <= WIDTH; bit_index = bit_index + 1) begin : g_bit
        wire single;
        wire double;

        assign single = multiplicand[(bit_index < WIDTH) ? bit_index : WIDTH - 1];
        if (bit_index == 0) begin : g_lsb
          assign double = 1'b0;
        end
        else begin : g_upper
          assign double = multiplicand[bit_index-1];
        end
        assign partials[(WIDTH+1)*digit+bit_index] = ((one[digit] & single) | (two[digit] & double)) ^ negative[digit];
      end
    end
  endgenerate

  // digit rows
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_row
      for (column = 0; column < SUM_WIDTH; column = column + 1) begin : g_column
        if (column >= 2 * digit && column < 2 * digit + WIDTH) begin : g_partial
          assign rows[SUM_WIDTH*digit+column] = partials[(WIDTH+1)*digit+column-2*digit];
        end
        else if (column == 2 * digit + WIDTH) begin : g_sign
          assign rows[SUM_WIDTH*digit+column] = ~partials[(WIDTH+1)*digit+WIDTH];
        end
        else begin : g_absent
          assign rows[SUM_WIDTH*digit+column] = 1'b0;
        end
      end
    end
  endgenerate

  // negate row
  generate
    for (column = 0; column < SUM_WIDTH; column = column + 1) begin : g_negate
      if (column % 2 == 0 && column < 2 * DIGITS) begin : g_bit
        assign rows[SUM_WIDTH*DIGITS+column] = negative[column/2];
      end
      else begin : g_absent
        assign rows[SUM_WIDTH*DIGITS+column] = 1'b0;
      end
    end
  endgenerate

  assign share = SHARE;

endmodule
