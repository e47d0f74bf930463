// Small block with ports of every class

module timing_model_small (clk_core, cost_valid, cost_data, agg_valid, agg_data, aff_valid, aff_data, aff_ready,
  hsel, hready, hwrite, haddr, hreadyout, hresp, hrdata, tms, tdi, tdo, tdo_en, scan_in, scan_en, scan_out);
  input clk_core;
  input cost_valid;
  input [1:0] cost_data;
  output agg_valid;
  output [1:0] agg_data;
  input aff_valid;
  input [1:0] aff_data;
  output aff_ready;
  input hsel;
  input hready;
  input hwrite;
  input [1:0] haddr;
  output hreadyout;
  output hresp;
  output [1:0] hrdata;
  input tms;
  input tdi;
  output tdo;
  output tdo_en;
  input [1:0] scan_in;
  input scan_en;
  output [1:0] scan_out;

  wire [11:0] d;
  wire [11:0] q;
  wire tdi_sampled;

  // cost stream to aggregated stream
  BUFx2_ASAP7_75t_L in_cost_valid (.A(cost_valid), .Y(d[0]));
  BUFx2_ASAP7_75t_L in_cost_data0 (.A(cost_data[0]), .Y(d[1]));
  BUFx2_ASAP7_75t_L in_cost_data1 (.A(cost_data[1]), .Y(d[2]));
  DFFHQNx1_ASAP7_75t_L agg_valid_reg (.CLK(clk_core), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L agg_data0_reg (.CLK(clk_core), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L agg_data1_reg (.CLK(clk_core), .D(d[2]), .QN(q[2]));
  BUFx2_ASAP7_75t_L out_agg_valid (.A(q[0]), .Y(agg_valid));
  BUFx2_ASAP7_75t_L out_agg_data0 (.A(q[1]), .Y(agg_data[0]));
  BUFx2_ASAP7_75t_L out_agg_data1 (.A(q[2]), .Y(agg_data[1]));

  // affinity stream and AHB-Lite
  BUFx2_ASAP7_75t_L in_aff_valid (.A(aff_valid), .Y(d[3]));
  AND2x2_ASAP7_75t_L in_hready (.A(hsel), .B(hready), .Y(d[4]));
  BUFx2_ASAP7_75t_L in_hwrite (.A(hwrite), .Y(d[5]));
  AND2x2_ASAP7_75t_L in_haddr0 (.A(haddr[0]), .B(aff_data[0]), .Y(d[6]));
  AND2x2_ASAP7_75t_L in_haddr1 (.A(haddr[1]), .B(aff_data[1]), .Y(d[7]));
  DFFHQNx1_ASAP7_75t_L aff_ready_reg (.CLK(clk_core), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L hreadyout_reg (.CLK(clk_core), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L hresp_reg (.CLK(clk_core), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L hrdata0_reg (.CLK(clk_core), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L hrdata1_reg (.CLK(clk_core), .D(d[7]), .QN(q[7]));
  BUFx2_ASAP7_75t_L out_aff_ready (.A(q[3]), .Y(aff_ready));
  BUFx2_ASAP7_75t_L out_hreadyout (.A(q[4]), .Y(hreadyout));
  BUFx2_ASAP7_75t_L out_hresp (.A(q[5]), .Y(hresp));
  BUFx2_ASAP7_75t_L out_hrdata0 (.A(q[6]), .Y(hrdata[0]));
  // Read data through a gate whose A and B inputs are tied in threes, as
  // synthesis left them in the top's read multiplexer. The path from
  // hrdata1_reg enters on C1, away from the tied inputs.
  AO332x1_ASAP7_75t_L out_hrdata1 (.A1(q[4]), .A2(q[4]), .A3(q[4]), .B1(q[6]), .B2(q[6]), .B3(q[6]), .C1(q[7]),
    .C2(q[3]), .Y(hrdata[1]));

  // TAP, tms sampled on the rising edge and tdi on the falling edge, so that
  // the hold of an input into a falling-edge register is compared too
  BUFx2_ASAP7_75t_L in_tms (.A(tms), .Y(d[8]));
  BUFx2_ASAP7_75t_L in_tdi (.A(tdi), .Y(d[9]));
  DFFHQNx1_ASAP7_75t_L tdo_en_reg (.CLK(clk_core), .D(d[8]), .QN(q[8]));
  DFFLQNx1_ASAP7_75t_L tdi_reg (.CLK(clk_core), .D(d[9]), .QN(tdi_sampled));
  DFFLQNx1_ASAP7_75t_L tdo_reg (.CLK(clk_core), .D(tdi_sampled), .QN(q[9]));
  BUFx2_ASAP7_75t_L out_tdo_en (.A(q[8]), .Y(tdo_en));
  BUFx2_ASAP7_75t_L out_tdo (.A(q[9]), .Y(tdo));

  // scan, with scan_en gating the first chain's input
  AND2x2_ASAP7_75t_L in_scan_in0 (.A(scan_in[0]), .B(scan_en), .Y(d[10]));
  BUFx2_ASAP7_75t_L in_scan_in1 (.A(scan_in[1]), .Y(d[11]));
  DFFHQNx1_ASAP7_75t_L scan_out0_reg (.CLK(clk_core), .D(d[10]), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_L scan_out1_reg (.CLK(clk_core), .D(d[11]), .QN(q[11]));
  BUFx2_ASAP7_75t_L out_scan_out0 (.A(q[10]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L out_scan_out1 (.A(q[11]), .Y(scan_out[1]));
endmodule
