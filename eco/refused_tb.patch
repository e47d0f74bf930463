diff -ru a/tb/cau_tb.sv b/tb/cau_tb.sv
--- a/tb/cau_tb.sv
+++ b/tb/cau_tb.sv
@@ -480,6 +480,7 @@
     bit [2:0] size;
     bit [31:0] wdata;
     bit expect_error;
+    bit refused;
     bit check;
     bit [31:0] expect_data;
     bit [31:0] mask;
@@ -491,6 +492,18 @@
   bit ahb_random_attributes = 1'b0;
   int ahb_other_waits = 0;
 
+  // REFUSED as the transfers and resets so far leave it
+  bit refused_expected = 1'b0;
+
+  // Clear the model one edge after the reset is sampled. A read that ends at
+  // that edge started in reset and is not checked, and one that ends at the
+  // sampling edge still sees the old value.
+  always @(posedge clk_fabric) begin
+    if (rst_fabric_sampled === 1'b0) begin
+      refused_expected = 1'b0;
+    end
+  end
+
   task automatic ahb_add(input bit write, input logic [11:0] address, input logic [31:0] data = 0,
                          input bit expect_error = 0, input bit check = 0, input logic [31:0] expect_data = 0,
                          input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] size = 3'd2,
@@ -503,6 +516,7 @@
     transfer.size = size;
     transfer.wdata = data;
     transfer.expect_error = expect_error;
+    transfer.refused = 1'b0;
     transfer.check = check;
     transfer.expect_data = expect_data;
     transfer.mask = mask;
@@ -511,6 +525,12 @@
     ahb_list.push_back(transfer);
   endtask
 
+  // a START that the slave must refuse with OKAY
+  task automatic ahb_add_refused(input logic [31:0] data = 32'h1);
+    ahb_add(1'b1, REG_CTRL, data);
+    ahb_list[ahb_list.size() - 1].refused = 1'b1;
+  endtask
+
   task automatic ahb_drive_address(input int index);
     if (ahb_random_attributes) begin
       hburst = 3'(random_word());
@@ -562,9 +582,25 @@
       end
     end
 
+    // check and follow REFUSED in every transfer that the slave takes
+    if (active && !ahb_list[index].expect_error && rst_fabric_sampled === 1'b1) begin
+      if (!ahb_list[index].write && ahb_list[index].address == REG_STATUS
+          && hrdata[STATUS_REFUSED] !== refused_expected) begin
+        fail($sformatf("%s: STATUS.REFUSED is %b, expected %b", ahb_describe(index), hrdata[STATUS_REFUSED],
+                       refused_expected));
+      end
+      if (ahb_list[index].write && ahb_list[index].address == REG_CTRL && ahb_list[index].refused) begin
+        refused_expected = 1'b1;
+      end
+      if (ahb_list[index].write && ahb_list[index].address == REG_STATUS
+          && ahb_list[index].wdata[STATUS_REFUSED]) begin
+        refused_expected = 1'b0;
+      end
+    end
+
     // a pass runs from the end of the accepted START data phase
     if (active && ahb_list[index].write && ahb_list[index].address == REG_CTRL && ahb_list[index].wdata[0]
-        && hresp === 1'b0) begin
+        && !ahb_list[index].refused && hresp === 1'b0) begin
       fab_running = 1'b1;
       fab_start_time = $realtime;
       ready_blocked = 1'b0;
@@ -1240,6 +1276,41 @@
     tap_cycle(1'b0, 1'b0, out);
   endtask
 
+  // IR scan of IDCODE, then two DR scans, each entered from the Update
+  // state before it with TMS high, with no pass through Run-Test/Idle
+  task automatic check_idcode_direct();
+    logic out;
+    logic [3:0] captured;
+    logic [31:0] value;
+    tap_cycle(1'b1, 1'b0, out);
+    tap_cycle(1'b1, 1'b0, out);
+    tap_cycle(1'b0, 1'b0, out);
+    tap_cycle(1'b0, 1'b0, out);
+    for (int i = 0; i < 4; i++) begin
+      tap_cycle(i == 3, IR_IDCODE[i], out);
+      captured[i] = out;
+    end
+    tap_cycle(1'b1, 1'b0, out);
+    if (captured !== 4'b0001) begin
+      fail($sformatf("IR captured %b, expected 0001", captured));
+    end
+    for (int scan = 0; scan < 2; scan++) begin
+      tap_cycle(1'b1, 1'b0, out);
+      tap_cycle(1'b0, 1'b0, out);
+      tap_cycle(1'b0, 1'b0, out);
+      for (int i = 0; i < 32; i++) begin
+        tap_cycle(i == 31, 1'b0, out);
+        value[i] = out;
+      end
+      tap_cycle(1'b1, 1'b0, out);
+      if (value !== IDCODE_VALUE) begin
+        fail($sformatf("IDCODE %h in scan %0d straight from %s, expected %h", value, scan,
+                       scan == 0 ? "Update-IR" : "Update-DR", IDCODE_VALUE));
+      end
+    end
+    tap_cycle(1'b0, 1'b0, out);
+  endtask
+
   task automatic check_idcode(input string when);
     logic [63:0] value;
     tap_shift_dr(32, 64'h0, value);
@@ -1543,6 +1614,142 @@
     end
   endtask
 
+  // clock time after which both clocks are back at the same phase
+  function automatic longint clock_repeat_ps();
+    longint core_ps;
+    longint fabric_ps;
+    longint divisor;
+    longint other;
+    longint rest;
+    core_ps = longint'(core_half * 2000.0);
+    fabric_ps = longint'(fabric_half * 2000.0);
+    divisor = core_ps;
+    other = fabric_ps;
+    while (other != 0) begin
+      rest = divisor % other;
+      divisor = other;
+      other = rest;
+    end
+    return core_ps / divisor * fabric_ps;
+  endfunction
+
+  // wait for the next time at this offset into the clocks' repeat
+  task automatic wait_clock_phase(input longint offset_ps);
+    longint repeat_ps;
+    longint now_ps;
+    longint delay_ps;
+    repeat_ps = clock_repeat_ps();
+    now_ps = longint'($realtime * 1000.0);
+    delay_ps = (offset_ps - now_ps) % repeat_ps;
+    if (delay_ps <= 0) begin
+      delay_ps += repeat_ps;
+    end
+    #(real'(delay_ps) / 1000.0);
+  endtask
+
+  logic [511:0] race_cost [];
+  logic [31:0] race_affinity [];
+
+  // Release both resets at a set point of the clocks' repeat, run one pass
+  // at fixed rates and end it under a stream of STARTs, each followed by a
+  // STATUS read. Everything up to the pass end then repeats to the cycle, so
+  // a stream that opens with one more read puts every START a cycle later.
+  task automatic race_pass_end(input longint offset_ps, input bit read_first, output int idle_reads);
+    logic [31:0] status;
+    int first_read;
+
+    // reset both domains at the same clock phase
+    wait_clock_phase(offset_ps);
+    fork
+      core_reset(16);
+      fabric_reset(8);
+    join
+    recover("both resets before a pass end");
+
+    // run the same pass with no gaps or stalls drawn at random
+    pass_prepare(16, 16, 0);
+    pass_cost = race_cost;
+    pass_affinity = race_affinity;
+    pack_beats();
+    pass_launch(0, -1, 0, 1);
+    cost_start(2, 2, 0, 1);
+    while (sb_accepted < pass_pixels) begin
+      @(posedge clk_core);
+    end
+
+    // allow aff_ready for the pass that one of the STARTs begins
+    aff_taken = 0;
+    ahb_list.delete();
+    if (read_first) begin
+      ahb_add(1'b0, REG_STATUS);
+    end
+    repeat (40) begin
+      ahb_add_refused();
+      ahb_add(1'b0, REG_STATUS);
+    end
+    ahb_execute();
+
+    // check BUSY in the reads
+    idle_reads = 0;
+    first_read = read_first ? 0 : 1;
+    for (int i = first_read; i < ahb_list.size(); i += 2) begin
+      status = ahb_list[i].rdata;
+      if (status[STATUS_BUSY] === 1'b0) begin
+        idle_reads++;
+      end
+    end
+    status = ahb_list[ahb_list.size() - 1].rdata;
+    if (idle_reads > 1 || status[STATUS_BUSY] !== 1'b1) begin
+      fail($sformatf("STARTs across a pass end, phase %0d ps, read first %0d: %0d reads with BUSY 0, the last reads %08h",
+                     offset_ps, read_first, idle_reads, status));
+    end
+
+    // run the pass that the stream started
+    wait_outputs(20000);
+    cost_wait();
+    wait_aff_done();
+    pass_prepare(16, 16, 0);
+    pass_reset_counters();
+    aff_start(10, -1, 0, 1);
+    wait_status(STATUS_LINE0_READY, 1'b1, 2000, "LINE0_READY of the pass that a START of the stream began");
+    sb_armed = 1'b1;
+    cost_drive(2, 3, 0, 1);
+    wait_aff_done();
+    pass_finish();
+  endtask
+
+  // A START in the data phase at whose end BUSY clears is refused, so the
+  // read after it is the only one that shows BUSY 0, and the next START
+  // begins the next pass. Where BUSY clears after a read, no read shows
+  // BUSY 0. End each pass twice from the same clock phase, the second time
+  // with the stream one cycle later, so that exactly one of the two meets
+  // the clearing cycle with a START whatever that phase is.
+  task automatic starts_across_pass_end(input int pairs);
+    int idle_start_first;
+    int idle_read_first;
+    longint offset_ps;
+    string opening;
+    for (int pair = 0; pair < pairs; pair++) begin
+      offset_ps = longint'(pair) * 1250;
+      pass_prepare(16, 16, 0);
+      race_cost = pass_cost;
+      race_affinity = pass_affinity;
+      race_pass_end(offset_ps, 1'b0, idle_start_first);
+      race_pass_end(offset_ps, 1'b1, idle_read_first);
+      if (idle_start_first + idle_read_first != 1) begin
+        fail($sformatf("no START met the cycle in which BUSY clears, phase %0d ps (%0d and %0d reads with BUSY 0)",
+                       offset_ps, idle_start_first, idle_read_first));
+      end else begin
+        opening = "a START";
+        if (idle_read_first == 1) begin
+          opening = "a read";
+        end
+        note($sformatf("phase %0d ps: the stream that opens with %s met the cycle in which BUSY clears",
+                       offset_ps, opening));
+      end
+    end
+  endtask
+
   task automatic test_errors();
     note("beats before START are dropped");
     pass_prepare(16, 16, 0);
@@ -1575,19 +1782,54 @@
     #(SKEW);
     aff_valid = 1'b0;
 
-    note("START while BUSY, new sizes during the pass, close beats, beats after the last one");
-    pass_start();
+    note("a START of the wrong size gets ERROR and starts nothing");
+    ahb_list.delete();
+    ahb_add(1'b1, REG_CTRL, 32'h1, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, 3'd0);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
+    ahb_add(1'b1, REG_CTRL, 32'hFFFF_FFFF, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, 3'd3);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
+    ahb_execute();
+    wait_fabric(20);
+    ahb_check(REG_STATUS, 32'h0000_0010, 32'h0000_0031);
+
+    note("START right after an accepted START is refused with OKAY");
+    pass_reset_counters();
+    ahb_list.delete();
+    ahb_add(1'b1, REG_CTRL, 32'h1);
+    ahb_add_refused();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0031, 32'h0000_0031);
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0020);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0011, 32'h0000_0031);
+    ahb_add(1'b0, REG_UNDERRUN_COUNT, 0, 1'b0, 1'b1, 32'h0);
+    ahb_execute();
     aff_start(10, -1, 0, 1);
+
+    note("CTRL writes while BUSY, new sizes during the pass, close beats, beats after the last one");
     ahb_list.delete();
-    ahb_add(1'b1, REG_CTRL, 32'h1, 1'b1);
-    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0011, 32'h0000_0011);
+    ahb_add(1'b1, REG_CTRL, 32'h0);
+    ahb_add(1'b1, REG_CTRL, 32'hFFFF_FFFE);
+    ahb_add(1'b1, REG_CTRL, 32'h1, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, 3'd1);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0011, 32'h0000_0031);
+    ahb_add(1'b1, REG_WIDTH, 15);
+    ahb_add_refused(32'hFFFF_FFFF);
+    ahb_add(1'b1, REG_STATUS, 32'hFFFF_FFDF);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0031, 32'h0000_0031);
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0020, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, 3'd1);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0031, 32'h0000_0031);
+    ahb_add(1'b1, REG_CTRL, 32'h1, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, 3'd0);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0031, 32'h0000_0031);
+    ahb_add_refused();
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0020);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0011, 32'h0000_0031);
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0020);
+    ahb_add_refused();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0031, 32'h0000_0031);
     ahb_add(1'b1, REG_WIDTH, 20);
     ahb_add(1'b1, REG_HEIGHT, 17);
     ahb_add(1'b1, REG_DIRECTION, 1);
-    ahb_add(1'b1, REG_CTRL, 32'h0, 1'b1);
-    ahb_add(1'b1, REG_CTRL, 32'hFFFF_FFFE, 1'b1);
     ahb_add(1'b0, REG_CTRL, 0, 1'b0, 1'b1, 32'h0);
-    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0011, 32'h0000_0011);
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0020);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0011, 32'h0000_0031);
     ahb_execute();
     wait_status(STATUS_LINE0_READY, 1'b1, 2000, "LINE0_READY");
     sb_armed = 1'b1;
@@ -1605,19 +1847,27 @@
     run_pass(2, 3, 0, 1, 10);
     aff_extra = 1'b0;
 
-    note("START with a line length or count out of range");
+    note("STARTs in every cycle across the end of a pass");
+    starts_across_pass_end(4);
+    clear_refused();
+
+    note("START with a line length or count out of range is refused with OKAY");
     foreach (illegal_sizes[i]) begin
       ahb_list.delete();
       ahb_add(1'b1, REG_WIDTH, illegal_sizes[i][0]);
       ahb_add(1'b1, REG_HEIGHT, illegal_sizes[i][1]);
       ahb_add(1'b1, REG_DIRECTION, illegal_sizes[i][2]);
-      ahb_add(1'b1, REG_CTRL, 32'h1, 1'b1);
-      ahb_add(1'b1, REG_CTRL, 32'h0, 1'b1);
-      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0011);
+      ahb_add(1'b1, REG_CTRL, 32'h0);
+      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
+      ahb_add_refused();
+      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0030, 32'h0000_0031);
+      ahb_add(1'b1, REG_CTRL, 32'hFFFF_FFFE);
+      ahb_add(1'b1, REG_STATUS, 32'h0000_0020);
+      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
       ahb_execute();
     end
     wait_fabric(20);
-    ahb_check(REG_STATUS, 32'h0000_0010, 32'h0000_0011);
+    ahb_check(REG_STATUS, 32'h0000_0010, 32'h0000_0031);
 
     note("UNDERRUN_COUNT clears at START, after a pass with underruns");
     pass_prepare(16, 16, 0);
@@ -1646,6 +1896,8 @@
     ahb_list.delete();
     ahb_add(1'b1, REG_WIDTH, 32'hFFFF_FFFF);
     ahb_add(1'b0, REG_WIDTH, 0, 1'b0, 1'b1, 32'h0000_07FF);
+    ahb_add(1'b1, REG_HEIGHT, 32'hFFFF_FAAA);
+    ahb_add(1'b0, REG_HEIGHT, 0, 1'b0, 1'b1, 32'h0000_02AA);
     ahb_add(1'b1, REG_HEIGHT, 32'hFFFF_F555, 1'b0, 1'b0, 0, 32'hFFFF_FFFF, 3'd2, 2'b11);
     ahb_add(1'b0, REG_HEIGHT, 0, 1'b0, 1'b1, 32'h0000_0555);
     ahb_add(1'b1, REG_DIRECTION, 32'hFFFF_FFFE);
@@ -1678,7 +1930,9 @@
       ahb_add(1'b0, REG_WIDTH, 0, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, narrow[i]);
       ahb_add(1'b0, REG_ID, 0, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, narrow[i]);
       ahb_add(1'b1, REG_CTRL, 32'h1, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, narrow[i]);
-      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0011);
+      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
+      ahb_add(1'b1, REG_CTRL, 32'h0, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, narrow[i]);
+      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
       ahb_add(1'b1, REG_DIRECTION, 32'h1, 1'b1, 1'b0, 0, 32'hFFFF_FFFF, narrow[i]);
       ahb_add(1'b0, REG_WIDTH, 0, 1'b0, 1'b1, 32'h0000_02AA);
       ahb_add(1'b0, REG_DIRECTION, 0, 1'b0, 1'b1, 32'h0000_0002);
@@ -1695,7 +1949,7 @@
     ahb_add(1'b0, REG_WIDTH, 0, 1'b0, 1'b1, 32'h0000_02AA);
     ahb_add(1'b1, REG_CTRL, 32'h1, 1'b0, 1'b0, 0, 32'hFFFF_FFFF, 3'd0, 2'b00);
     ahb_add(1'b1, REG_CTRL, 32'h1, 1'b0, 1'b0, 0, 32'hFFFF_FFFF, 3'd2, 2'b10, 1'b0);
-    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0011);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
     ahb_add(1'b1, REG_WIDTH, 32'h0000_0077, 1'b0, 1'b0, 0, 32'hFFFF_FFFF, 3'd1, 2'b01);
     ahb_add(1'b0, REG_WIDTH, 0, 1'b0, 1'b1, 32'h0000_02AA);
     ahb_execute();
@@ -1716,21 +1970,22 @@
     ahb_other_waits = 0;
     ahb_write(REG_HEIGHT, 32'h0000_0555);
 
-    note("CTRL writes with bit 0 clear get ERROR where a START would be refused");
+    note("CTRL writes with bit 0 clear get OKAY and do nothing where a START would be refused");
     ahb_list.delete();
-    ahb_add(1'b1, REG_CTRL, 32'h0, 1'b1);
-    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0011);
-    ahb_add(1'b1, REG_CTRL, 32'hFFFF_FFFE, 1'b1);
+    ahb_add(1'b1, REG_CTRL, 32'h0);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
+    ahb_add(1'b1, REG_CTRL, 32'hFFFF_FFFE);
     ahb_add(1'b0, REG_WIDTH, 0, 1'b0, 1'b1, 32'h0000_02AA);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
     ahb_execute();
 
     note("CTRL writes with bit 0 clear do nothing where a START would be accepted");
     ahb_list.delete();
     ahb_add(1'b1, REG_HEIGHT, 32'h0000_0500);
     ahb_add(1'b1, REG_CTRL, 32'h0);
-    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0011);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
     ahb_add(1'b1, REG_CTRL, 32'hFFFF_FFFE);
-    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0011);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
     ahb_add(1'b0, REG_CTRL, 0, 1'b0, 1'b1, 32'h0);
     ahb_execute();
 
@@ -1745,9 +2000,29 @@
     ahb_add(1'b1, REG_STATUS, 32'h0000_0004);
     ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010);
     ahb_execute();
+
+    note("REFUSED beside DROPPED, each cleared alone");
+    stray_beats(1, 1);
+    wait_core(60);
+    wait_fabric(12);
+    ahb_list.delete();
+    ahb_add(1'b1, REG_WIDTH, 32'h0000_0501);
+    ahb_add_refused();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0034);
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0020);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0014);
+    ahb_add_refused(32'h0000_0021);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0034);
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0004);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0030);
+    ahb_add(1'b1, REG_STATUS, 32'hFFFF_FFDF);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0030);
+    ahb_add(1'b1, REG_WIDTH, 32'h0000_02AA);
+    ahb_add(1'b0, REG_WIDTH, 0, 1'b0, 1'b1, 32'h0000_02AA);
+    ahb_execute();
     ahb_random_attributes = 1'b0;
 
-    note("writes while rst_fabric_n is low are not taken");
+    note("transfers in every cycle of a fabric reset are not taken, REFUSED set before it");
     @(posedge clk_fabric);
     #(SKEW);
     rst_fabric_n = 1'b0;
@@ -1755,18 +2030,30 @@
     ahb_list.delete();
     ahb_add(1'b1, REG_WIDTH, 32'h0000_0123);
     ahb_add(1'b1, REG_DIRECTION, 32'h3);
-    ahb_execute(1'b1);
-    wait_fabric(6);
+    ahb_add_refused();
+    ahb_add(1'b1, REG_HEIGHT, 32'h0000_02AA);
+    ahb_add(1'b1, REG_STATUS, 32'hFFFF_FFFF);
+    ahb_add(1'b1, REG_WIDTH, 32'h0000_0077, 1'b0, 1'b0, 0, 32'hFFFF_FFFF, 3'd0);
+    ahb_add(1'b1, REG_DIRECTION, 32'h1);
+    ahb_add(1'b1, REG_HEIGHT, 32'h0000_0123, 1'b0, 1'b0, 0, 32'hFFFF_FFFF, 3'd1);
+    ahb_add(1'b1, REG_WIDTH, 32'h0000_00AB);
 
+    // release the reset after the ninth address phase, so that the tenth
+    // transfer is in the first cycle after it
     note("a write in the first cycle after rst_fabric_n rises");
-    #(SKEW);
-    rst_fabric_n = 1'b1;
-    ahb_list.delete();
+    fork
+      begin
+        wait_fabric(9);
+        #(SKEW);
+        rst_fabric_n = 1'b1;
+      end
+    join_none
     ahb_add(1'b1, REG_HEIGHT, 32'h0000_0321);
     ahb_add(1'b0, REG_HEIGHT, 0, 1'b0, 1'b1, 32'h0000_0321);
     ahb_add(1'b0, REG_WIDTH, 0, 1'b0, 1'b1, 1280);
     ahb_add(1'b0, REG_DIRECTION, 0, 1'b0, 1'b1, 0);
     ahb_add(1'b0, REG_ID, 0, 1'b0, 1'b1, ID_VALUE);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_002F);
     ahb_execute(1'b1);
     recover("the fabric reset");
     ahb_check(REG_STATUS, 32'h0000_0010);
@@ -1778,6 +2065,12 @@
     pass_prepare(32, 16, 0);
     pass_launch(10, -1, 0, 1);
     cost_start(2, 3, 0, 1);
+
+    // refuse a START in mid-pass, so that REFUSED is set at the reset
+    ahb_list.delete();
+    ahb_add_refused();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0031, 32'h0000_0031);
+    ahb_execute();
     while (sb_accepted < beats_before) begin
       @(posedge clk_core);
     end
@@ -1833,9 +2126,9 @@
         first_cycle_cost_beat();
       join_none
       ahb_list.delete();
-      ahb_add(1'b1, REG_CTRL, 32'h1, 1'b1);
-      ahb_add(1'b1, REG_CTRL, 32'h0, 1'b1);
-      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0001);
+      ahb_add_refused();
+      ahb_add(1'b1, REG_CTRL, 32'h0);
+      ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0020, 32'h0000_0021);
       ahb_execute(1'b1);
       wait_fabric(10);
       #(SKEW);
@@ -1990,7 +2283,114 @@
     aff_valid = 1'b0;
   endtask
 
+  // set REFUSED with a START that the line length refuses
+  task automatic refuse_start();
+    ahb_list.delete();
+    ahb_add(1'b1, REG_WIDTH, 15);
+    ahb_add_refused();
+    ahb_add(1'b1, REG_WIDTH, config_width);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0030, 32'h0000_0031);
+    ahb_execute();
+  endtask
+
+  task automatic clear_refused();
+    ahb_list.delete();
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0020);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0031);
+    ahb_execute();
+  endtask
+
+  // Take each reset at its minimum length with REFUSED set, and read STATUS
+  // in the first fabric cycle after the release.
+  task automatic refused_across_resets();
+    note("REFUSED kept through rst_core_n alone for 16 cycles");
+    refuse_start();
+    core_reset(16);
+    ahb_list.delete();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0020, 32'h0000_0031);
+    ahb_add(1'b1, REG_CTRL, 32'h0);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0020, 32'h0000_0021);
+    ahb_execute(1'b1);
+    recover("the core reset with REFUSED set");
+    ahb_check(REG_STATUS, 32'h0000_0030, 32'h0000_0031);
+    clear_refused();
+
+    note("REFUSED cleared by rst_fabric_n alone for 8 cycles");
+    refuse_start();
+    fabric_reset(8);
+    ahb_list.delete();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0031);
+    ahb_add(1'b1, REG_CTRL, 32'h0);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0021);
+    ahb_execute(1'b1);
+    recover("the fabric reset with REFUSED set");
+    ahb_check(REG_STATUS, 32'h0000_0010, 32'h0000_0031);
+
+    note("START in the first cycle after rst_fabric_n rises is refused");
+    fabric_reset(8);
+    ahb_list.delete();
+    ahb_add_refused();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0020, 32'h0000_0021);
+    ahb_execute(1'b1);
+    recover("the fabric reset and a refused START");
+    wait_fabric(40);
+    ahb_check(REG_STATUS, 32'h0000_0030, 32'h0000_0033);
+    clear_refused();
+
+    note("REFUSED cleared by both resets together at their minimum lengths");
+    refuse_start();
+    @(posedge clk_fabric);
+    #(SKEW);
+    rst_fabric_n = 1'b0;
+    rst_core_n = 1'b0;
+    fork
+      begin
+        #(16.0 * core_period);
+        rst_core_n = 1'b1;
+      end
+      begin
+        wait_fabric(8);
+        #(SKEW);
+        rst_fabric_n = 1'b1;
+        ahb_list.delete();
+        ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0031);
+        ahb_execute(1'b1);
+      end
+    join
+    fab_running = 1'b0;
+    recover("both resets with REFUSED set");
+    ahb_check(REG_STATUS, 32'h0000_0010, 32'h0000_0031);
+
+    note("CTRL writes while rst_core_n alone is low");
+    @(posedge clk_core);
+    #(SKEW);
+    rst_core_n = 1'b0;
+    wait_fabric(10);
+    ahb_list.delete();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0031);
+    ahb_add(1'b1, REG_CTRL, 32'h0);
+    ahb_add(1'b1, REG_CTRL, 32'hFFFF_FFFE);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0031);
+    ahb_add_refused();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0020, 32'h0000_0031);
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0020);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0031);
+    ahb_add_refused();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0020, 32'h0000_0031);
+    ahb_execute(1'b1);
+    @(posedge clk_core);
+    #(SKEW);
+    rst_core_n = 1'b1;
+    recover("a core reset with refused STARTs");
+    wait_fabric(40);
+    ahb_check(REG_STATUS, 32'h0000_0030, 32'h0000_0033);
+    clear_refused();
+  endtask
+
   task automatic test_reset();
+    note("REFUSED through each reset, and START while CORE_READY is low");
+    refused_across_resets();
+    random_pass(16, 16, 0);
     note("each reset alone and together in mid-traffic, then a full pass");
     interrupted_pass(0, 100);
     random_pass(24, 16, 0);
@@ -2050,7 +2450,10 @@
     wait_fabric(16);
     ahb_list.delete();
     ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0011);
-    ahb_add(1'b1, REG_CTRL, 32'h0, 1'b1);
+    ahb_add(1'b1, REG_CTRL, 32'h0);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0000, 32'h0000_0031);
+    ahb_add_refused();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0020, 32'h0000_0031);
     ahb_execute();
     #(SKEW);
     rst_core_n = 1'b1;
@@ -2105,6 +2508,10 @@
     tap_capture_update(1'b0);
     check_idcode("after Capture-IR straight to Update-IR");
 
+    note("Update-IR and Update-DR straight to Select-DR-Scan");
+    tap_shift_ir(IR_BYPASS);
+    check_idcode_direct();
+
     note("trst_n with tck stopped in Shift-DR");
     tap_shift_ir(IR_BYPASS);
     tap_cycle(1'b1, 1'b0, out);
@@ -2141,9 +2548,13 @@
       fail($sformatf("MBIST_STATUS %08h 15000 core cycles after a clear with no BIST run, expected 0", status));
     end
 
-    note("BIST of all 25 macros");
+    note("BIST of all 25 macros, started by Update-DR with no later scan");
     mbist_start(5'b11111);
-    mbist_wait(25'h0, "of all groups");
+    wait_core(16000);
+    mbist_status(status);
+    if (status[26:0] !== {2'b01, 25'h0}) begin
+      fail($sformatf("MBIST_STATUS %08h 16000 core cycles after the start, expected done with no fails", status));
+    end
 
     note("stuck bit in every 256x128 model, BIST of u_part2 alone");
     cau_sram_fault_pkg::fault_kind = cau_sram_fault_pkg::FAULT_STUCK_BIT;
diff -ru a/tb/cau_tb_pkg.sv b/tb/cau_tb_pkg.sv
--- a/tb/cau_tb_pkg.sv
+++ b/tb/cau_tb_pkg.sv
@@ -20,13 +20,14 @@
   localparam logic [11:0] REG_UNDERRUN_COUNT = 12'h018;
 
   // register values and fields
-  localparam logic [31:0] ID_VALUE = 32'h4341_5501;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0CA0_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4341_5502;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1CA0_0001;
   localparam int STATUS_BUSY = 0;
   localparam int STATUS_LINE0_READY = 1;
   localparam int STATUS_DROPPED = 2;
   localparam int STATUS_UNDERRUN = 3;
   localparam int STATUS_CORE_READY = 4;
+  localparam int STATUS_REFUSED = 5;
 
   // JTAG instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
