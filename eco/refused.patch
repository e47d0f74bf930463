--- a/rtl/cau_ahb_regs.sv
+++ b/rtl/cau_ahb_regs.sv
@@ -36,7 +36,7 @@
   input  logic [PIXEL_BITS-1:0] status_underrun_count
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4341_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4341_5502;
   localparam logic [LINE_BITS-1:0] WIDTH_RESET = LINE_BITS'(1280);
   localparam logic [LINE_BITS-1:0] HEIGHT_RESET = LINE_BITS'(800);
 
@@ -56,6 +56,7 @@
   logic [REGISTERS-1:0]  phase_select;
   logic                  start_request;
   logic                  start_refused;
+  logic                  refusal;
   logic                  error_first;
   logic                  error_second;
   logic                  write_done;
@@ -73,6 +74,7 @@
   logic                  line0_ready;
   logic                  dropped;
   logic                  underrun;
+  logic                  refused;
   logic [PIXEL_BITS-1:0] underrun_count;
 
   function automatic logic line_in_range(input logic [LINE_BITS-1:0] value);
@@ -105,12 +107,11 @@
   assign line_count = direction[1] ? width : height;
   assign geometry_ok = line_in_range(line_length) & line_in_range(line_count);
 
-  // Refuse any write of CTRL while a START would be refused, whatever its
-  // data. The response then comes from registers alone, with no path from
-  // hwdata to hresp, which the fabric's port budgets leave no room for.
-  assign start_request = phase_write & phase_select[REG_CTRL];
+  // Only a wrong transfer size gets ERROR. A START that would be refused
+  // completes with OKAY and sets REFUSED, so the response still comes from
+  // registers alone, with no path from hwdata to hresp.
   assign start_refused = busy | ~cross_rst_n | ~geometry_ok;
-  assign error_first = phase_valid & (phase_size_error | (start_request & start_refused));
+  assign error_first = phase_valid & phase_size_error;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -125,7 +126,9 @@
 
   // complete the data phase
   assign write_done = phase_valid & phase_write & ~error_first;
-  assign start = write_done & phase_select[REG_CTRL] & hwdata[0];
+  assign start_request = write_done & phase_select[REG_CTRL] & hwdata[0];
+  assign start = start_request & ~start_refused;
+  assign refusal = start_request & start_refused;
 
   // store the configuration
   cau_clock_gate u_width_gate (
@@ -220,6 +223,16 @@
     end
   end
 
+  // Keep a refused START until software clears it. Only rst_fabric_n
+  // clears it, so a refusal while the core side is in reset is kept.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused <= 1'b0;
+    end else begin
+      refused <= (refused & ~(write_done & phase_select[REG_STATUS] & hwdata[5])) | refusal;
+    end
+  end
+
   // return read data
   always_comb begin
     hrdata = 32'd0;
@@ -228,7 +241,7 @@
         hrdata = ID_VALUE;
       end
       if (phase_select[REG_STATUS]) begin
-        hrdata[4:0] = {cross_rst_n, underrun, dropped, line0_ready, busy};
+        hrdata[5:0] = {refused, cross_rst_n, underrun, dropped, line0_ready, busy};
       end
       if (phase_select[REG_WIDTH]) begin
         hrdata[LINE_BITS-1:0] = width;
--- a/rtl/cau_tap.sv
+++ b/rtl/cau_tap.sv
@@ -17,7 +17,7 @@
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
 
-  localparam logic [31:0] IDCODE = 32'h0CA0_0001;
+  localparam logic [31:0] IDCODE = 32'h1CA0_0001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
