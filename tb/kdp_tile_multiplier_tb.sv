module kdp_tile_multiplier_width_tb #(
  parameter WIDTH = 8
) (
  input  logic start,
  output logic done,
  output int   failures
);

  logic [WIDTH-1:0] multiplier;
  logic [WIDTH-1:0] multiplicand;
  logic [2*WIDTH-1:0] product;
  logic signed [2*WIDTH-1:0] expected;
  longint pairs;

  kdp_tile_multiplier #(
    .WIDTH (WIDTH)
  ) u_multiplier (
    .multiplier   (multiplier),
    .multiplicand (multiplicand),
    .product      (product)
  );

  // every operand pair, from the most negative multiplier up
  initial begin
    done = 1'b0;
    failures = 0;
    pairs = 0;
    wait (start);
    for (int high = 0; high < (1 << WIDTH); high++) begin
      for (int low = 0; low < (1 << WIDTH); low++) begin
        multiplier = high[WIDTH-1:0] ^ (1 << (WIDTH - 1));
        multiplicand = low[WIDTH-1:0] ^ (1 << (WIDTH - 1));
        #1;
        expected = $signed(multiplier) * $signed(multiplicand);
        pairs++;
        if (product !== expected) begin
          if (failures < 4)
            $display("MULTIPLIER FAIL %0dx%0d: %0d * %0d gives %0d, not %0d", WIDTH, WIDTH, $signed(multiplier),
                     $signed(multiplicand), $signed(product), expected);
          failures++;
        end
      end
    end
    $display("MULTIPLIER %0dx%0d: %0d pairs, %0d wrong", WIDTH, WIDTH, pairs, failures);
    done = 1'b1;
  end

endmodule

module kdp_tile_multiplier_tb;

  logic start;
  logic done8;
  logic done10;
  int failures8;
  int failures10;

  // the widths of the matrix and the equalizer, one after the other
  kdp_tile_multiplier_width_tb #(.WIDTH(8)) u_width8 (
    .start    (start),
    .done     (done8),
    .failures (failures8)
  );

  kdp_tile_multiplier_width_tb #(.WIDTH(10)) u_width10 (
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
      $error("BENCH FAIL multipliers: %0d wrong products at 8x8, %0d at 10x10", failures8, failures10);
    $finish;
  end

endmodule
