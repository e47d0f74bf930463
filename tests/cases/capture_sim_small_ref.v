// Capture case before stitching, small

module capture_case (test_mode, scan_en, scan_clk_top, scan_clk_p0, scan_clk_p1, scan_clk_p2, scan_clk_p3, scan_in, scan_out);
  input test_mode;
  input scan_en;
  input scan_clk_top;
  input scan_clk_p0;
  input scan_clk_p1;
  input scan_clk_p2;
  input scan_clk_p3;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire [7:0] q0, q1, d1, seg0, seg1, seg2, seg3;
  wire dout0, dout1, dout2, dout3;

  NAND2xp33_ASAP7_75t_R g0 (.A(q0[0]), .B(test_mode), .Y(d1[0]));
  NAND2xp33_ASAP7_75t_R g1 (.A(q0[1]), .B(test_mode), .Y(d1[1]));
  NAND2xp33_ASAP7_75t_R g2 (.A(q0[2]), .B(test_mode), .Y(d1[2]));
  NAND2xp33_ASAP7_75t_R g3 (.A(q0[3]), .B(test_mode), .Y(d1[3]));
  NAND2xp33_ASAP7_75t_R g4 (.A(q0[4]), .B(test_mode), .Y(d1[4]));
  NAND2xp33_ASAP7_75t_R g5 (.A(q0[5]), .B(test_mode), .Y(d1[5]));
  NAND2xp33_ASAP7_75t_R g6 (.A(q0[6]), .B(test_mode), .Y(d1[6]));
  NAND2xp33_ASAP7_75t_R g7 (.A(q0[7]), .B(test_mode), .Y(d1[7]));

  DFFHQNx1_ASAP7_75t_R t0_0 (.CLK(scan_clk_top), .D(dout3), .QN(q0[0]));
  DFFHQNx1_ASAP7_75t_R t0_1 (.CLK(scan_clk_top), .D(d1[0]), .QN(q1[0]));
  DFFHQNx1_ASAP7_75t_R t1_0 (.CLK(scan_clk_top), .D(dout3), .QN(q0[1]));
  DFFHQNx1_ASAP7_75t_R t1_1 (.CLK(scan_clk_top), .D(d1[1]), .QN(q1[1]));
  DFFHQNx1_ASAP7_75t_R t2_0 (.CLK(scan_clk_top), .D(dout3), .QN(q0[2]));
  DFFHQNx1_ASAP7_75t_R t2_1 (.CLK(scan_clk_top), .D(d1[2]), .QN(q1[2]));
  DFFHQNx1_ASAP7_75t_R t3_0 (.CLK(scan_clk_top), .D(dout3), .QN(q0[3]));
  DFFHQNx1_ASAP7_75t_R t3_1 (.CLK(scan_clk_top), .D(d1[3]), .QN(q1[3]));
  DFFHQNx1_ASAP7_75t_R t4_0 (.CLK(scan_clk_top), .D(dout3), .QN(q0[4]));
  DFFHQNx1_ASAP7_75t_R t4_1 (.CLK(scan_clk_top), .D(d1[4]), .QN(q1[4]));
  DFFHQNx1_ASAP7_75t_R t5_0 (.CLK(scan_clk_top), .D(dout3), .QN(q0[5]));
  DFFHQNx1_ASAP7_75t_R t5_1 (.CLK(scan_clk_top), .D(d1[5]), .QN(q1[5]));
  DFFHQNx1_ASAP7_75t_R t6_0 (.CLK(scan_clk_top), .D(dout3), .QN(q0[6]));
  DFFHQNx1_ASAP7_75t_R t6_1 (.CLK(scan_clk_top), .D(d1[6]), .QN(q1[6]));
  DFFHQNx1_ASAP7_75t_R t7_0 (.CLK(scan_clk_top), .D(dout3), .QN(q0[7]));
  DFFHQNx1_ASAP7_75t_R t7_1 (.CLK(scan_clk_top), .D(d1[7]), .QN(q1[7]));

  capture_case_part u_part0 (.clk(scan_clk_p0), .scan_en(scan_en), .din(q1[0]), .dout(dout0), .scan_in(8'd0), .scan_out(seg0));
  capture_case_part u_part1 (.clk(scan_clk_p1), .scan_en(scan_en), .din(dout0), .dout(dout1), .scan_in(8'd0), .scan_out(seg1));
  capture_case_part u_part2 (.clk(scan_clk_p2), .scan_en(scan_en), .din(dout1), .dout(dout2), .scan_in(8'd0), .scan_out(seg2));
  capture_case_part u_part3 (.clk(scan_clk_p3), .scan_en(scan_en), .din(dout2), .dout(dout3), .scan_in(8'd0), .scan_out(seg3));
  assign scan_out = 8'd0;
endmodule

module capture_case_part (clk, scan_en, din, dout, scan_in, scan_out);
  input clk;
  input scan_en;
  input din;
  output dout;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire [7:0] q0, q1, d0, d1;

  NAND2xp33_ASAP7_75t_R g0 (.A(q0[0]), .B(q1[0]), .Y(d0[0]));
  NAND2xp33_ASAP7_75t_R g1 (.A(q0[1]), .B(q1[1]), .Y(d0[1]));
  NAND2xp33_ASAP7_75t_R g2 (.A(q0[2]), .B(q1[2]), .Y(d0[2]));
  NAND2xp33_ASAP7_75t_R g3 (.A(q0[3]), .B(q1[3]), .Y(d0[3]));
  NAND2xp33_ASAP7_75t_R g4 (.A(q0[4]), .B(q1[4]), .Y(d0[4]));
  NAND2xp33_ASAP7_75t_R g5 (.A(q0[5]), .B(q1[5]), .Y(d0[5]));
  NAND2xp33_ASAP7_75t_R g6 (.A(q0[6]), .B(q1[6]), .Y(d0[6]));
  NAND2xp33_ASAP7_75t_R g7 (.A(q0[7]), .B(q1[7]), .Y(d0[7]));
  XOR2xp5_ASAP7_75t_R x0 (.A(q0[0]), .B(din), .Y(d1[0]));
  XOR2xp5_ASAP7_75t_R x1 (.A(q0[1]), .B(din), .Y(d1[1]));
  XOR2xp5_ASAP7_75t_R x2 (.A(q0[2]), .B(din), .Y(d1[2]));
  XOR2xp5_ASAP7_75t_R x3 (.A(q0[3]), .B(din), .Y(d1[3]));
  XOR2xp5_ASAP7_75t_R x4 (.A(q0[4]), .B(din), .Y(d1[4]));
  XOR2xp5_ASAP7_75t_R x5 (.A(q0[5]), .B(din), .Y(d1[5]));
  XOR2xp5_ASAP7_75t_R x6 (.A(q0[6]), .B(din), .Y(d1[6]));
  XOR2xp5_ASAP7_75t_R x7 (.A(q0[7]), .B(din), .Y(d1[7]));
  BUFx2_ASAP7_75t_R b0 (.A(q1[7]), .Y(dout));

  DFFHQNx1_ASAP7_75t_R f0_0 (.CLK(clk), .D(d0[0]), .QN(q0[0]));
  DFFHQNx1_ASAP7_75t_L f0_1 (.CLK(clk), .D(d1[0]), .QN(q1[0]));
  DFFHQNx1_ASAP7_75t_R f1_0 (.CLK(clk), .D(d0[1]), .QN(q0[1]));
  DFFHQNx1_ASAP7_75t_L f1_1 (.CLK(clk), .D(d1[1]), .QN(q1[1]));
  DFFHQNx1_ASAP7_75t_R f2_0 (.CLK(clk), .D(d0[2]), .QN(q0[2]));
  DFFHQNx1_ASAP7_75t_L f2_1 (.CLK(clk), .D(d1[2]), .QN(q1[2]));
  DFFHQNx1_ASAP7_75t_R f3_0 (.CLK(clk), .D(d0[3]), .QN(q0[3]));
  DFFHQNx1_ASAP7_75t_L f3_1 (.CLK(clk), .D(d1[3]), .QN(q1[3]));
  DFFHQNx1_ASAP7_75t_R f4_0 (.CLK(clk), .D(d0[4]), .QN(q0[4]));
  DFFHQNx1_ASAP7_75t_L f4_1 (.CLK(clk), .D(d1[4]), .QN(q1[4]));
  DFFHQNx1_ASAP7_75t_R f5_0 (.CLK(clk), .D(d0[5]), .QN(q0[5]));
  DFFHQNx1_ASAP7_75t_L f5_1 (.CLK(clk), .D(d1[5]), .QN(q1[5]));
  DFFHQNx1_ASAP7_75t_R f6_0 (.CLK(clk), .D(d0[6]), .QN(q0[6]));
  DFFHQNx1_ASAP7_75t_L f6_1 (.CLK(clk), .D(d1[6]), .QN(q1[6]));
  DFFHQNx1_ASAP7_75t_R f7_0 (.CLK(clk), .D(d0[7]), .QN(q0[7]));
  DFFHQNx1_ASAP7_75t_L f7_1 (.CLK(clk), .D(d1[7]), .QN(q1[7]));
  assign scan_out = 8'd0;
endmodule
