import kdp_model_pkg::sample_of;
import kdp_tile_model_pkg::*;

module kdp_tile_idle_tb;

  localparam int CYCLES = 3000;

  logic clk = 1'b0;
  real period_ns;
  logic rst_n;
  logic hold;
  logic [31:0] bcast_data;
  logic bcast_valid;
  logic [31:0] coef_data;
  logic [1:0] coef_index;
  logic coef_load;
  logic coef_swap;
  logic tap_write;
  logic [1:0] tap_index;
  logic [9:0] tap_data;
  logic [39:0] seg_data;
  logic seg_valid;
  wire [2:0] scan_out;

  kdp_tile_model model;
  tile_inputs_t inputs;
  longint unsigned random_state;
  int cycle;
  int checked;
  int errors;
  int tap_writes;
  int held;

  kdp_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .bcast_data (bcast_data),
    .bcast_valid(bcast_valid),
    .coef_data  (coef_data),
    .coef_index (coef_index),
    .coef_load  (coef_load),
    .coef_swap  (coef_swap),
    .tap_write  (tap_write),
    .tap_index  (tap_index),
    .tap_data   (tap_data),
    .seg_data   (seg_data),
    .seg_valid  (seg_valid),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (3'd0),
    .scan_out   (scan_out)
  );

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16]);
  endfunction

  // outputs of the last rising edge against the model, which must give zero
  task automatic check_outputs();
    if (!model.started())
      return;
    checked++;
    if (model.seg_data() !== 40'd0)
      $error("BENCH FAIL idle cycle %0d: the model gives a non-zero word %h", cycle, model.seg_data());
    if (seg_data === model.seg_data() && seg_valid === model.seg_valid())
      return;
    errors++;
    if (errors <= 8)
      for (int j = 0; j < 4; j++)
        if (seg_data[10*j +: 10] !== model.seg_data()[10*j +: 10])
          $display("MISMATCH idle cycle %0d sample %0d expected %0d got %0d", cycle, j,
                   sample_of(model.seg_data()[10*j +: 10]), sample_of(seg_data[10*j +: 10]));
  endtask

  // zero slices, with holds, idle cycles, matrix loads and swaps, and
  // full-range tap writes at every index
  function automatic void pick_inputs();
    inputs = '0;
    inputs.reset_n = !(cycle >= 3 && cycle < 9);
    inputs.hold = random_next() % 10 == 0;
    inputs.bcast_valid = random_next() % 8 != 0;
    inputs.coef_index = 2'(random_next());
    inputs.coef_load = random_next() % 2;
    inputs.coef_data = random_next();
    inputs.coef_swap = inputs.coef_load && inputs.coef_index == 0 && random_next() % 4 == 0;
    inputs.tap_write = random_next() % 20 == 0;
    inputs.tap_index = 2'(random_next());
    inputs.tap_data = 10'(random_next());
  endfunction

  initial begin
    period_ns = 7.407;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    model = new();
    random_state = 64'h2545f4914f6cdd1d;
    inputs = '0;
    inputs.reset_n = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
      pick_inputs();
      rst_n = inputs.reset_n;
      hold = inputs.hold;
      bcast_data = inputs.bcast_data;
      bcast_valid = inputs.bcast_valid;
      coef_data = inputs.coef_data;
      coef_index = inputs.coef_index;
      coef_load = inputs.coef_load;
      coef_swap = inputs.coef_swap;
      tap_write = inputs.tap_write;
      tap_index = inputs.tap_index;
      tap_data = inputs.tap_data;
      model.clock_edge(inputs);
      held += inputs.hold;
      tap_writes += inputs.tap_write && inputs.reset_n;
    end
    $display("idle: %0d cycles, %0d held, %0d tap writes, %0d words checked, %0d differ from the model",
             cycle, held, tap_writes, checked, errors);
    if (errors == 0 && checked > CYCLES - 20)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL idle: %0d of %0d words differ from the model", errors, checked);
    $finish;
  end

endmodule
