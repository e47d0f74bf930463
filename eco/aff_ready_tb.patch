diff -ru a/tb/cau_tb.sv b/tb/cau_tb.sv
--- a/tb/cau_tb.sv
+++ b/tb/cau_tb.sv
@@ -421,10 +421,25 @@
   bit ahb_busy = 1'b0;
   realtime ahb_done_time = -1.0;
 
-  // check aff_ready against rst_fabric_n from power-up on
+  // rst_fabric_n as the previous fabric edge sampled it
+  logic rst_fabric_sampled = 1'b0;
+
+  always @(posedge clk_fabric) begin
+    rst_fabric_sampled <= rst_fabric_n;
+  end
+
+  // aff_ready is a register, so it can still be high at the first edge that
+  // samples rst_fabric_n low. From the next edge on it must stay low until a
+  // START is accepted, also at the edge that ends the START's data phase.
+  bit ready_blocked = 1'b0;
+  realtime ready_release_time = -1.0;
+
   always @(posedge clk_fabric) begin
-    if (rst_fabric_n === 1'b0 && aff_ready !== 1'b0) begin
-      fail($sformatf("aff_ready is %b with rst_fabric_n low", aff_ready));
+    if ((ready_blocked || ready_release_time == $realtime) && aff_ready !== 1'b0) begin
+      fail($sformatf("aff_ready is %b after a fabric reset, with no START accepted since", aff_ready));
+    end
+    if (rst_fabric_n === 1'b0) begin
+      ready_blocked = 1'b1;
     end
   end
 
@@ -432,10 +447,13 @@
   // aff_ready may stay high for six fabric edges after rst_core_n falls.
   always @(posedge clk_fabric) begin
     bit allowed;
+    bit first_reset_edge;
     core_low_edges = rst_core_n === 1'b1 ? 0 : core_low_edges + 1;
     if (fabric_checking) begin
-      allowed = fab_running && fab_start_time < $realtime && aff_taken < pass_beats && rst_fabric_n === 1'b1
-                && core_low_edges < 7;
+      // the first edge that samples rst_fabric_n low still sees the ready of the pass
+      first_reset_edge = rst_fabric_n === 1'b0 && rst_fabric_sampled === 1'b1;
+      allowed = (fab_running || first_reset_edge) && fab_start_time < $realtime && aff_taken < pass_beats
+                && rst_fabric_sampled === 1'b1 && core_low_edges < 7;
       if (aff_ready === 1'b1 && !allowed) begin
         fail($sformatf("aff_ready high with no beat due (running %0b, taken %0d of %0d, resets %b%b)",
                        fab_running, aff_taken, pass_beats, rst_core_n, rst_fabric_n));
@@ -549,6 +567,8 @@
         && hresp === 1'b0) begin
       fab_running = 1'b1;
       fab_start_time = $realtime;
+      ready_blocked = 1'b0;
+      ready_release_time = $realtime;
     end
   endtask
 
@@ -1920,6 +1940,56 @@
     wait_aff_done();
   endtask
 
+  // A fabric reset in mid-pass in a cycle with a beat on offer and aff_ready
+  // high. The edge that samples the reset takes the beat, which is lost with
+  // the pass. A beat stays on offer from that edge until well after the
+  // release, and the ready monitor sees aff_ready low throughout.
+  task automatic fabric_reset_with_offer();
+    bit found;
+    note("rst_fabric_n in mid-pass with a beat on offer and aff_ready high");
+    pass_prepare(32, 16, 0);
+    pass_launch(0, -1, 0, 1);
+    cost_start(2, 3, 0, 1);
+    while (sb_accepted < 4 * pass_length) begin
+      @(posedge clk_core);
+    end
+
+    // find a cycle with a beat on offer and aff_ready high
+    found = 1'b0;
+    for (int edges = 0; edges < 200 && !found; edges++) begin
+      @(posedge clk_fabric);
+      #(2.0 * SKEW);
+      found = aff_valid === 1'b1 && aff_ready === 1'b1;
+    end
+    if (!found) begin
+      fail("no cycle in mid-pass with aff_valid and aff_ready both high");
+    end
+    rst_fabric_n = 1'b0;
+    abort_traffic();
+
+    // check that the first edge of the reset takes the beat
+    @(posedge clk_fabric);
+    if (aff_valid !== 1'b1 || aff_ready !== 1'b1) begin
+      fail($sformatf("the beat on offer was not taken at the first edge of the fabric reset (valid %b, ready %b)",
+                     aff_valid, aff_ready));
+    end
+    fab_running = 1'b0;
+
+    // offer a beat through the reset and after its release
+    #(2.0 * SKEW);
+    aff_valid = 1'b1;
+    aff_data = {random_word(), random_word()};
+    wait_fabric(7);
+    #(SKEW);
+    rst_fabric_n = 1'b1;
+    cost_wait();
+    wait_aff_done();
+    recover("the fabric reset with a beat on offer");
+    wait_fabric(20);
+    #(SKEW);
+    aff_valid = 1'b0;
+  endtask
+
   task automatic test_reset();
     note("each reset alone and together in mid-traffic, then a full pass");
     interrupted_pass(0, 100);
@@ -1928,6 +1998,8 @@
     random_pass(16, 16, 3);
     interrupted_pass(2, 60);
     random_pass(16, 17, 1);
+    fabric_reset_with_offer();
+    random_pass(16, 16, 2);
     note("resets in each cycle of the START crossing, each followed by a pass");
     for (int offset = 0; offset < 10; offset++) begin
       sweep_step(0, 0, offset);
