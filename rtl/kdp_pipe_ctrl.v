module kdp_pipe_ctrl (
  input  wire clk,
  input  wire rst_n,
  input  wire advance,
  output reg  hold_q,
  output reg  read_valid
);

  // hold_q is the enable of the datapath; each tile group has a copy of it
  // that loads ~advance at the same edge, so the whole pipeline freezes
  // together and every stage is one cycle from a top register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
      read_valid <= 1'b0;
    end
    else begin
      hold_q <= ~advance;
      if (!hold_q)
        read_valid <= 1'b1;
    end
  end

endmodule
