// Partition with one flop behind a clock buffer

module cau_part (clk, in_bit, out_bit);
  input clk;
  input in_bit;
  output out_bit;

  wire clk_leaf;

  BUFx4_ASAP7_75t_L clkbuf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L stage (.CLK(clk_leaf), .D(in_bit), .QN(out_bit));
endmodule
