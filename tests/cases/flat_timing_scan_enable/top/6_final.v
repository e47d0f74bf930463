// Top with a scan flop, a clock gate and four one-flop partitions on one scan enable

module cau_top (scan_clk_top, scan_clk_p0, scan_clk_p1, scan_clk_p2, scan_clk_p3, scan_en, in_bit, out_bit);
  input scan_clk_top;
  input scan_clk_p0;
  input scan_clk_p1;
  input scan_clk_p2;
  input scan_clk_p3;
  input scan_en;
  input in_bit;
  output out_bit;

  wire clk_first;
  wire clk_last;
  wire clk_gated;
  wire enable_top;
  wire [4:0] chain;

  BUFx4_ASAP7_75t_L clkbuf_first (.A(scan_clk_top), .Y(clk_first));
  BUFx4_ASAP7_75t_L clkbuf_last (.A(scan_clk_top), .Y(clk_last));
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable_top));
  ICGx1_ASAP7_75t_L gate (.CLK(clk_last), .ENA(in_bit), .SE(enable_top), .GCLK(clk_gated));
  SDFHx1_ASAP7_75t_L first (.CLK(clk_first), .D(in_bit), .SE(enable_top), .SI(in_bit), .QN(chain[0]));
  cau_part u_part0 (.clk(scan_clk_p0), .scan_en(enable_top), .in_bit(chain[0]), .out_bit(chain[1]));
  cau_part u_part1 (.clk(scan_clk_p1), .scan_en(enable_top), .in_bit(chain[1]), .out_bit(chain[2]));
  cau_part u_part2 (.clk(scan_clk_p2), .scan_en(enable_top), .in_bit(chain[2]), .out_bit(chain[3]));
  cau_part u_part3 (.clk(scan_clk_p3), .scan_en(enable_top), .in_bit(chain[3]), .out_bit(chain[4]));
  SDFHx1_ASAP7_75t_L last (.CLK(clk_gated), .D(chain[4]), .SE(enable_top), .SI(chain[4]), .QN(out_bit));
endmodule
