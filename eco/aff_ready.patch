diff -ru a/rtl/cau_aff_fifo.sv b/rtl/cau_aff_fifo.sv
--- a/rtl/cau_aff_fifo.sv
+++ b/rtl/cau_aff_fifo.sv
@@ -5,6 +5,7 @@
 (
   input  logic                 fabric_clk,
   input  logic                 fabric_rst_n,
+  input  logic                 ready_rst_n,
   input  logic                 test_en,
   input  logic                 busy,
   input  logic                 start,
@@ -125,8 +126,10 @@
   assign used_next = write_binary_next - read_binary_synced;
   assign all_accepted_next = all_accepted | (accept & beat_last);
 
+  // Clear ready at the first edge that samples the fabric reset pin, one edge
+  // before the rest of the FIFO, so that no beat is taken after that edge.
   always_ff @(posedge fabric_clk) begin
-    if (!fabric_rst_n) begin
+    if (!fabric_rst_n || !ready_rst_n) begin
       aff_ready <= 1'b0;
     end else begin
       aff_ready <= busy & ~start & ~all_accepted_next & (used_next < POINTER_BITS'(DEPTH));
diff -ru a/rtl/cau_top.sv b/rtl/cau_top.sv
--- a/rtl/cau_top.sv
+++ b/rtl/cau_top.sv
@@ -75,7 +75,6 @@
   logic                       status_underrun;
   logic [PIXEL_BITS-1:0]      status_underrun_count;
 
-  logic                       fifo_ready;
   logic                       fifo_valid;
   logic                       fifo_pop;
   logic [63:0]                fifo_data;
@@ -233,22 +232,18 @@
     .status_underrun_count (status_underrun_count)
   );
 
-  // Gate the stream's ready with the fabric reset pin itself. The FIFO's
-  // ready is a register, which would stay high for the first edge that
-  // samples the reset, and the source would take that beat as accepted.
-  assign aff_ready = fifo_ready & rst_fabric_n;
-
   // bring the affinity stream into the core
   cau_aff_fifo u_aff_fifo (
     .fabric_clk   (fabric_clk),
     .fabric_rst_n (fabric_cross_rst_n),
+    .ready_rst_n  (rst_fabric_n),
     .test_en      (scan_en),
     .busy         (busy),
     .start        (start),
     .length_last  (snapshot_length_last),
     .count_last   (snapshot_count_last),
     .aff_valid    (aff_valid),
-    .aff_ready    (fifo_ready),
+    .aff_ready    (aff_ready),
     .aff_data     (aff_data),
     .core_clk     (core_clk),
     .core_rst_n   (core_cross_rst_n),
