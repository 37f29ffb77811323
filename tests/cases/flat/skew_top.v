// Two-level test design with a divided clock and a one-register block
module skew_top (clk_tdc, in_data, in_spare, out_data, ret_data);
  input clk_tdc;
  input in_data;
  input in_spare;
  output out_data;
  output ret_data;

  wire clk_root;
  wire clk_rd;
  wire block_clk;
  wire phase;
  wire phase_n;
  wire high;
  wire low;
  wire launch_q;
  wire block_d;
  wire block_q;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_buf_4 u_root (.A(clk_tdc), .X(clk_root));

  sg13g2_dfrbpq_1 u_phase (.CLK(clk_root), .D(phase_n), .RESET_B(high), .Q(phase));
  sg13g2_inv_1 u_phase_inv (.A(phase), .Y(phase_n));
  sg13g2_slgcp_1 u_rd_gate (.CLK(clk_root), .GATE(phase), .SCE(low), .GCLK(clk_rd));

  sg13g2_dfrbpq_1 u_launch (.CLK(clk_root), .D(in_data), .RESET_B(high), .Q(launch_q));
  sg13g2_buf_2 u_block_clock (.A(clk_root), .X(block_clk));
  sg13g2_dlygate4sd3_1 u_hold_delay (.A(launch_q), .X(block_d));
  skew_block u_quad0 (.clk(block_clk), .d(block_d), .q(block_q));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk_rd), .D(block_q), .RESET_B(high), .Q(out_data));
  sg13g2_dfrbpq_1 u_return (.CLK(clk_root), .D(out_data), .RESET_B(high), .Q(ret_data));
endmodule
