module kdp_tile_product_sum #(
  parameter WIDTH = 8,
  parameter SUM_WIDTH = 18,
  parameter PRODUCTS = 4
) (
  input  wire [PRODUCTS*WIDTH-1:0] multipliers,
  input  wire [PRODUCTS*WIDTH-1:0] multiplicands,
  output wire [SUM_WIDTH-1:0]      sum_row,
  output wire [SUM_WIDTH-1:0]      carry_row
);

  localparam DIGITS = (WIDTH + 1) / 2;
  localparam PRODUCT_ROWS = DIGITS + 1;
  localparam ROWS = PRODUCTS * PRODUCT_ROWS + 1;
  localparam CONSTANT_ROW = ROWS - 1;

  // bits that the rows of kdp_tile_booth can set: digit row i from column 2i
  // to 2i + WIDTH, and the negate row at the even columns below 2 * DIGITS;
  // the constant row is taken whole
  function [ROWS*SUM_WIDTH-1:0] present_bits;
    input integer unused;
    integer row;
    integer column;
    integer digit;
    begin
      present_bits = {ROWS*SUM_WIDTH{1'b0}};
      for (row = 0; row < ROWS; row = row + 1) begin
        digit = row % PRODUCT_ROWS;
        for (column = 0; column < SUM_WIDTH; column = column + 1) begin
          if (row == CONSTANT_ROW)
            present_bits[SUM_WIDTH*row+column] = 1'b1;
          else if (digit < DIGITS)
            present_bits[SUM_WIDTH*row+column] = column >= 2 * digit && column <= 2 * digit + WIDTH;
          else
            present_bits[SUM_WIDTH*row+column] = column % 2 == 0 && column < 2 * DIGITS;
        end
      end
    end
  endfunction

  localparam [ROWS*SUM_WIDTH-1:0] PRESENT = present_bits(0);

  wire [ROWS*SUM_WIDTH-1:0] rows;
  wire [(PRODUCTS+1)*SUM_WIDTH-1:0] shares;

  genvar product;

  assign shares[SUM_WIDTH-1:0] = {SUM_WIDTH{1'b0}};

  // the coefficient or tap is the recoded operand
  generate
    for (product = 0; product < PRODUCTS; product = product + 1) begin : g_product
      wire [SUM_WIDTH-1:0] share;

      kdp_tile_booth #(
        .WIDTH     (WIDTH),
        .SUM_WIDTH (SUM_WIDTH)
      ) u_booth (
        .multiplier   (multipliers[WIDTH*product+WIDTH-1:WIDTH*product]),
        .multiplicand (multiplicands[WIDTH*product+WIDTH-1:WIDTH*product]),
        .rows         (rows[SUM_WIDTH*PRODUCT_ROWS*(product+1)-1:SUM_WIDTH*PRODUCT_ROWS*product]),
        .share        (share)
      );

      assign shares[SUM_WIDTH*(product+1)+SUM_WIDTH-1:SUM_WIDTH*(product+1)] =
        shares[SUM_WIDTH*product+SUM_WIDTH-1:SUM_WIDTH*product] + share;
    end
  endgenerate

  // one constant row for the whole sum
  assign rows[SUM_WIDTH*CONSTANT_ROW+SUM_WIDTH-1:SUM_WIDTH*CONSTANT_ROW] = shares[SUM_WIDTH*PRODUCTS+SUM_WIDTH-1:SUM_WIDTH*PRODUCTS];

  kdp_tile_compressor #(
    .ROWS    (ROWS),
    .WIDTH   (SUM_WIDTH),
    .PRESENT (PRESENT)
  ) u_compressor (
    .rows      (rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule
