// Partition with one flop

module cau_part (clk, in_bit, out_bit);
  input clk;
  input in_bit;
  output out_bit;

  DFFHQNx1_ASAP7_75t_L stage (.CLK(clk), .D(in_bit), .QN(out_bit));
endmodule
