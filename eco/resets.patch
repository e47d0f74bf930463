diff -ru a/rtl/cau_aff_fifo.sv b/rtl/cau_aff_fifo.sv
--- a/rtl/cau_aff_fifo.sv
+++ b/rtl/cau_aff_fifo.sv
@@ -126,8 +126,9 @@
   assign used_next = write_binary_next - read_binary_synced;
   assign all_accepted_next = all_accepted | (accept & beat_last);
 
-  // Clear ready at the first edge that samples the fabric reset pin, one edge
+  // Clear ready at the first edge that samples either reset pin low, one edge
   // before the rest of the FIFO, so that no beat is taken after that edge.
+  // The core side's read logic enters reset later than that edge.
   always_ff @(posedge fabric_clk) begin
     if (!fabric_rst_n || !ready_rst_n) begin
       aff_ready <= 1'b0;
diff -ru a/rtl/cau_mbist.sv b/rtl/cau_mbist.sv
--- a/rtl/cau_mbist.sv
+++ b/rtl/cau_mbist.sv
@@ -3,7 +3,7 @@
 module cau_mbist (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        trst_n,
+  input  logic        tap_rst_n,
   input  logic [7:0]  mbist_ctrl,
   input  logic        mbist_ctrl_toggle,
   output logic [26:0] mbist_status,
@@ -64,13 +64,15 @@
   logic         done;
   logic         running;
 
-  // bring trst_n and the command toggle into clk
+  // bring the TAP's reset and the command toggle into clk
+  // tap_rst_n is low while the TAP is in Test-Logic-Reset, entered by trst_n
+  // or by TMS.
   cau_sync #(
     .WIDTH  (1),
     .STAGES (2)
   ) u_trst_sync (
     .clk (clk),
-    .d   (trst_n),
+    .d   (tap_rst_n),
     .q   (trst_core_n)
   );
 
diff -ru a/rtl/cau_tap.sv b/rtl/cau_tap.sv
--- a/rtl/cau_tap.sv
+++ b/rtl/cau_tap.sv
@@ -7,6 +7,7 @@
   input  logic        tdi,
   output logic        tdo,
   output logic        tdo_en,
+  output logic        tap_rst_n,
   output logic [7:0]  mbist_ctrl,
   output logic        mbist_ctrl_toggle,
   input  logic [26:0] mbist_status
@@ -78,6 +79,17 @@
     end
   end
 
+  // Test-Logic-Reset, as a register that is low in that state however it was
+  // entered, by trst_n or by TMS. It stops the BIST through a synchronizer
+  // on clk_core.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tap_rst_n <= 1'b0;
+    end else begin
+      tap_rst_n <= (state_next != TEST_LOGIC_RESET);
+    end
+  end
+
   // instruction shift register
   always_ff @(posedge tck) begin
     if (state == CAPTURE_IR) begin
@@ -139,10 +151,14 @@
   // MBIST_CTRL update
   // A write with start or clear set flips the toggle, which the BIST side
   // detects after synchronizing. The control bits are stable by then.
+  // Test-Logic-Reset clears both as trst_n does.
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       mbist_ctrl <= 8'd0;
       mbist_ctrl_toggle <= 1'b0;
+    end else if (state == TEST_LOGIC_RESET) begin
+      mbist_ctrl <= 8'd0;
+      mbist_ctrl_toggle <= 1'b0;
     end else if (state == UPDATE_DR && select_ctrl) begin
       mbist_ctrl <= dr_shift[7:0];
       mbist_ctrl_toggle <= mbist_ctrl_toggle ^ (dr_shift[0] | dr_shift[6]);
diff -ru a/rtl/cau_top.sv b/rtl/cau_top.sv
--- a/rtl/cau_top.sv
+++ b/rtl/cau_top.sv
@@ -120,6 +120,7 @@
   logic [PARTITIONS-1:0]      part_valid;
   logic [COST_BUS_BITS-1:0]   part_cost;
 
+  logic                       tap_rst_n;
   logic [7:0]                 mbist_ctrl;
   logic                       mbist_ctrl_toggle;
   logic [26:0]                mbist_status;
@@ -195,9 +196,12 @@
 
   // Register the fabric copy to keep rst_fabric_n off the wide reset fan-out.
   // It follows rst_fabric_n one cycle late, while the register slave itself
-  // uses rst_fabric_n directly.
+  // uses rst_fabric_n directly. It also takes rst_core_n itself, so that it
+  // falls at the first clk_fabric edge that samples the core reset low, before
+  // the core side's crossing logic enters reset at its fourth clk_core edge,
+  // and rises only once the core side's release has crossed.
   always_ff @(posedge fabric_clk) begin
-    fabric_cross_rst_n <= rst_fabric_n & core_ready_fabric;
+    fabric_cross_rst_n <= rst_fabric_n & rst_core_n & core_ready_fabric;
   end
 
   // decode the register interface
@@ -236,7 +240,7 @@
   cau_aff_fifo u_aff_fifo (
     .fabric_clk   (fabric_clk),
     .fabric_rst_n (fabric_cross_rst_n),
-    .ready_rst_n  (rst_fabric_n),
+    .ready_rst_n  (rst_fabric_n & rst_core_n),
     .test_en      (scan_en),
     .busy         (busy),
     .start        (start),
@@ -516,6 +520,7 @@
     .tdi               (tdi),
     .tdo               (tdo),
     .tdo_en            (tdo_en),
+    .tap_rst_n         (tap_rst_n),
     .mbist_ctrl        (mbist_ctrl),
     .mbist_ctrl_toggle (mbist_ctrl_toggle),
     .mbist_status      (mbist_status)
@@ -524,7 +529,7 @@
   cau_mbist u_mbist (
     .clk               (core_clk),
     .rst_n             (core_rst_n),
-    .trst_n            (trst_n),
+    .tap_rst_n         (tap_rst_n),
     .mbist_ctrl        (mbist_ctrl),
     .mbist_ctrl_toggle (mbist_ctrl_toggle),
     .mbist_status      (mbist_status),
