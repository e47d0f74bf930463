// Synthesized netlist of the spare cell case
module t (clk, d, q, so);
  input clk;
  input d;
  output q;
  output so;
  wire n0;
  wire n1;
  wire q;

  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(n1), .QN(q));
  AND2x2_ASAP7_75t_R u_and (.A(n0), .B(n0), .Y(n1));
endmodule
