module kdp_tile_compressor #(
  parameter ROWS = 3,
  parameter WIDTH = 18,
  parameter [ROWS*WIDTH-1:0] PRESENT = {ROWS*WIDTH{1'b1}}
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum_row,
  output wire [WIDTH-1:0]      carry_row
);

  localparam COLUMNS = WIDTH;
  localparam SLOTS = ROWS;

  // counts of the reduction plan, by stage and column
  localparam FIELD = 8;
  localparam STAGE_LIMIT = 10;
  localparam HEIGHT = 0;
  localparam FULL = 1;
  localparam HALF = 2;
  localparam PLAN_BITS = STAGE_LIMIT * COLUMNS * 3 * FIELD;

  // the row of the bit in a slot of a column; bits that are not present
  // take no slot
  function integer source_row;
    input integer column;
    input integer slot;
    integer row;
    integer count;
    begin
      source_row = 0;
      count = 0;
      for (row = 0; row < ROWS; row = row + 1) begin
        if (PRESENT[WIDTH*row+column]) begin
          if (count == slot)
            source_row = row;
          count = count + 1;
        end
      end
    end
  endfunction

  function integer field;
    input integer stage;
    input integer column;
    input integer kind;
    begin
      field = ((stage * COLUMNS + column) * 3 + kind) * FIELD;
    end
  endfunction

  // dadda reduction: each stage brings every column down to the largest
  // height of the series 2, 3, 4, 6, 9, 13, 19, 28 that is below the tallest
  // column, with as few full and half adders as that takes. Carries out of
  // the top column are dropped, since the sum is taken modulo 2^WIDTH.
  function [PLAN_BITS-1:0] plan;
    input integer stages;
    integer stage;
    integer column;
    integer row;
    integer height;
    integer tallest;
    integer target;
    integer carries;
    integer reduction;
    integer full;
    integer half;
    begin
      plan = {PLAN_BITS{1'b0}};
      for (column = 0; column < COLUMNS; column = column + 1) begin
        height = 0;
        for (row = 0; row < ROWS; row = row + 1) begin
          if (PRESENT[WIDTH*row+column])
            height = height + 1;
        end
        plan[field(0, column, HEIGHT) +: FIELD] = height[FIELD-1:0];
      end
      for (stage = 0; stage < stages - 1; stage = stage + 1) begin
        tallest = 0;
        for (column = 0; column < COLUMNS; column = column + 1) begin
          height = plan[field(stage, column, HEIGHT) +: FIELD];
          if (height > tallest)
            tallest = height;
        end
        target = 2;
        while (target * 3 / 2 < tallest)
          target = target * 3 / 2;
        carries = 0;
        for (column = 0; column < COLUMNS; column = column + 1) begin
          height = plan[field(stage, column, HEIGHT) +: FIELD];
          reduction = height + carries - target;
          full = 0;
          half = 0;
          if (reduction > 0) begin
            full = reduction / 2;
            half = reduction % 2;
          end
          plan[field(stage, column, FULL) +: FIELD] = full[FIELD-1:0];
          plan[field(stage, column, HALF) +: FIELD] = half[FIELD-1:0];
          height = height - 2 * full - half + carries;
          plan[field(stage + 1, column, HEIGHT) +: FIELD] = height[FIELD-1:0];
          carries = full + half;
        end
      end
    end
  endfunction

  function integer stage_count;
    input [PLAN_BITS-1:0] counts;
    integer stage;
    integer column;
    integer tallest;
    begin
      stage_count = STAGE_LIMIT - 1;
      for (stage = STAGE_LIMIT - 1; stage >= 0; stage = stage - 1) begin
        tallest = 0;
        for (column = 0; column < COLUMNS; column = column + 1) begin
          if (counts[field(stage, column, HEIGHT) +: FIELD] > tallest)
            tallest = counts[field(stage, column, HEIGHT) +: FIELD];
        end
        if (tallest <= 2)
          stage_count = stage;
      end
    end
  endfunction

  localparam [PLAN_BITS-1:0] PLAN = plan(STAGE_LIMIT);
  localparam STAGES = stage_count(PLAN);
  localparam LEVEL = COLUMNS * SLOTS;

  // level 0 holds the present bits of each column, level s + 1 the outputs
  // of stage s
  wire [(STAGES+1)*LEVEL-1:0] levels;

  genvar column;
  genvar stage;
  genvar slot;

  // columns of the rows as the first level
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
      localparam COUNT = PLAN[field(0, column, HEIGHT) +: FIELD];

      for (slot = 0; slot < COUNT; slot = slot + 1) begin : g_slot
        localparam SOURCE = source_row(column, slot);

        assign levels[SLOTS*column+slot] = rows[WIDTH*SOURCE+column];
      end
    end
  endgenerate

  // each column of the next level holds the bits that pass, then the sums
  // of its own adders, then the carries of the column below
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      wire [LEVEL-1:0] inputs;
      wire [LEVEL-1:0] outputs;

      assign inputs = levels[LEVEL*stage+LEVEL-1:LEVEL*stage];
      assign levels[LEVEL*(stage+1)+LEVEL-1:LEVEL*(stage+1)] = outputs;

      for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
        localparam COUNT = PLAN[field(stage, column, HEIGHT) +: FIELD];
        localparam FULLS = PLAN[field(stage, column, FULL) +: FIELD];
        localparam HALVES = PLAN[field(stage, column, HALF) +: FIELD];
        localparam PASSED = COUNT - 3 * FULLS - 2 * HALVES;
        localparam HERE = SLOTS * column;
        localparam SUMS = HERE + PASSED;
        localparam ABOVE = (column < COLUMNS - 1) ? PLAN[field(stage + 1, column + 1, HEIGHT) +: FIELD] : 0;
        localparam CARRIES = SLOTS * (column + 1) + ABOVE - FULLS - HALVES;

        for (slot = 0; slot < PASSED; slot = slot + 1) begin : g_pass
          assign outputs[HERE+slot] = inputs[HERE+3*FULLS+2*HALVES+slot];
        end

        for (slot = 0; slot < FULLS; slot = slot + 1) begin : g_full
          wire a;
          wire b;
          wire c;

          assign a = inputs[HERE+3*slot];
          assign b = inputs[HERE+3*slot+1];
          assign c = inputs[HERE+3*slot+2];
          assign outputs[SUMS+slot] = a ^ b ^ c;
          if (column < COLUMNS - 1) begin : g_carry
            assign outputs[CARRIES+slot] = (a & b) | (c & (a ^ b));
          end
        end

        for (slot = 0; slot < HALVES; slot = slot + 1) begin : g_half
          wire a;
          wire b;

          assign a = inputs[HERE+3*FULLS+2*slot];
          assign b = inputs[HERE+3*FULLS+2*slot+1];
          assign outputs[SUMS+FULLS+slot] = a ^ b;
          if (column < COLUMNS - 1) begin : g_carry
            assign outputs[CARRIES+FULLS+slot] = a & b;
          end
        end
      end
    end
  endgenerate

  // the two rows left
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_final
      localparam COUNT = PLAN[field(STAGES, column, HEIGHT) +: FIELD];

      if (COUNT > 0) begin : g_sum
        assign sum_row[column] = levels[LEVEL*STAGES+SLOTS*column];
      end
      else begin : g_sum_zero
        assign sum_row[column] = 1'b0;
      end

      if (COUNT > 1) begin : g_carry
        assign carry_row[column] = levels[LEVEL*STAGES+SLOTS*column+1];
      end
      else begin : g_carry_zero
        assign carry_row[column] = 1'b0;
      end
    end
  endgenerate

endmodule
