// Scan capture harness

`timescale 1ns/1ps

module capture_sim_tb;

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
  logic [7:0] data [SHIFT_CYCLES];

  `include "capture_sim_dut.svh"
  `include "capture_sim_srams.svh"

  // protocol checks
  // scan_en may change only 1 ns to 5 ns after a rising edge of scan_clk_p3,
  // with no other scan clock edge in between, and no scan clock may rise again
  // until 12 ns after that edge, where the top's edge after one dead cycle falls.
  string   last_clock = "";
  realtime last_rise = 0.0;
  realtime change_edge = -1.0;
  realtime change_time = 0.0;
  string   change_clock = "";
  int      protocol_errors = 0;

  function automatic void protocol_error(string text);
    protocol_errors++;
    $error("capture_sim_tb: protocol: %s", text);
  endfunction

  function automatic void clock_rose(string name);
    if (change_edge >= 0.0) begin
      if ($realtime - change_edge < 12.0 - 1e-6) begin
        protocol_error($sformatf("%s rises at %0.2f ns, %0.2f ns after the %s edge before the scan_en change at %0.2f ns, before the dead cycle ends at 12 ns",
                                 name, $realtime, $realtime - change_edge, change_clock, change_time));
      end
      change_edge = -1.0;
    end
    last_clock = name;
    last_rise = $realtime;
  endfunction

  always @(posedge scan_clk_top) clock_rose("scan_clk_top");
  always @(posedge scan_clk_p0) clock_rose("scan_clk_p0");
  always @(posedge scan_clk_p1) clock_rose("scan_clk_p1");
  always @(posedge scan_clk_p2) clock_rose("scan_clk_p2");
  always @(posedge scan_clk_p3) clock_rose("scan_clk_p3");

  always @(scan_en) begin
    if ($isunknown(scan_en)) begin
      protocol_error($sformatf("scan_en is %b at %0.2f ns", scan_en, $realtime));
    end else if (last_clock != "scan_clk_p3") begin
      protocol_error($sformatf("scan_en changes to %b at %0.2f ns, %0.2f ns after an edge of %s, not of scan_clk_p3",
                               scan_en, $realtime, $realtime - last_rise, last_clock == "" ? "no clock" : last_clock));
    end else if ($realtime - last_rise < 1.0 - 1e-6 || $realtime - last_rise > 5.0 + 1e-6) begin
      protocol_error($sformatf("scan_en changes to %b at %0.2f ns, %0.2f ns after the scan_clk_p3 edge, outside 1 ns to 5 ns",
                               scan_en, $realtime, $realtime - last_rise));
    end
    change_edge = last_rise;
    change_time = $realtime;
    change_clock = last_clock;
  end

  // clocks
  task automatic raise(int group);
    case (group)
      0: begin scan_clk_top = 1'b1; fork begin #5 scan_clk_top = 1'b0; end join_none end
      1: begin scan_clk_p0 = 1'b1; fork begin #5 scan_clk_p0 = 1'b0; end join_none end
      2: begin scan_clk_p1 = 1'b1; fork begin #5 scan_clk_p1 = 1'b0; end join_none end
      3: begin scan_clk_p2 = 1'b1; fork begin #5 scan_clk_p2 = 1'b0; end join_none end
      4: begin scan_clk_p3 = 1'b1; fork begin #5 scan_clk_p3 = 1'b0; end join_none end
    endcase
  endtask

  realtime next_top = 100.0;
  realtime last_p3 = 0.0;
  int      shift_index = 0;
  int      capture_index = 0;

  // Play one cycle with the five edges 2 ns apart. A shift cycle drives the
  // next data word at scan_in 1 ns before the top's edge and reads scan_out
  // 0.5 ns before the edge of scan_clk_p3, while u_part3's lockup latch still
  // holds the last flop's bit.
  task automatic cycle(bit shift);
    #(next_top - 1.0 - $realtime);
    if (shift) begin
      scan_in = data[shift_index];
    end else begin
      load_srams(capture_index);
    end
    #1.0;
    for (int group = 0; group < 5; group++) begin
      if (group == 4) begin
        #1.5;
        if (shift) $display("OUT %0d %b", shift_index, scan_out);
        #0.5;
      end else if (group > 0) begin
        #2.0;
      end
      if (scan_en !== shift) begin
        protocol_error($sformatf("scan_en is %b at the %s edge of a %s cycle at %0.2f ns", scan_en,
                                 group == 0 ? "scan_clk_top" : $sformatf("scan_clk_p%0d", group - 1),
                                 shift ? "shift" : "capture", $realtime));
      end
      raise(group);
    end
    last_p3 = $realtime;
    next_top = last_p3 + 2.0;
    if (shift) shift_index++;
    else capture_index++;
  endtask

  // test program
  initial begin
    int      program_file;
    string   kind;
    int      count;
    real     value;

    $readmemh({WORK, "/data.hex"}, data);

    // Clock the TAP's flops without reset, with scan_en at 1, so that they
    // load their tied-low SI. trst_n holds the rest of the TAP in reset.
    repeat (4) begin
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end

    program_file = $fopen({WORK, "/program.sim"}, "r");
    if (program_file == 0) $fatal(1, "capture_sim_tb: cannot open the test program");
    while ($fscanf(program_file, "%s %d %f", kind, count, value) == 3) begin
      case (kind)
        "shift": repeat (count) cycle(1'b1);
        "capture": cycle(1'b0);
        "dead": next_top = next_top + 10.0;
        "scan_en": begin
          automatic logic new_value = count[0];
          automatic realtime change = last_p3 + value;
          fork
            begin
              #(change - $realtime) scan_en = new_value;
            end
          join_none
        end
        default: $fatal(1, "capture_sim_tb: unknown step %s", kind);
      endcase
    end
    #20;
    $display("capture_sim_tb: %0d shift cycles, %0d captures, %0d protocol errors",
             shift_index, capture_index, protocol_errors);
    $display("CAPTURE_SIM DONE");
    $finish;
  end

endmodule
