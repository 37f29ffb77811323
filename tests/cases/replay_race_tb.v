`timescale 1ns/1ps
// One clock edge into tests/cases/replay_race.v out of reset
module replay_race_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg d = 1'b1;
  wire q_early;
  wire q_late;
  replay_race dut (.clk(clk), .rst_n(rst_n), .d(d), .q_early(q_early), .q_late(q_late));
  initial begin
    #5 rst_n = 1'b1;
    #5 clk = 1'b1;
    #5 $display("EDGE q_early %b q_late %b", q_early, q_late);
    $finish;
  end
endmodule
