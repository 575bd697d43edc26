module kdp_product_sum_rows #(
  parameter WIDTH = 8,
  parameter SUM_WIDTH = 18,
  parameter PRODUCTS = 4,
  parameter ROWS = 21,
  parameter [ROWS*SUM_WIDTH-1:0] PRESENT = {ROWS*SUM_WIDTH{1'b1}}
) (
  input wire [ROWS*SUM_WIDTH-1:0] rows
);

  localparam DIGITS = (WIDTH + 1) / 2;

  // each digit row's inverted sign bit at column WIDTH + 2i stands for the
  // partial product plus 2^(WIDTH + 2i), so the sum's constant takes that
  // out of every product at the sum's width
  function [SUM_WIDTH-1:0] sum_constant;
    input integer unused;
    integer product;
    integer digit;
    reg [SUM_WIDTH-1:0] total;
    begin
      total = {SUM_WIDTH{1'b0}};
      for (product = 0; product < PRODUCTS; product = product + 1) begin
        for (digit = 0; digit < DIGITS; digit = digit + 1)
          total = total - (1 << (WIDTH + 2 * digit));
      end
      sum_constant = total;
    end
  endfunction

  localparam [SUM_WIDTH-1:0] CONSTANT = sum_constant(0);

  wire [SUM_WIDTH-1:0] constant_row;
  wire [SUM_WIDTH-1:0] share_total;

  genvar product;

  assign constant_row = rows[ROWS*SUM_WIDTH-1:(ROWS-1)*SUM_WIDTH];

  generate
    for (product = 0; product < PRODUCTS; product = product + 1) begin : g_total
      wire [SUM_WIDTH-1:0] total;

      if (product == 0) begin : g_first
        assign total = g_share[0].share;
      end
      else begin : g_next
        assign total = g_total[product-1].total + g_share[product].share;
      end
    end
  endgenerate

  assign share_total = g_total[PRODUCTS-1].total;

  // each product's own share, read from its row generator
  generate
    for (product = 0; product < PRODUCTS; product = product + 1) begin : g_share
      wire [SUM_WIDTH-1:0] share;

      assign share = g_product[product].u_booth.share;
    end
  endgenerate

  // constant row of the sum
  always @* begin
    assert (constant_row == CONSTANT);
    assert (constant_row == share_total);
  end

  // no row sets a bit that the tree does not read
  always @* begin
    assert ((rows & ~PRESENT) == {ROWS*SUM_WIDTH{1'b0}});
  end

endmodule

bind kdp_tile_product_sum kdp_product_sum_rows #(
  .WIDTH     (WIDTH),
  .SUM_WIDTH (SUM_WIDTH),
  .PRODUCTS  (PRODUCTS),
  .ROWS      (ROWS),
  .PRESENT   (PRESENT)
) u_rows (
  .rows (rows)
);
