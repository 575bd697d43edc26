module kdp_compressor_columns #(
  parameter ROWS = 3,
  parameter WIDTH = 18,
  parameter [ROWS*WIDTH-1:0] PRESENT = {ROWS*WIDTH{1'b1}},
  parameter FIELD = 8,
  parameter PLAN_BITS = 8,
  parameter [PLAN_BITS-1:0] PLAN = {PLAN_BITS{1'b0}},
  parameter STAGES = 1
) (
  input wire [ROWS*WIDTH-1:0]            rows,
  input wire [(STAGES+1)*ROWS*WIDTH-1:0] levels,
  input wire [WIDTH-1:0]                 sum_row,
  input wire [WIDTH-1:0]                 carry_row
);

  localparam SLOTS = ROWS;
  localparam LEVEL = WIDTH * SLOTS;

  // fields of the tree's plan
  localparam HEIGHT = 0;
  localparam FULL = 1;
  localparam HALF = 2;

  function integer planned;
    input integer stage;
    input integer column;
    input integer kind;
    begin
      planned = PLAN[((stage * WIDTH + column) * 3 + kind) * FIELD +: FIELD];
    end
  endfunction

  function automatic [6:0] ones;
    input [SLOTS-1:0] bits;
    input integer first;
    input integer last;
    integer slot;
    begin
      ones = 7'd0;
      for (slot = first; slot < last; slot = slot + 1)
        ones = ones + {6'd0, bits[slot]};
    end
  endfunction

  genvar level;
  genvar stage;
  genvar column;
  genvar row;
  genvar term;

  // bits that each level holds in each column, by the plan's heights
  generate
    for (level = 0; level <= STAGES; level = level + 1) begin : g_level
      for (column = 0; column < WIDTH; column = column + 1) begin : g_column
        wire [6:0] bits;

        assign bits = ones(levels[LEVEL*level+SLOTS*column+SLOTS-1:LEVEL*level+SLOTS*column], 0,
                           planned(level, column, HEIGHT));
      end
    end
  endgenerate

  // level 0 holds exactly the present bits of each column
  generate
    for (column = 0; column < WIDTH; column = column + 1) begin : g_rows
      wire [ROWS-1:0] present;

      for (row = 0; row < ROWS; row = row + 1) begin : g_row
        assign present[row] = rows[WIDTH*row+column] & PRESENT[WIDTH*row+column];
      end

      always @* begin
        assert (g_level[0].g_column[column].bits == ones(present, 0, ROWS));
      end
    end
  endgenerate

  // every stage keeps the count of each column, less twice its carries,
  // plus the carries that come up from the column below; only the parity
  // of the top column counts, since its carries fall out of the sum
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      for (column = 0; column < WIDTH; column = column + 1) begin : g_column
        localparam FULLS = planned(stage, column, FULL);
        localparam HALVES = planned(stage, column, HALF);
        localparam ADDERS = FULLS + HALVES;
        localparam PASSED = planned(stage, column, HEIGHT) - 3 * FULLS - 2 * HALVES;
        localparam REST = planned(stage + 1, column, HEIGHT) - PASSED - ADDERS;
        localparam ABOVE = (column < WIDTH - 1) ? planned(stage + 1, column + 1, HEIGHT) : ADDERS;
        localparam TERMS = ADDERS + PASSED + 1;
        localparam LOWER = LEVEL * stage + SLOTS * column;
        localparam HERE = LEVEL * (stage + 1) + SLOTS * column;
        localparam UPPER = LEVEL * (stage + 1) + SLOTS * (column + 1);

        // the plan must split both levels into whole groups, and no count
        // may wrap at 7 bits
        localparam [0:0] SPLIT = PASSED >= 0 && REST >= 0 && ABOVE >= ADDERS && 2 * ROWS < 128;

        wire [6:0] carries;
        wire [6:0] carried_in;
        wire [SLOTS-1:0] below;
        wire [SLOTS-1:0] here;
        wire [SLOTS-1:0] upper;

        assign below = levels[LOWER+SLOTS-1:LOWER];
        assign here = levels[HERE+SLOTS-1:HERE];

        // the carries of this column are the last slots of the next
        // column's planned height at the next level
        if (column < WIDTH - 1) begin : g_carries
          assign upper = levels[UPPER+SLOTS-1:UPPER];
          assign carries = ones(upper, ABOVE - ADDERS, ABOVE);
        end
        else begin : g_top
          assign upper = {SLOTS{1'b0}};
          assign carries = 7'd0;
        end

        if (column == 0) begin : g_bottom
          assign carried_in = 7'd0;
        end
        else begin : g_upper
          assign carried_in = g_stage[stage].g_column[column-1].carries;
        end

        // both sides are summed in the plan's groups, each adder's inputs
        // against its sum and carry, then the passed bits, then the
        // carries from below against the rest of the next level, so that
        // the solver meets equal partial sums
        for (term = 0; term < TERMS; term = term + 1) begin : g_term
          wire [6:0] left;
          wire [6:0] right;
          wire [6:0] left_total;
          wire [6:0] right_total;

          if (term < FULLS) begin : g_full
            assign left = ones(below, 3 * term, 3 * term + 3);
            assign right = ones(here, PASSED + term, PASSED + term + 1) +
                           (ones(upper, ABOVE - ADDERS + term, ABOVE - ADDERS + term + 1) << 1);
          end
          else if (term < ADDERS) begin : g_half
            assign left = ones(below, 3 * FULLS + 2 * (term - FULLS), 3 * FULLS + 2 * (term - FULLS) + 2);
            assign right = ones(here, PASSED + term, PASSED + term + 1) +
                           (ones(upper, ABOVE - ADDERS + term, ABOVE - ADDERS + term + 1) << 1);
          end
          else if (term < ADDERS + PASSED) begin : g_pass
            assign left = ones(below, 3 * FULLS + 2 * HALVES + term - ADDERS, 3 * FULLS + 2 * HALVES + term - ADDERS + 1);
            assign right = ones(here, term - ADDERS, term - ADDERS + 1);
          end
          else begin : g_rest
            assign left = carried_in;
            assign right = ones(here, PASSED + ADDERS, PASSED + ADDERS + REST);
          end

          if (term == 0) begin : g_first
            assign left_total = left;
            assign right_total = right;
          end
          else begin : g_next
            assign left_total = g_term[term-1].left_total + left;
            assign right_total = g_term[term-1].right_total + right;
          end
        end

        if (column < WIDTH - 1) begin : g_kept
          always @* begin
            assert (SPLIT && g_term[TERMS-1].left_total == g_term[TERMS-1].right_total);
          end
        end
        else begin : g_parity
          always @* begin
            assert (SPLIT && g_term[TERMS-1].left_total[0] == g_term[TERMS-1].right_total[0]);
          end
        end
      end
    end
  endgenerate

  // the two rows left are the last level
  generate
    for (column = 0; column < WIDTH; column = column + 1) begin : g_final
      always @* begin
        assert ({6'd0, sum_row[column]} + {6'd0, carry_row[column]} == g_level[STAGES].g_column[column].bits);
      end
    end
  endgenerate

endmodule

bind kdp_tile_compressor kdp_compressor_columns #(
  .ROWS      (ROWS),
  .WIDTH     (WIDTH),
  .PRESENT   (PRESENT),
  .FIELD     (FIELD),
  .PLAN_BITS (PLAN_BITS),
  .PLAN      (PLAN),
  .STAGES    (STAGES)
) u_columns (
  .rows      (rows),
  .levels    (levels),
  .sum_row   (sum_row),
  .carry_row (carry_row)
);
