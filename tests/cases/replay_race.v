// Two flops on one clock, the second's D the first's Q. The first takes its
// clock through one buffer and the second through twelve, all zero-delay in
// the replay, so the second must still capture the first's value from before
// the edge.
module replay_race (clk, rst_n, d, q_early, q_late);
  input clk, rst_n, d;
  output q_early, q_late;
  wire clk_early, low;
  wire clk_late1, clk_late2, clk_late3, clk_late4, clk_late5, clk_late6, clk_late7, clk_late8, clk_late9, clk_late10, clk_late11, clk_late12;
  sg13g2_buf_1 u_clk_early (.A(clk), .X(clk_early));
  sg13g2_buf_1 u_clk_late1 (.A(clk), .X(clk_late1));
  sg13g2_buf_1 u_clk_late2 (.A(clk_late1), .X(clk_late2));
  sg13g2_buf_1 u_clk_late3 (.A(clk_late2), .X(clk_late3));
  sg13g2_buf_1 u_clk_late4 (.A(clk_late3), .X(clk_late4));
  sg13g2_buf_1 u_clk_late5 (.A(clk_late4), .X(clk_late5));
  sg13g2_buf_1 u_clk_late6 (.A(clk_late5), .X(clk_late6));
  sg13g2_buf_1 u_clk_late7 (.A(clk_late6), .X(clk_late7));
  sg13g2_buf_1 u_clk_late8 (.A(clk_late7), .X(clk_late8));
  sg13g2_buf_1 u_clk_late9 (.A(clk_late8), .X(clk_late9));
  sg13g2_buf_1 u_clk_late10 (.A(clk_late9), .X(clk_late10));
  sg13g2_buf_1 u_clk_late11 (.A(clk_late10), .X(clk_late11));
  sg13g2_buf_1 u_clk_late12 (.A(clk_late11), .X(clk_late12));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_sdfrbpq_1 u_early (.CLK(clk_early), .D(d), .RESET_B(rst_n), .SCD(low), .SCE(low), .Q(q_early));
  sg13g2_sdfrbpq_1 u_late (.CLK(clk_late12), .D(q_early), .RESET_B(rst_n), .SCD(low), .SCE(low), .Q(q_late));
endmodule
