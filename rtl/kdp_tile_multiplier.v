module kdp_tile_multiplier #(
  parameter WIDTH = 8
) (
  input  wire [WIDTH-1:0]   multiplier,
  input  wire [WIDTH-1:0]   multiplicand,
  output wire [2*WIDTH-1:0] product
);

  localparam DIGITS = (WIDTH + 1) / 2;
  localparam COLUMNS = 2 * WIDTH;
  localparam ROWS = DIGITS + 1;
  localparam SLOTS = ROWS;

  // bits of the partial product array, by row and column
  localparam ABSENT = 0;
  localparam PARTIAL = 1;
  localparam SIGN = 2;
  localparam INVERTED_SIGN = 3;
  localparam ONE = 4;
  localparam NEGATE = 5;

  // counts of the reduction plan, by stage and column
  localparam FIELD = 8;
  localparam STAGE_LIMIT = 8;
  localparam HEIGHT = 0;
  localparam FULL = 1;
  localparam HALF = 2;
  localparam PLAN_BITS = STAGE_LIMIT * COLUMNS * 3 * FIELD;

  // row i holds digit i times the multiplicand from column 2i, its sign bit
  // inverted with a one above it, and the negate bit of digit i - 1; row 0
  // extends its sign as s, s, ~s, and the last row holds the last negate bit.
  // The ones and inverted signs stand for the sign extension of every row
  // modulo 2^COLUMNS, so no row is extended to the top column.
  function integer layout;
    input integer row;
    input integer column;
    begin
      layout = ABSENT;
      if (row == DIGITS) begin
        if (column == 2 * DIGITS - 2)
          layout = NEGATE;
      end
      else if (column >= 2 * row && column < 2 * row + WIDTH)
        layout = PARTIAL;
      else if (column == 2 * row + WIDTH)
        layout = (row == 0) ? SIGN : INVERTED_SIGN;
      else if (row == 0) begin
        if (column == WIDTH + 1)
          layout = SIGN;
        else if (column == WIDTH + 2)
          layout = INVERTED_SIGN;
      end
      else if (column == 2 * row + WIDTH + 1)
        layout = ONE;
      else if (column == 2 * row - 2)
        layout = NEGATE;
    end
  endfunction

  // the row of the bit in a slot of a column before the reduction
  function integer source_row;
    input integer column;
    input integer slot;
    integer row;
    integer count;
    begin
      source_row = 0;
      count = 0;
      for (row = 0; row < ROWS; row = row + 1) begin
        if (layout(row, column) != ABSENT) begin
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
  // height of the series 2, 3, 4, 6, 9 that is below the tallest column, with
  // as few full and half adders as that takes. Carries out of the top column
  // are dropped, since the product is taken modulo 2^COLUMNS.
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
          if (layout(row, column) != ABSENT)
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

  wire [2*DIGITS:0] recoded;
  wire [DIGITS-1:0] one;
  wire [DIGITS-1:0] two;
  wire [DIGITS-1:0] negative;
  wire [DIGITS*(WIDTH+1)-1:0] partials;
  wire [ROWS*COLUMNS-1:0] rows;
  wire [COLUMNS*SLOTS-1:0] array;
  wire [COLUMNS-1:0] first;
  wire [COLUMNS-1:0] second;

  genvar bit_index;
  genvar digit;
  genvar row;
  genvar column;
  genvar stage;
  genvar slot;

  // multiplier with a zero below it, sign-extended to whole digits
  assign recoded[0] = 1'b0;

  generate
    for (bit_index = 0; bit_index < 2 * DIGITS; bit_index = bit_index + 1) begin : g_recoded
      assign recoded[bit_index+1] = multiplier[(bit_index < WIDTH) ? bit_index : WIDTH - 1];
    end
  endgenerate

  // radix-4 digits of the multiplier and their partial products; the
  // operand that changes least goes to the multiplier, so that the recoding
  // stays still while only the selection follows the multiplicand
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

  // partial product array
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_row
      for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
        localparam KIND = layout(row, column);

        if (KIND == PARTIAL) begin : g_partial
          assign rows[COLUMNS*row+column] = partials[(WIDTH+1)*row+column-2*row];
        end
        else if (KIND == SIGN) begin : g_sign
          assign rows[COLUMNS*row+column] = partials[(WIDTH+1)*row+WIDTH];
        end
        else if (KIND == INVERTED_SIGN) begin : g_inverted_sign
          assign rows[COLUMNS*row+column] = ~partials[(WIDTH+1)*row+WIDTH];
        end
        else if (KIND == ONE) begin : g_one
          assign rows[COLUMNS*row+column] = 1'b1;
        end
        else if (KIND == NEGATE) begin : g_negate
          assign rows[COLUMNS*row+column] = negative[row-1];
        end
        else begin : g_absent
          assign rows[COLUMNS*row+column] = 1'b0;
        end
      end
    end
  endgenerate

  // columns of the array as the first stage of the tree
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
      localparam COUNT = PLAN[field(0, column, HEIGHT) +: FIELD];

      for (slot = 0; slot < COUNT; slot = slot + 1) begin : g_slot
        localparam SOURCE = source_row(column, slot);

        assign array[SLOTS*column+slot] = rows[COLUMNS*SOURCE+column];
      end
    end
  endgenerate

  // each column of the next stage holds the bits that pass, then the sums
  // of its own adders, then the carries of the column below
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      wire [COLUMNS*SLOTS-1:0] inputs;
      wire [COLUMNS*SLOTS-1:0] outputs;

      if (stage == 0) begin : g_first
        assign inputs = array;
      end
      else begin : g_later
        assign inputs = g_stage[stage-1].outputs;
      end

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

  // two rows left, added by one carry-propagate adder
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_final
      localparam COUNT = PLAN[field(STAGES, column, HEIGHT) +: FIELD];

      if (COUNT > 0) begin : g_first
        assign first[column] = g_stage[STAGES-1].outputs[SLOTS*column];
      end
      else begin : g_first_zero
        assign first[column] = 1'b0;
      end

      if (COUNT > 1) begin : g_second
        assign second[column] = g_stage[STAGES-1].outputs[SLOTS*column+1];
      end
      else begin : g_second_zero
        assign second[column] = 1'b0;
      end
    end
  endgenerate

  assign product = first + second;

endmodule
