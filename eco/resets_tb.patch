diff -ru a/tb/cau_tb.sv b/tb/cau_tb.sv
--- a/tb/cau_tb.sv
+++ b/tb/cau_tb.sv
@@ -443,8 +443,8 @@
     end
   end
 
-  // The fabric side learns of a core reset through a synchronizer, so
-  // aff_ready may stay high for six fabric edges after rst_core_n falls.
+  // aff_ready is a register, so it can still be high at the first edge that
+  // samples rst_core_n low, but not after it.
   always @(posedge clk_fabric) begin
     bit allowed;
     bit first_reset_edge;
@@ -453,7 +453,7 @@
       // the first edge that samples rst_fabric_n low still sees the ready of the pass
       first_reset_edge = rst_fabric_n === 1'b0 && rst_fabric_sampled === 1'b1;
       allowed = (fab_running || first_reset_edge) && fab_start_time < $realtime && aff_taken < pass_beats
-                && rst_fabric_sampled === 1'b1 && core_low_edges < 7;
+                && rst_fabric_sampled === 1'b1 && core_low_edges < 2;
       if (aff_ready === 1'b1 && !allowed) begin
         fail($sformatf("aff_ready high with no beat due (running %0b, taken %0d of %0d, resets %b%b)",
                        fab_running, aff_taken, pass_beats, rst_core_n, rst_fabric_n));
@@ -469,6 +469,48 @@
     end
   end
 
+  // count clk_core edges since rst_core_n fell
+  bit core_reset_watch = 1'b0;
+  int core_reset_edges = 0;
+  int ready_watch_edges = 0;
+
+  always @(posedge clk_core) begin
+    core_reset_edges = rst_core_n === 1'b1 ? 0 : core_reset_edges + 1;
+  end
+
+  // From the fourth clk_core edge after rst_core_n falls, aff_ready must be
+  // low at every clk_fabric edge while the reset lasts. The count is read a
+  // picosecond after the edge, so that it includes a clk_core edge at the
+  // same instant.
+  always @(posedge clk_fabric) begin
+    logic ready;
+    logic valid;
+    logic reset_pin;
+    ready = aff_ready;
+    valid = aff_valid;
+    reset_pin = rst_core_n;
+    #0.001;
+    if (core_reset_watch && reset_pin === 1'b0 && core_reset_edges >= 4) begin
+      ready_watch_edges++;
+      if (ready !== 1'b0) begin
+        fail($sformatf("aff_ready is %b %0d clk_core edges after rst_core_n fell%s", ready, core_reset_edges,
+                       valid === 1'b1 ? ", and a beat was taken" : ""));
+      end
+    end
+  end
+
+  // record the last rising edges, to place resets clear of them
+  realtime core_rise_time = 0.0;
+  realtime fabric_rise_time = 0.0;
+
+  always @(posedge clk_core) begin
+    core_rise_time = $realtime;
+  end
+
+  always @(posedge clk_fabric) begin
+    fabric_rise_time = $realtime;
+  end
+
   // ---------------------------------------------------------------------------
   // AHB-Lite master
 
@@ -1345,6 +1387,22 @@
     status = value[31:0];
   endtask
 
+  // read MBIST_CTRL, writing back 0 with neither start nor clear
+  task automatic mbist_control(output logic [7:0] control);
+    logic [63:0] value;
+    tap_shift_ir(IR_MBIST_CTRL);
+    tap_shift_dr(8, 64'h0, value);
+    control = value[7:0];
+  endtask
+
+  // enter Test-Logic-Reset from any state with five cycles of TMS high
+  task automatic tap_reset_by_tms();
+    logic out;
+    repeat (5) begin
+      tap_cycle(1'b1, 1'b0, out);
+    end
+  endtask
+
   task automatic mbist_wait(input logic [24:0] expected_fails, input string what);
     logic [63:0] value;
     longint start_edge;
@@ -2387,6 +2445,143 @@
     clear_refused();
   endtask
 
+  // check that a time is at least 20 ps from every edge of both clocks
+  function automatic bit clear_of_edges(input realtime at);
+    longint core_ps;
+    longint fabric_ps;
+    longint core_half_ps;
+    longint fabric_half_ps;
+    core_half_ps = longint'(core_half * 1000.0);
+    fabric_half_ps = longint'(fabric_half * 1000.0);
+    core_ps = longint'((at - core_rise_time) * 1000.0) % core_half_ps;
+    fabric_ps = longint'((at - fabric_rise_time) * 1000.0) % fabric_half_ps;
+    return core_ps >= 20 && core_ps <= core_half_ps - 20 && fabric_ps >= 20 && fabric_ps <= fabric_half_ps - 20;
+  endfunction
+
+  // wait a random time, ending clear of both clocks' edges
+  task automatic wait_random_phase(input int max_ps);
+    int delay_ps;
+    do begin
+      delay_ps = random_range(1, max_ps);
+    end while (!clear_of_edges($realtime + delay_ps / 1000.0));
+    #(delay_ps / 1000.0);
+  endtask
+
+  function automatic string reset_phase();
+    return $sformatf("%0.3f ns after a clk_core edge, %0.3f ns after a clk_fabric edge", $realtime - core_rise_time,
+                     $realtime - fabric_rise_time);
+  endfunction
+
+  // hold rst_core_n for 16 to 24 clk_core edges, then release it at a random phase
+  task automatic core_reset_release();
+    int low_cycles;
+    low_cycles = random_range(16, 24);
+    wait (core_reset_edges >= low_cycles);
+    wait_random_phase(1100);
+    rst_core_n = 1'b1;
+    fab_running = 1'b0;
+  endtask
+
+  // Drop rst_core_n at a random phase while a pass waits for affinities. A
+  // beat is on offer from the fall until after the release.
+  task automatic core_reset_with_ready();
+    bit found;
+    int checked;
+    pass_prepare(32, 16, 0);
+    pass_configure();
+    pass_start();
+
+    // wait for aff_ready with the affinity source idle
+    found = 1'b0;
+    for (int edges = 0; edges < 40 && !found; edges++) begin
+      @(posedge clk_fabric);
+      found = aff_ready === 1'b1;
+    end
+    if (!found) begin
+      fail("aff_ready stays low in a pass waiting for affinities");
+    end
+
+    // reset the core side with a beat on offer
+    wait_fabric(random_range(0, 3));
+    wait_random_phase(2000);
+    rst_core_n = 1'b0;
+    note({"rst_core_n falls with aff_ready high, ", reset_phase()});
+    abort_traffic();
+    aff_valid = 1'b1;
+    aff_data = {random_word(), random_word()};
+    checked = ready_watch_edges;
+    core_reset_release();
+    if (ready_watch_edges == checked) begin
+      fail("no clk_fabric edge checked for aff_ready during the core reset");
+    end
+
+    // keep the offer past the release
+    wait_fabric(10);
+    #(SKEW);
+    aff_valid = 1'b0;
+    recover("a core reset with a pass waiting for affinities");
+  endtask
+
+  // Drop rst_core_n with no pass running and end a START's data phase 4.5 to
+  // 8.5 ns later, at or after the fourth clk_core edge. Stray cost beats
+  // afterwards must all be dropped.
+  task automatic start_in_core_reset();
+    real fabric_period;
+    realtime edge_time;
+    realtime fall_time;
+    realtime start_end;
+    int lead_ps;
+    fabric_period = 2.0 * fabric_half;
+    pass_prepare(20, 16, 0);
+    pass_configure();
+    clear_refused();
+
+    // place the fall ahead of the fifth clk_fabric edge from here
+    @(posedge clk_fabric);
+    edge_time = $realtime;
+    do begin
+      lead_ps = random_range(4500, 8500);
+    end while (!clear_of_edges(edge_time + 5.0 * fabric_period - lead_ps / 1000.0));
+    fork
+      begin
+        #(5.0 * fabric_period - lead_ps / 1000.0);
+        rst_core_n = 1'b0;
+        fall_time = $realtime;
+        aff_valid = 1'b1;
+        aff_data = {random_word(), random_word()};
+      end
+      begin
+        // address phase at the fourth edge, data phase ends at the fifth
+        wait_fabric(3);
+        ahb_list.delete();
+        ahb_add_refused();
+        ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0020, 32'h0000_0031);
+        ahb_execute(1'b1);
+      end
+    join
+
+    // the master ends SKEW after the edge that ends the STATUS read
+    start_end = ahb_done_time - SKEW - fabric_period;
+    note($sformatf("START ends %0.3f ns after rst_core_n fell", start_end - fall_time));
+    if (start_end - fall_time < 4.5 || start_end - fall_time > 8.5) begin
+      fail($sformatf("the START ended %0.3f ns after rst_core_n fell, outside 4.5 to 8.5 ns", start_end - fall_time));
+    end
+    core_reset_release();
+    recover("a core reset with a START in it");
+
+    // check that no pass runs
+    stray_beats(3, 3);
+    wait_core(60);
+    wait_fabric(12);
+    #(SKEW);
+    aff_valid = 1'b0;
+    ahb_list.delete();
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0034, 32'h0000_003F);
+    ahb_add(1'b1, REG_STATUS, 32'h0000_0024);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_003F);
+    ahb_execute();
+  endtask
+
   task automatic test_reset();
     note("REFUSED through each reset, and START while CORE_READY is low");
     refused_across_resets();
@@ -2417,6 +2612,16 @@
       end
     end
     random_pass(16, 16, 0);
+
+    note("rst_core_n at random phases: aff_ready low and STARTs refused from the fourth clk_core edge");
+    core_reset_watch = 1'b1;
+    for (int iteration = 0; iteration < 6; iteration++) begin
+      core_reset_with_ready();
+      random_pass(16, 16, 0);
+      start_in_core_reset();
+      random_pass(20, 16, 0);
+    end
+    core_reset_watch = 1'b0;
   endtask
 
   // switch between the mission and scan clocks while every clock is low
@@ -2443,6 +2648,14 @@
     ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_0011);
     ahb_execute();
 
+    // Start a pass for the core reset to end. Its line length is the WIDTH
+    // written above, which the reset must keep.
+    note("a pass started in test_mode, taken by the core side");
+    pass_prepare(32'h123, 16, 0);
+    pass_configure();
+    pass_start();
+    wait_fabric(8);
+
     note("rst_core_n in test_mode");
     @(posedge clk_fabric);
     #(SKEW);
@@ -2457,8 +2670,29 @@
     ahb_execute();
     #(SKEW);
     rst_core_n = 1'b1;
+    fab_running = 1'b0;
     wait_status(STATUS_CORE_READY, 1'b1, 20, "CORE_READY after rst_core_n in test_mode");
-    ahb_check(REG_WIDTH, 32'h0000_0123);
+    ahb_list.delete();
+    ahb_add(1'b0, REG_WIDTH, 0, 1'b0, 1'b1, 32'h0000_0123);
+    ahb_add(1'b0, REG_STATUS, 0, 1'b0, 1'b1, 32'h0000_0010, 32'h0000_001F);
+    ahb_execute();
+
+    // Offer the beat on a scan_clk_top edge and watch only the top group.
+    // The partitions' clocks trail it by 2 to 8 ns, so outputs are not timed
+    // as in the mission modes.
+    note("a cost beat after the reset: no pass armed on the core side, so it is dropped");
+    @(posedge clk_fabric);
+    #(SKEW);
+    cost_valid = 1'b1;
+    cost_data = random_costs();
+    @(posedge clk_fabric);
+    #(SKEW);
+    cost_valid = 1'b0;
+    wait_status(STATUS_DROPPED, 1'b1, 10, "STATUS.DROPPED for a cost beat after rst_core_n in test_mode");
+
+    // keep the agg_valid monitor running for a latency
+    wait_fabric(LATENCY);
+    ahb_check(REG_STATUS, 32'h0000_0014, 32'h0000_001F);
 
     note("back to the mission clocks, with every reset");
     switch_clocks(1'b0);
@@ -2475,6 +2709,7 @@
   task automatic test_mbist();
     logic [63:0] value;
     logic [31:0] status;
+    logic [7:0] control;
     logic out;
     note("IDCODE after reset, BYPASS");
     tap_idle(2);
@@ -2615,6 +2850,90 @@
 
     note("a pass after BIST");
     random_pass(16, 16, 0);
+
+    // Start the pass in Test-Logic-Reset, ahead of the status reads, because
+    // a BIST that kept running would hold the affinity SRAMs under it.
+    note("Test-Logic-Reset by TMS 1.5 us into a BIST of all groups, then a pass at once");
+    mbist_start(5'b11111);
+    wait_core(400);
+    mbist_status(status);
+    if (status[26:25] !== 2'b10) begin
+      fail($sformatf("MBIST_STATUS %08h while BIST runs, expected running and not done", status));
+    end
+    tap_reset_by_tms();
+    fork
+      begin
+        pass_prepare(64, 16, 0);
+        run_pass(2, 3, 0, 1, 0);
+      end
+      begin
+        tap_idle(1);
+        mbist_status(status);
+        if (status[26:0] !== 27'h0) begin
+          fail($sformatf("MBIST_STATUS %08h after Test-Logic-Reset by TMS, expected 0", status));
+        end
+        mbist_control(control);
+        if (control !== 8'h00) begin
+          fail($sformatf("MBIST_CTRL captured %02h after Test-Logic-Reset by TMS, expected 00", control));
+        end
+      end
+    join
+
+    note("Test-Logic-Reset by TMS after the top group found a stuck bit");
+    cau_sram_fault_pkg::fault_kind = cau_sram_fault_pkg::FAULT_STUCK_BIT;
+    cau_sram_fault_pkg::fault_macro_bits = 64;
+    cau_sram_fault_pkg::fault_address = 90;
+    cau_sram_fault_pkg::fault_bit = 40;
+    cau_sram_fault_pkg::fault_value = 1'b1;
+    mbist_start(5'b11111);
+    wait_core(2700);
+    mbist_status(status);
+    if (status[26:0] !== {2'b10, 25'h000_001F}) begin
+      fail($sformatf("MBIST_STATUS %08h after the top group, expected running with the top's fail bits", status));
+    end
+    tap_reset_by_tms();
+    tap_idle(1);
+    cau_sram_fault_pkg::fault_kind = cau_sram_fault_pkg::FAULT_NONE;
+    mbist_status(status);
+    if (status[26:0] !== {2'b00, 25'h000_001F}) begin
+      fail($sformatf("MBIST_STATUS %08h after Test-Logic-Reset by TMS, expected the top's fail bits, not running or done",
+                     status));
+    end
+    mbist_control(control);
+    if (control !== 8'h00) begin
+      fail($sformatf("MBIST_CTRL captured %02h after Test-Logic-Reset by TMS, expected 00", control));
+    end
+
+    // Test-Logic-Reset selects IDCODE whichever instruction the IR held and
+    // whichever state TMS left: Run-Test/Idle, mid-Shift-DR, and Exit1-IR,
+    // where Update-IR loads MBIST_CTRL on the way.
+    note("IDCODE after Test-Logic-Reset by TMS from Run-Test/Idle, Shift-DR and Exit1-IR");
+    tap_shift_ir(IR_BYPASS);
+    tap_reset_by_tms();
+    tap_idle(1);
+    check_idcode("after Test-Logic-Reset by TMS from Run-Test/Idle with BYPASS");
+    tap_shift_ir(IR_MBIST_STATUS);
+    // Select-DR, Capture-DR, then four bits in Shift-DR
+    tap_cycle(1'b1, 1'b0, out);
+    tap_cycle(1'b0, 1'b0, out);
+    repeat (5) begin
+      tap_cycle(1'b0, 1'b0, out);
+    end
+    tap_reset_by_tms();
+    tap_idle(1);
+    check_idcode("after Test-Logic-Reset by TMS from Shift-DR with MBIST_STATUS");
+    // Select-DR, Select-IR, Capture-IR, then MBIST_CTRL into the IR, the last
+    // bit with TMS high into Exit1-IR
+    tap_cycle(1'b1, 1'b0, out);
+    tap_cycle(1'b1, 1'b0, out);
+    tap_cycle(1'b0, 1'b0, out);
+    tap_cycle(1'b0, 1'b0, out);
+    for (int i = 0; i < 4; i++) begin
+      tap_cycle(i == 3, IR_MBIST_CTRL[i], out);
+    end
+    tap_reset_by_tms();
+    tap_idle(1);
+    check_idcode("after Test-Logic-Reset by TMS from Exit1-IR through Update-IR of MBIST_CTRL");
   endtask
 
   // main
