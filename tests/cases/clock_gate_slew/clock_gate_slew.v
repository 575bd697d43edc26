module clock_gate_slew (clk, enable, scan_en, scan_mode, rst_n, data_in, data_out);
  input clk;
  input enable;
  input scan_en;
  input scan_mode;
  input rst_n;
  input [1:0] data_in;
  output [1:0] data_out;

  wire clk_root;
  wire clk_trunk;
  wire clk_gated;
  wire clk_leaf;
  wire clk_muxed;
  wire clk_middle;
  wire clk_flop;

  sg13g2_buf_8 u_root (.A(clk), .X(clk_root));
  sg13g2_buf_1 u_trunk (.A(clk_root), .X(clk_trunk));
  sg13g2_slgcp_1 u_gate (.GATE(enable), .SCE(scan_en), .CLK(clk_trunk), .GCLK(clk_gated));
  sg13g2_buf_4 u_leaf (.A(clk_gated), .X(clk_leaf));
  sg13g2_mux2_1 u_bypass (.A0(clk_leaf), .A1(clk_root), .S(scan_mode), .X(clk_muxed));
  sg13g2_inv_4 u_first (.A(clk_muxed), .Y(clk_middle));
  sg13g2_inv_4 u_second (.A(clk_middle), .Y(clk_flop));
  sg13g2_dfrbpq_1 u_flop0 (.D(data_in[0]), .RESET_B(rst_n), .CLK(clk_flop), .Q(data_out[0]));
  sg13g2_dfrbpq_1 u_flop1 (.D(data_in[1]), .RESET_B(rst_n), .CLK(clk_flop), .Q(data_out[1]));
endmodule
