// Partition with one scan flop behind a clock buffer

module cau_part (clk, scan_en, in_bit, out_bit);
  input clk;
  input scan_en;
  input in_bit;
  output out_bit;

  wire clk_leaf;
  wire enable_leaf;

  BUFx4_ASAP7_75t_L clkbuf (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable_leaf));
  SDFHx1_ASAP7_75t_L stage (.CLK(clk_leaf), .D(in_bit), .SE(enable_leaf), .SI(in_bit), .QN(out_bit));
endmodule
