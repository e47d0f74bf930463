// Scan capture reference

`timescale 1ns/1ps

module capture_sim_ref_tb;

  `include "capture_sim_params.svh"

  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       trst_n = 1'b0;
  logic       tck = 1'b0;
  logic       scan_clk_top = 1'b0;
  logic       scan_clk_p0 = 1'b0;
  logic       scan_clk_p1 = 1'b0;
  logic       scan_clk_p2 = 1'b0;
  logic       scan_clk_p3 = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;
  logic       load [LOADED];
  logic       result [READ];

  `include "capture_sim_dut.svh"
  `include "capture_sim_srams.svh"
  `include "capture_sim_registers.svh"

  // Each capture starts where the last shift edge of scan_clk_p3 would be,
  // and keeps the harness's times from there: scan_en falls, the SRAMs are
  // set 1 ns before the top's edge, and the five edges follow 2 ns apart.
  initial begin
    #10;
    for (int pattern = 0; pattern < CAPTURES; pattern++) begin
      $readmemb($sformatf("%s/load_%0d.mem", WORK, pattern), load);
      load_registers();
      #(SCAN_EN_OFFSET) scan_en = 1'b0;
      #(11.0 - SCAN_EN_OFFSET) load_srams(pattern);
      #1.0 scan_clk_top = 1'b1;
      #2.0 scan_clk_p0 = 1'b1;
      #2.0 scan_clk_p1 = 1'b1;
      #2.0 scan_clk_p2 = 1'b1;
      #2.0 scan_clk_p3 = 1'b1;
      #1.0 read_registers();
      $write("EXPECTED %0d ", pattern);
      for (int k = 0; k < READ; k++) $write("%b", result[k]);
      $write("\n");
      #2.0 scan_en = 1'b1;
      #10.0;
      {scan_clk_top, scan_clk_p0, scan_clk_p1, scan_clk_p2, scan_clk_p3} = 5'b0;
      #20.0;
    end
    $display("REFERENCE DONE");
    $finish;
  end

endmodule
