// Synthesized netlist of the low-utilization case
module t (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire unused;

  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(clk), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R f3 (.CLK(clk), .D(n2), .QN(n3));
  DFFHQNx1_ASAP7_75t_R f4 (.CLK(clk), .D(n3), .QN(unused));
  assign q = n3;
endmodule
