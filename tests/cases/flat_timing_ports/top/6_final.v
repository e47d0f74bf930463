// Top with a port-to-port path and a register path into one output

module cau_top (clk_core, in_bit, in_direct, out_direct);
  input clk_core;
  input in_bit;
  input in_direct;
  output out_direct;

  wire [3:0] part_out;
  wire [2:0] slow;

  cau_part u_part0 (.clk(clk_core), .in_bit(in_bit), .out_bit(part_out[0]));
  INVx1_ASAP7_75t_R slow0 (.A(part_out[0]), .Y(slow[0]));
  cau_part u_part1 (.clk(clk_core), .in_bit(slow[0]), .out_bit(part_out[1]));
  INVx1_ASAP7_75t_R slow1 (.A(part_out[1]), .Y(slow[1]));
  cau_part u_part2 (.clk(clk_core), .in_bit(slow[1]), .out_bit(part_out[2]));
  INVx1_ASAP7_75t_R slow2 (.A(part_out[2]), .Y(slow[2]));
  cau_part u_part3 (.clk(clk_core), .in_bit(slow[2]), .out_bit(part_out[3]));
  AND2x2_ASAP7_75t_R merge (.A(in_direct), .B(part_out[3]), .Y(out_direct));
endmodule
