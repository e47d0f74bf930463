// Partition with one flop behind three clock buffers

module cau_part (clk, in_bit, out_bit);
  input clk;
  input in_bit;
  output out_bit;

  wire [2:0] clk_tree;

  BUFx4_ASAP7_75t_L clkbuf0 (.A(clk), .Y(clk_tree[0]));
  BUFx4_ASAP7_75t_L clkbuf1 (.A(clk_tree[0]), .Y(clk_tree[1]));
  BUFx4_ASAP7_75t_L clkbuf2 (.A(clk_tree[1]), .Y(clk_tree[2]));
  DFFHQNx1_ASAP7_75t_L stage (.CLK(clk_tree[2]), .D(in_bit), .QN(out_bit));
endmodule
