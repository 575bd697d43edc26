module power_case (clk,
    rst_n,
    enable,
    d,
    q);
 input clk;
 input rst_n;
 input enable;
 input d;
 output q;

 wire clknet_0_clk;
 wire gated;
 wire clknet_leaf_0_gated;
 wire net1;
 wire net2;
 wire net3;
 wire state;
 wire low;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_slgcp_1 \u_core.gate  (.GATE(enable),
    .SCE(low),
    .CLK(clknet_0_clk),
    .GCLK(gated));
 sg13g2_buf_4 clkbuf_leaf_0_gated (.A(gated),
    .X(clknet_leaf_0_gated));
 sg13g2_tielo \u_core.tie  (.L_LO(low));
 sg13g2_buf_1 input1 (.A(d),
    .X(net1));
 sg13g2_dlygate4sd1_1 hold1 (.A(net1),
    .X(net2));
 sg13g2_sdfrbpq_1 \u_core.state$_DFF_PN0_  (.D(net2),
    .RESET_B(rst_n),
    .SCD(low),
    .SCE(low),
    .CLK(clknet_leaf_0_gated),
    .Q(state));
 sg13g2_inv_1 \u_core._1_  (.A(state),
    .Y(net3));
 sg13g2_buf_2 rebuffer1 (.A(net3),
    .X(q));
endmodule
