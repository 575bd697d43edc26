// radix-4 digit of a two's-complement operand, with a zero below bit 0
function automatic int booth_digit(int operand, int position);
  bit [31:0] bits;
  bits = {operand[30:0], 1'b0};
  return -2 * int'(bits[2*position+2]) + int'(bits[2*position+1]) + int'(bits[2*position]);
endfunction

// digit values seen at each product of each tile, by position and value + 2;
// matrix products are numbered 4 * row + column, equalizer products
// 4 * phase + tap
class kdp_digit_record;
  bit counting;
  bit matrix_seen[SEGMENTS][16][4][5];
  bit tap_seen[SEGMENTS][16][5][5];
endclass

// the main bench's stimulus, model and checks, with runs that write taps and
// coefficients giving every digit value at every position of every product
class kdp_digit_bench extends kdp_bench;

  kdp_digit_record record;

  function new(virtual kdp_ports bench_ports);
    super.new(bench_ports);
    record = new();
  endfunction

  // +2 can't be formed at position 0, because the bit below the operand is zero
  function bit reachable(int position, int value);
    return !(position == 0 && value == 2);
  endfunction

  // Digits of the products that the next edge registers, read from the model
  // after this edge. A product counts only when it is the one non-zero term of
  // its sum, its multiplicand is a multiple of 16 (matrix) or 256 (equalizer)
  // and its sample is not at a limit, so that a change of any one digit moves
  // a DAC sample. A matrix product also needs taps 256, 0, 0, 0, which pass
  // its sample through unchanged.
  function void count_digits();
    int slice;
    int coefficient;
    int nonzero;
    int sample;
    int window[7];
    int tap;
    int value;
    if (!record.counting || !model.started || !model.word_advance)
      return;
    for (int s = 0; s < SEGMENTS; s++) begin

      // matrix
      nonzero = 0;
      for (int i = 0; i < 4; i++)
        nonzero += slice_of(model.tile_input, i) != 0;
      if (nonzero == 1 && model.taps[s][0] == 256 && model.taps[s][1] == 0 && model.taps[s][2] == 0 &&
          model.taps[s][3] == 0)
        for (int j = 0; j < 4; j++)
          for (int i = 0; i < 4; i++) begin
            slice = slice_of(model.tile_input, i);
            coefficient = slice_of(model.active[s][j], i);
            value = coefficient * slice / 16;
            if (slice != 0 && slice % 16 == 0 && value > -512 && value < 511 && model.active_defined[s][j])
              for (int d = 0; d < 4; d++)
                record.matrix_seen[s][4*j+i][d][booth_digit(coefficient, d) + 2] = 1;
          end

      // equalizer, with sample n of this cycle at window[3 + n] and the last
      // cycle's samples 1 to 3 below it
      for (int n = -3; n < 4; n++)
        window[3 + n] = n < 0 ? sample_of(model.history.value[s][n + 4]) : sample_of(model.matrix[2].value[s][n]);
      for (int p = 0; p < 4; p++) begin
        nonzero = 0;
        for (int k = 0; k < 4; k++)
          nonzero += window[3 + p - k] != 0;
        for (int k = 0; k < 4; k++) begin
          sample = window[3 + p - k];
          tap = model.taps[s][k];
          value = tap * sample / 256;
          if (nonzero == 1 && sample != 0 && sample % 256 == 0 && value > -512 && value < 511)
            for (int d = 0; d < 5; d++)
              record.tap_seen[s][4*p+k][d][booth_digit(tap, d) + 2] = 1;
        end
      end
    end
  endfunction

  // every digit value that can be formed, at every position of every product
  // of every tile, or the run fails with the first few that were not seen
  task check_digits(bit equalizer);
    int missing;
    int positions;
    bit seen;
    string kind;
    string product;
    missing = 0;
    positions = equalizer ? 5 : 4;
    kind = equalizer ? "equalizer" : "matrix";
    for (int s = 0; s < SEGMENTS; s++)
      for (int m = 0; m < 16; m++)
        for (int d = 0; d < positions; d++)
          for (int v = -2; v <= 2; v++) begin
            seen = equalizer ? record.tap_seen[s][m][d][v + 2] : record.matrix_seen[s][m][d][v + 2];
            if (reachable(d, v) && !seen) begin
              missing++;
              product = equalizer ? $sformatf("phase %0d tap %0d", m / 4, m % 4) :
                                    $sformatf("row %0d column %0d", m / 4, m % 4);
              if (missing <= MAX_REPORTS)
                $display("DIGIT MISSING tile %0d %s position %0d value %0d", s, product, d, v);
            end
          end
    if (missing > 0)
      fail($sformatf("%0d digit values of the %s products were not seen", missing, kind));
    $display("digits: every value at all %0d positions of the 16 %s products of all %0d tiles", positions, kind,
             SEGMENTS);
  endtask

  // power-up, every tap at 256, 0, 0, 0, then every row of every feeder
  task configure_rows(bit impulses);
    drive.fb_enable = 0;
    power_up(6);
    set_position(0);
    for (int t = 0; t < SEGMENTS; t++)
      for (int k = 0; k < 4; k++)
        write_tap(t, k, k == 0 ? 256 : 0);
    for (int s = 0; s < SEGMENTS; s++) begin
      send_config(8'h10 + 8'(s), 32'd0);
      for (int address = 0; address < 256; address++)
        send_config(8'h20 + 8'(s), impulses ? impulse_row(address) : digit_row(s, address));
    end
    set_offset(3);
    set_position(0);
    settle();
    drive.fb_enable = 1;
  endtask

  // coefficient runs

  // each value has a digit string of its own, and together they hold every
  // value at every position
  function int coefficient_value(int index);
    int values[11] = '{45, 30, -56, 99, -122, -128, 127, -1, 1, 85, -86};
    return values[index % 11];
  endfunction

  function bit [31:0] digit_row(int segment, int address);
    bit [31:0] row;
    for (int i = 0; i < 4; i++)
      row[8*i +: 8] = 8'(coefficient_value(address / 4 + 4 * (address % 4) + i + segment));
    return row;
  endfunction

  // one slice of 16, 32 or 48 of either sign, the column turning with each word
  function bit [31:0] column_word(int count);
    bit [31:0] word;
    int magnitude;
    magnitude = 16 * random_range(1, 3);
    word = 32'd0;
    word[8 * (count % 4) +: 8] = 8'(random_below(2) == 0 ? magnitude : -magnitude);
    return word;
  endfunction

  task run_coefficient_digits();
    configure_rows(0);
    for (int count = 0; count < 40; count++)
      send_data(column_word(count));
    record.counting = 1;
    for (int count = 40; count < 340; count++)
      send_data(column_word(count));
    record.counting = 0;
    stream(60);
    check_digits(0);
  endtask

  // tap runs

  // bucket b holds 64 in row b % 4 and column b / 4 % 4, so that a word of
  // slices +64 and -64 gives one sample of +256 or -256 in every cycle, in the
  // row that turns with the bucket
  function bit [31:0] impulse_row(int address);
    int bucket;
    bucket = address / 4;
    if (address % 4 != bucket % 4)
      return 32'd0;
    return 32'h40 << (8 * (bucket / 4 % 4));
  endfunction

  function bit [31:0] sign_word();
    bit [31:0] word;
    for (int i = 0; i < 4; i++)
      word[8*i +: 8] = random_below(2) == 0 ? 8'h40 : 8'hc0;
    return word;
  endfunction

  // tap values that together hold every digit value at every position,
  // without the limits 511 and -512 where a sample of +256 or -256 would saturate
  function int tap_value(int index);
    int values[13] = '{295, -331, -392, 394, 30, 256, -256, 341, -342, 510, -510, 1, -1};
    return values[index % 13];
  endfunction

  task run_tap_digits();
    configure_rows(1);

    // the words before the first tap writes fill the pipeline with impulses
    repeat (40)
      send_data(sign_word());
    record.counting = 1;
    for (int set = 0; set < 13; set++) begin
      for (int t = 0; t < SEGMENTS; t++)
        for (int k = 0; k < 4; k++)
          write_tap(t, k, tap_value(set + 3 * k + 5 * t));
      repeat (24)
        send_data(sign_word());
    end
    record.counting = 0;
    stream(60);
    check_digits(1);
  endtask

  task run_digits();
    drive.reset_n = 1;
    apply();

    case (test_name)
      "coefficient_digits": run_coefficient_digits();
      "tap_digits": run_tap_digits();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    step();
    $display("run %s seed %0d: %0d cycles, %0d advancing, %0d held, %0d samples checked, signature %h",
             test_name, seed, cycle, advancing_edges, held_edges, checked_samples, signature);
    if (errors > 0)
      fail($sformatf("%0d cycles differ from the model", errors));
    $display("BENCH PASS");
    $finish;
  endtask

endclass

module kdp_digit_tb;

  logic clk;
  real period_ns;
  wire [20:0] scan_out;
  kdp_digit_bench bench;

  kdp_ports ports (
    .clk(clk)
  );

  kdp_top dut (
    .clk(clk),
    .rst_n(ports.rst_n),
    .slice_data(ports.slice_data),
    .slice_tag(ports.slice_tag),
    .slice_valid(ports.slice_valid),
    .ctl_hold(ports.ctl_hold),
    .ctl_fb_enable(ports.ctl_fb_enable),
    .dac_word0(ports.dac_word0),
    .dac_word1(ports.dac_word1),
    .dac_word2(ports.dac_word2),
    .dac_word3(ports.dac_word3),
    .dac_word4(ports.dac_word4),
    .dac_word5(ports.dac_word5),
    .dac_valid(ports.dac_valid),
    .scan_en(1'b0),
    .scan_mode(ports.scan_mode),
    .scan_in(21'd0),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    real high_ns;
    period_ns = 7.407;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // watchdog on simulated time, for a run that stops stepping
  initial begin
    #1;
    #(period_ns * (kdp_bench::MAX_CYCLES + 100));
    $display("BENCH FAIL watchdog: the run did not finish in time");
    $finish;
  end

  // the bench steps at the falling edge, so at the rising edge the model
  // already holds the operands of the next edge
  always @(posedge clk)
    if (bench != null)
      bench.count_digits();

  initial begin
    bench = new(ports);
    bench.run_digits();
  end

endmodule
