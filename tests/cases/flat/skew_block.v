// Block of the two-level test design
module skew_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire high;
  wire clk_leaf;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_buf_1 u_leaf (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 u_stage (.CLK(clk_leaf), .D(d), .RESET_B(high), .Q(q));
endmodule
