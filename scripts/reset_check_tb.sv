// Four-state reset harness

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_HALF = 1.1111 / 2.0;
  localparam real FABRIC_HALF = 1.0;
  localparam real TCK_HALF = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam real TAP_RESET_NS = 10.0;
  localparam int CORE_READY_WAIT = 200;

  // REVISION, ID_VALUE and IDCODE_VALUE
  `include "reset_check_params.svh"
  localparam logic [31:0] STATUS_CORE_READY = 32'h0000_0010;
  localparam logic [31:0] STATUS_REFUSED = 32'h0000_0020;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_HEIGHT = 12'h010;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         tck = 1'b0;
  logic         scan_clk_top = 1'b0;
  logic         scan_clk_p0 = 1'b0;
  logic         scan_clk_p1 = 1'b0;
  logic         scan_clk_p2 = 1'b0;
  logic         scan_clk_p3 = 1'b0;

  logic         rst_core_n = 1'bx;
  logic         rst_fabric_n = 1'bx;
  logic         trst_n = 1'bx;

  logic         cost_valid = 1'b0;
  logic [511:0] cost_data = 'x;
  wire          agg_valid;
  wire  [511:0] agg_data;
  logic         aff_valid = 1'b0;
  wire          aff_ready;
  logic [63:0]  aff_data = 'x;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata = 'x;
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
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  int           errors = 0;
  bit           checking = 1'b0;
  bit           tap_shifting = 1'b0;

  cau_top u_dut (.*);

  // clocks, with offsets so that no two domains share an edge
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end
  initial begin
    #0.7;
    forever #(TCK_HALF) tck = ~tck;
  end
  initial begin
    #0.1;
    forever begin
      scan_clk_top = 1'b1;
      #5 scan_clk_top = 1'b0;
      #5;
    end
  end
  initial begin
    #2.1;
    forever begin
      scan_clk_p0 = 1'b1;
      #5 scan_clk_p0 = 1'b0;
      #5;
    end
  end
  initial begin
    #4.1;
    forever begin
      scan_clk_p1 = 1'b1;
      #5 scan_clk_p1 = 1'b0;
      #5;
    end
  end
  initial begin
    #6.1;
    forever begin
      scan_clk_p2 = 1'b1;
      #5 scan_clk_p2 = 1'b0;
      #5;
    end
  end
  initial begin
    #8.1;
    forever begin
      scan_clk_p3 = 1'b1;
      #5 scan_clk_p3 = 1'b0;
      #5;
    end
  end

  // print the first errors only, and count them all
  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("RESET_CHECK ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Sample the control outputs twice in every core cycle, which is finer
  // than any edge of the fabric clock or tck.
  always @(clk_core) begin
    if (checking) begin
      if ($isunknown(agg_valid)) report("agg_valid is unknown");
      else if (agg_valid !== 1'b0) report("agg_valid is high with no cost beat");
      if ($isunknown(aff_ready)) report("aff_ready is unknown");
      else if (aff_ready !== 1'b0) report("aff_ready is high with no pass");
      if ($isunknown(hreadyout)) report("hreadyout is unknown");
      else if (hreadyout !== 1'b1) report("hreadyout is low with no ERROR response");
      if ($isunknown(hresp)) report("hresp is unknown");
      else if (hresp !== 1'b0) report("hresp is high with no faulty transfer");
      if ($isunknown(tdo_en)) report("tdo_en is unknown");
      else if (!tap_shifting && tdo_en !== 1'b0) report("tdo_en is high outside Shift-DR");
    end
  end

  // one AHB-Lite read, address phase in the next cycle or at once
  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected, input string name,
                         input bit at_once = 1'b0);
    logic [31:0] value;
    if (!at_once) begin
      @(posedge clk_fabric);
      #0.2;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge clk_fabric);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    @(posedge clk_fabric);
    value = hrdata;
    if ($isunknown(value)) report($sformatf("%s read gives %h", name, value));
    else if (value !== expected) report($sformatf("%s read gives %h, not %h", name, value, expected));
    else $display("RESET_CHECK read %s = %h", name, value);
  endtask

  // one AHB-Lite write, hwdata unknown outside its data phase
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input string name);
    @(posedge clk_fabric);
    #0.2;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge clk_fabric);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge clk_fabric);
    #0.2;
    hwdata = 'x;
    $display("RESET_CHECK wrote %s = %h", name, data);
  endtask

  // STATUS.REFUSED, which only rst_fabric_n clears
  task automatic check_refused(input logic expected, input string when);
    logic [31:0] value;
    @(posedge clk_fabric);
    #0.2;
    hsel = 1'b1;
    haddr = ADDRESS_STATUS;
    htrans = 2'b10;
    @(posedge clk_fabric);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    @(posedge clk_fabric);
    value = hrdata;
    if ($isunknown(value[5])) report($sformatf("REFUSED is unknown %s (STATUS %h)", when, value));
    else if (value[5] !== expected) report($sformatf("REFUSED is %b %s, not %b", value[5], when, expected));
    else $display("RESET_CHECK read STATUS.REFUSED = %b %s", value[5], when);
  endtask

  // wait for STATUS.CORE_READY, every value known on the way
  task automatic wait_core_ready(input logic [31:0] expected = STATUS_CORE_READY);
    logic [31:0] value;
    for (int attempt = 0; attempt < CORE_READY_WAIT; attempt++) begin
      @(posedge clk_fabric);
      #0.2;
      hsel = 1'b1;
      haddr = 12'h008;
      htrans = 2'b10;
      @(posedge clk_fabric);
      #0.2;
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = '0;
      @(posedge clk_fabric);
      value = hrdata;
      if ($isunknown(value)) begin
        report($sformatf("STATUS read gives %h", value));
        return;
      end
      if (value[4]) begin
        if (value !== expected) report($sformatf("STATUS reads %h after reset, not %h", value, expected));
        else $display("RESET_CHECK read STATUS = %h after %0d polls", value, attempt + 1);
        return;
      end
    end
    report("STATUS.CORE_READY never rises");
  endtask

  // one TAP step, tms changed on the falling edge
  task automatic tap_step(input logic tms_value);
    @(negedge tck);
    tms = tms_value;
    @(posedge tck);
  endtask

  // read IDCODE from Test-Logic-Reset and go back there
  task automatic tap_read_idcode;
    logic [31:0] value;
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shifting = 1'b1;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge tck);
      tms = (bit_index == 31);
      @(posedge tck);
      value[bit_index] = tdo;
    end
    for (int step = 0; step < 5; step++) tap_step(1'b1);
    tap_shifting = 1'b0;
    if ($isunknown(value)) report($sformatf("IDCODE shifts out as %h", value));
    else if (value !== IDCODE_VALUE) report($sformatf("IDCODE shifts out as %h, not %h", value, IDCODE_VALUE));
    else $display("RESET_CHECK IDCODE = %h", value);
  endtask

  // registers that every reset leaves at their reset values
  task automatic read_registers;
    ahb_read(12'h000, ID_VALUE, "ID");
    ahb_read(12'h004, 32'd0, "CTRL");
    ahb_read(12'h00C, 32'd1280, "WIDTH");
    ahb_read(12'h010, 32'd800, "HEIGHT");
    ahb_read(12'h014, 32'd0, "DIRECTION");
    ahb_read(12'h018, 32'd0, "UNDERRUN_COUNT");
    ahb_read(12'h01C, 32'd0, "offset 0x01C");
  endtask

  initial begin
    $display("RESET_CHECK start: every reset low from power-up");

    // Assert the resets shortly after time 0, so that the change from unknown
    // is an edge that the asynchronous reset flops see.
    #0.05;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;

    // release each reset after its minimum length
    fork
      begin
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        $display("RESET_CHECK trst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
        #0.2;
        rst_fabric_n = 1'b1;
        $display("RESET_CHECK rst_fabric_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
        $display("RESET_CHECK rst_core_n released at %0.3f ns", $realtime);
      end
    join
    checking = 1'b1;

    // registers and TAP after power-up
    ahb_read(12'h000, ID_VALUE, "ID");
    wait_core_ready();
    check_refused(1'b0, "after power-up");
    read_registers();
    tap_read_idcode();

    // Refuse a START with a line count of 8 so that REFUSED is set for the
    // resets below. Revision 1 answers that write with ERROR and has no flag.
    if (REVISION >= 2) begin
      ahb_write(ADDRESS_HEIGHT, 32'd8, "HEIGHT");
      ahb_write(ADDRESS_CTRL, 32'd1, "CTRL");
      check_refused(1'b1, "after a refused START");
      ahb_write(ADDRESS_HEIGHT, 32'd800, "HEIGHT");
    end

    // core reset alone, which keeps REFUSED
    $display("RESET_CHECK rst_core_n alone");
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    wait_core_ready(REVISION >= 2 ? STATUS_CORE_READY | STATUS_REFUSED : STATUS_CORE_READY);
    check_refused(REVISION >= 2, "after rst_core_n alone");
    read_registers();

    // fabric reset alone, read in the first cycle after it
    $display("RESET_CHECK rst_fabric_n alone");
    @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1'b1;
    ahb_read(12'h000, ID_VALUE, "ID", 1'b1);
    wait_core_ready();
    check_refused(1'b0, "after rst_fabric_n alone");
    read_registers();

    // TAP reset alone
    $display("RESET_CHECK trst_n alone");
    @(posedge clk_core);
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    tap_read_idcode();
    repeat (20) @(posedge clk_fabric);

    if (errors == 0) $display("RESET_CHECK PASS");
    else $error("RESET_CHECK FAIL: %0d errors", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20000;
    $error("RESET_CHECK FAIL: time-out");
    $finish;
  end

endmodule
