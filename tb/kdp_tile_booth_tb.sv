module kdp_tile_booth_width_tb #(
  parameter WIDTH = 8,
  parameter SUM_WIDTH = 18
) (
  input  logic start,
  output logic done,
  output int   failures
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  logic [WIDTH-1:0] multiplier;
  logic [WIDTH-1:0] multiplicand;
  logic [ROWS*SUM_WIDTH-1:0] rows;
  logic [SUM_WIDTH-1:0] share;
  logic [SUM_WIDTH-1:0] sum_row;
  logic [SUM_WIDTH-1:0] carry_row;
  logic [SUM_WIDTH-1:0] expected;
  logic [SUM_WIDTH-1:0] total;
  logic [SUM_WIDTH-1:0] tree;
  longint pairs;
  int row_failures;
  int tree_failures;

  kdp_tile_booth #(
    .WIDTH     (WIDTH),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_booth (
    .multiplier   (multiplier),
    .multiplicand (multiplicand),
    .rows         (rows),
    .share        (share)
  );

  // the same product alone through the sum's tree, with its mask of present bits
  kdp_tile_product_sum #(
    .WIDTH     (WIDTH),
    .SUM_WIDTH (SUM_WIDTH),
    .PRODUCTS  (1)
  ) u_product_sum (
    .multipliers   (multiplier),
    .multiplicands (multiplicand),
    .sum_row       (sum_row),
    .carry_row     (carry_row)
  );

  // every operand pair, from the most negative multiplier up; the rows and
  // the share must add to the product sign-extended to the sum's width
  initial begin
    done = 1'b0;
    failures = 0;
    row_failures = 0;
    tree_failures = 0;
    pairs = 0;
    wait (start);
    for (int high = 0; high < (1 << WIDTH); high++) begin
      for (int low = 0; low < (1 << WIDTH); low++) begin
        multiplier = high[WIDTH-1:0] ^ (1 << (WIDTH - 1));
        multiplicand = low[WIDTH-1:0] ^ (1 << (WIDTH - 1));
        #1;
        expected = SUM_WIDTH'($signed(multiplier) * $signed(multiplicand));
        total = share;
        for (int row = 0; row < ROWS; row++)
          total += rows[SUM_WIDTH*row +: SUM_WIDTH];
        tree = sum_row + carry_row;
        pairs++;
        if (total !== expected) begin
          if (row_failures < 4)
            $display("BOOTH FAIL %0dx%0d at %0d bits: rows of %0d * %0d add to %0d, not %0d", WIDTH, WIDTH,
                     SUM_WIDTH, $signed(multiplier), $signed(multiplicand), $signed(total), $signed(expected));
          row_failures++;
        end
        if (tree !== expected) begin
          if (tree_failures < 4)
            $display("PRODUCT FAIL %0dx%0d at %0d bits: the tree gives %0d * %0d as %0d, not %0d", WIDTH, WIDTH,
                     SUM_WIDTH, $signed(multiplier), $signed(multiplicand), $signed(tree), $signed(expected));
          tree_failures++;
        end
      end
    end
    $display("BOOTH %0dx%0d at %0d bits: %0d pairs, %0d wrong", WIDTH, WIDTH, SUM_WIDTH, pairs, row_failures);
    $display("PRODUCT %0dx%0d at %0d bits: %0d pairs, %0d wrong", WIDTH, WIDTH, SUM_WIDTH, pairs, tree_failures);
    failures = row_failures + tree_failures;
    done = 1'b1;
  end

endmodule

module kdp_tile_booth_tb;

  logic start;
  logic done8;
  logic done10;
  int failures8;
  int failures10;

  // the matrix's products at its 18-bit sum, then the equalizer's at 22 bits
  kdp_tile_booth_width_tb #(.WIDTH(8), .SUM_WIDTH(18)) u_width8 (
    .start    (start),
    .done     (done8),
    .failures (failures8)
  );

  kdp_tile_booth_width_tb #(.WIDTH(10), .SUM_WIDTH(22)) u_width10 (
    .start    (done8),
    .done     (done10),
    .failures (failures10)
  );

  initial begin
    start = 1'b1;
    wait (done10);
    if (failures8 == 0 && failures10 == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL products: %0d wrong at 8x8, %0d at 10x10", failures8, failures10);
    $finish;
  end

endmodule
