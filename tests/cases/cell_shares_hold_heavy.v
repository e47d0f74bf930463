// Synthesized netlist of the hold-heavy case
module t (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .QN(n1));
  AND2x2_ASAP7_75t_R u_and_0 (.A(n1), .B(n1), .Y(n2));
  AND2x2_ASAP7_75t_R u_and_1 (.A(n2), .B(n2), .Y(n3));
  AND2x2_ASAP7_75t_R u_and_2 (.A(n3), .B(n3), .Y(n4));
  AND2x2_ASAP7_75t_R u_and_3 (.A(n4), .B(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(n5), .QN(q));
endmodule
