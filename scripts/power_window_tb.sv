module power_window_tb;

  kdp_tb bench ();

  import "DPI-C" function void power_trace_close();

  int window_from;
  int window_cycles;
  string trace_stop;
  int edges;
  int held;
  int idle;
  int tile_held;
  int last_held;
  logic [5:0] tile_hold;

  initial begin
    window_from = 3000;
    window_cycles = 3000;
    trace_stop = "finish";
    void'($value$plusargs("window_from=%d", window_from));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("trace_stop=%s", trace_stop));
  end

  assign tile_hold = {bench.dut.u_tile5.hold, bench.dut.u_tile4.hold, bench.dut.u_tile3.hold,
                      bench.dut.u_tile2.hold, bench.dut.u_tile1.hold, bench.dut.u_tile0.hold};

  // an edge of the window counts as held where the tiles see hold, the port
  // asserts it or a configuration word arrives
  always @(posedge bench.clk) begin
    edges = edges + 1;
    if (tile_hold !== 6'd0) begin
      tile_held = tile_held + 1;
      last_held = edges;
    end
    if (edges > window_from && edges <= window_from + window_cycles) begin
      if (tile_hold !== 6'd0 || bench.dut.ctl_hold !== 1'b0 || (bench.dut.slice_valid !== 1'b0 && bench.dut.slice_tag !== 8'd0))
        held = held + 1;
      if (bench.dut.slice_valid !== 1'b1)
        idle = idle + 1;
    end
  end

  // the trace ends between two rising edges, when the bench has driven the
  // inputs of the next one
  always @(negedge bench.clk) begin
    if (edges == window_from + window_cycles)
      $display("POWER WINDOW edges %0d to %0d: %0d cycles, %0d held, %0d with valid low",
               window_from + 1, edges, window_cycles, held, idle);
    if ((trace_stop == "start" && edges == window_from) || (trace_stop == "end" && edges == window_from + window_cycles))
      power_trace_close();
  end

  final
    $display("POWER HOLD %0d edges with the tiles held, the last at edge %0d", tile_held, last_held);

endmodule
