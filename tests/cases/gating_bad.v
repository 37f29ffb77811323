// Small design with most flops ungated: the second child bypasses the root gate
module small_quad (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_buf;
  wire [3:0] stage;

  sg13g2_buf_1 u_clk_buf (.A(clk), .X(clk_buf));
  sg13g2_dfrbpq_1 u_flop0 (.CLK(clk_buf), .D(d), .RESET_B(1'b1), .Q(stage[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(clk_buf), .D(stage[0]), .RESET_B(1'b1), .Q(stage[1]));
  sg13g2_dfrbpq_1 u_flop2 (.CLK(clk), .D(stage[1]), .RESET_B(1'b1), .Q(stage[2]));
  sg13g2_dfrbpq_1 u_flop3 (.CLK(clk), .D(stage[2]), .RESET_B(1'b1), .Q(stage[3]));
  sg13g2_dfrbpq_1 u_flop4 (.CLK(clk), .D(stage[3]), .RESET_B(1'b1), .Q(q));
endmodule

module small_top (clk_tdc, en, d, q_top, q);
  input clk_tdc;
  input en;
  input d;
  output q_top;
  output [1:0] q;
  wire gclk;

  sg13g2_slgcp_1 u_root_gate (.CLK(clk_tdc), .GATE(en), .SCE(1'b0), .GCLK(gclk));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk_tdc), .D(d), .RESET_B(1'b1), .Q(q_top));
  small_quad u_quad0 (.clk(gclk), .d(d), .q(q[0]));
  small_quad u_quad1 (.clk(clk_tdc), .d(q_top), .q(q[1]));
endmodule
