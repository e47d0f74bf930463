// Synthesized netlist of the tree case
module t (clk, scan_en, d, si, q);
  input clk;
  input scan_en;
  input d;
  input si;
  output q;
  wire n0;
  wire n1;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(si), .QN(n0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n1), .SE(scan_en), .SI(n0), .QN(q));
  AND2x2_ASAP7_75t_R u_and (.A(n0), .B(n0), .Y(n1));
endmodule
