// Top with a gather register on each output port and four one-flop partitions

module cau_top (clk_core, in_bit, agg_valid, agg_data);
  input clk_core;
  input in_bit;
  output agg_valid;
  output [1:0] agg_data;

  wire clk_top;
  wire [3:0] part_out;
  wire [2:0] slow;
  wire [2:0] gather_q;

  BUFx4_ASAP7_75t_L clkbuf_top (.A(clk_core), .Y(clk_top));
  cau_part u_part0 (.clk(clk_core), .in_bit(in_bit), .out_bit(part_out[0]));
  INVx1_ASAP7_75t_R slow0 (.A(part_out[0]), .Y(slow[0]));
  cau_part u_part1 (.clk(clk_core), .in_bit(slow[0]), .out_bit(part_out[1]));
  INVx1_ASAP7_75t_R slow1 (.A(part_out[1]), .Y(slow[1]));
  cau_part u_part2 (.clk(clk_core), .in_bit(slow[1]), .out_bit(part_out[2]));
  INVx1_ASAP7_75t_R slow2 (.A(part_out[2]), .Y(slow[2]));
  cau_part u_part3 (.clk(clk_core), .in_bit(slow[2]), .out_bit(part_out[3]));
  DFFHQNx1_ASAP7_75t_L gather_valid (.CLK(clk_top), .D(part_out[1]), .QN(gather_q[0]));
  DFFHQNx1_ASAP7_75t_L gather_data0 (.CLK(clk_top), .D(part_out[2]), .QN(gather_q[1]));
  DFFHQNx1_ASAP7_75t_L gather_data1 (.CLK(clk_top), .D(part_out[3]), .QN(gather_q[2]));
  BUFx2_ASAP7_75t_L output0 (.A(gather_q[0]), .Y(agg_valid));
  BUFx2_ASAP7_75t_L output1 (.A(gather_q[1]), .Y(agg_data[0]));
  BUFx2_ASAP7_75t_L output2 (.A(gather_q[2]), .Y(agg_data[1]));
endmodule
