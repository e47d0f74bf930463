// Memory BIST from the TAP

`timescale 1ns/1ps

module mbist_final_tb;

  localparam real CORE_HALF = 1.1111 / 2.0;
  localparam real FABRIC_HALF = 1.0;
  localparam real TCK_HALF = 10.0;
  localparam real SKEW = 0.2;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int POLL_LIMIT = 80;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  // IDCODE_VALUE
  `include "mbist_final_params.svh"
  localparam int DONE_BIT = 25;
  localparam int RUNNING_BIT = 26;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         tck = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         trst_n = 1'b1;

  logic         cost_valid = 1'b0;
  logic [511:0] cost_data = '0;
  wire          agg_valid;
  wire  [511:0] agg_data;
  logic         aff_valid = 1'b0;
  wire          aff_ready;
  logic [63:0]  aff_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  wire          tdo_en;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk_top = 1'b0;
  logic         scan_clk_p0 = 1'b0;
  logic         scan_clk_p1 = 1'b0;
  logic         scan_clk_p2 = 1'b0;
  logic         scan_clk_p3 = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  int           errors = 0;
  longint       core_cycles = 0;

  cau_top u_dut (.*);

  // clocks, offset so that no two domains share an edge
  always #(CORE_HALF) clk_core = ~clk_core;
  always @(posedge clk_core) core_cycles++;
  initial begin
    #0.3;
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end
  initial begin
    #0.7;
    forever #(TCK_HALF) tck = ~tck;
  end

  function automatic void error(string text);
    errors++;
    $display("MBIST_FINAL ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // one TAP cycle: drive on the falling edge, sample TDO on the rising edge
  task automatic tap_cycle(input logic mode, input logic data, output logic out);
    @(negedge tck);
    #(SKEW);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // load an instruction from Run-Test/Idle and return there
  task automatic shift_ir(input logic [3:0] code);
    logic out;
    logic [3:0] captured;
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    if (captured !== 4'b0001) begin
      error($sformatf("IR captured %b, not 0001", captured));
    end
  endtask

  // shift a data register from Run-Test/Idle and return there
  task automatic shift_dr(input int bits, input logic [31:0] data, output logic [31:0] result);
    logic out;
    result = '0;
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      tap_cycle(i == bits - 1, data[i], out);
      result[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // start BIST on the chosen groups and poll until done
  task automatic run_bist(input logic [4:0] groups, input logic [24:0] expected, input string name);
    logic [31:0] value;
    longint start;
    bit seen_running;
    shift_ir(IR_MBIST_CTRL);
    shift_dr(8, {24'h0, 1'b0, 1'b0, groups, 1'b1}, value);
    start = core_cycles;
    $display("MBIST_FINAL %s: started, groups %b", name, groups);
    shift_ir(IR_MBIST_STATUS);
    seen_running = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      shift_dr(32, 32'h0, value);
      if ($isunknown(value)) begin
        error($sformatf("%s: MBIST_STATUS %h has unknown bits", name, value));
        return;
      end
      if (value[RUNNING_BIT]) begin
        seen_running = 1'b1;
      end
      if (value[DONE_BIT]) begin
        $display("MBIST_FINAL %s: done after %0d polls, about %0d core cycles, status %08h",
                 name, poll + 1, core_cycles - start, value);
        if (!seen_running) begin
          error($sformatf("%s: done without running seen in any poll", name));
        end
        if (value[RUNNING_BIT]) begin
          error($sformatf("%s: running still set with done", name));
        end
        if (value[24:0] !== expected) begin
          error($sformatf("%s: fail bits %07h, expected %07h", name, value[24:0], expected));
        end else begin
          $display("MBIST_FINAL %s: fail bits %07h as expected", name, value[24:0]);
        end
        return;
      end
    end
    error($sformatf("%s: not done after %0d polls, status %08h", name, POLL_LIMIT, value));
  endtask

  initial begin
    logic [31:0] value;
    logic out;

    // reset every domain
    $display("MBIST_FINAL reset");
    #5.0;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #(SKEW);
    rst_fabric_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(SKEW);
    rst_core_n = 1'b1;
    repeat (64) @(posedge clk_core);

    // Test-Logic-Reset selects IDCODE
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    shift_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      error($sformatf("IDCODE %h after reset, not %h", value, IDCODE_VALUE));
    end else begin
      $display("MBIST_FINAL IDCODE %h", value);
    end

    // no result before the first start
    shift_ir(IR_MBIST_STATUS);
    shift_dr(32, 32'h0, value);
    if (value !== 32'h0) begin
      error($sformatf("MBIST_STATUS %h after reset, not 0", value));
    end

    // clean run of all groups
    if (errors == 0) begin
      run_bist(5'b11111, 25'h0, "all groups, no fault");
    end

    // Stick one bit of every 256x64 model at 1: the top's five fail bits set.
    if (errors == 0) begin
      cau_sram_fault_pkg::fault_kind = cau_sram_fault_pkg::FAULT_STUCK_BIT;
      cau_sram_fault_pkg::fault_macro_bits = 64;
      cau_sram_fault_pkg::fault_address = 37;
      cau_sram_fault_pkg::fault_bit = 5;
      cau_sram_fault_pkg::fault_value = 1'b1;
      run_bist(5'b11111, 25'h000_001F, "all groups, stuck bit in the 256x64 models");
    end

    // Stick one bit of every 256x128 model at 0 and test u_part2 alone.
    if (errors == 0) begin
      cau_sram_fault_pkg::fault_macro_bits = 128;
      cau_sram_fault_pkg::fault_address = 200;
      cau_sram_fault_pkg::fault_bit = 77;
      cau_sram_fault_pkg::fault_value = 1'b0;
      run_bist(5'b01000, 25'h00F_8000, "u_part2, stuck bit in the 256x128 models");
    end

    if (errors == 0) begin
      $display("MBIST_FINAL PASS");
    end else begin
      $display("MBIST_FINAL FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
