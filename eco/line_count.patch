diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -18,6 +18,7 @@ module config_regs (
   input  logic        output_idle,
   input  logic [15:0] slice_latency_max,
   input  logic        mbist_busy,
+  input  logic        line_done,
   output logic        run_start,
   output logic        start_pending,
   output logic [15:0] run_lines,
@@ -33,6 +34,7 @@ module config_regs (
   localparam logic [7:0] ADDR_FRACTION2 = 8'h06;
   localparam logic [7:0] ADDR_FRACTION3 = 8'h07;
   localparam logic [7:0] ADDR_LATENCY = 8'h08;
+  localparam logic [7:0] ADDR_LINE_COUNT = 8'h09;
   localparam logic [15:0] ID_VALUE = 16'h5C7D;
 
   // Request synchronizer
@@ -126,6 +128,20 @@ module config_regs (
     end
   end
 
+  // Finished lines since the last accepted START. The packer's line_done follows the out_last
+  // handshake by one cycle, so out_ready still reaches only the packer's registers.
+  logic [15:0] line_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_count <= 16'd0;
+    end else if (run_start) begin
+      line_count <= 16'd0;
+    end else if (line_done) begin
+      line_count <= line_count + 16'd1;
+    end
+  end
+
   // Read data
   logic [3:0]  latency;
   logic [3:0]  latency_low;
@@ -148,6 +164,7 @@ module config_regs (
       ADDR_FRACTION2: read_value = {8'd0, fraction_value[2]};
       ADDR_FRACTION3: read_value = {8'd0, fraction_value[3]};
       ADDR_LATENCY: read_value = {12'd0, latency};
+      ADDR_LINE_COUNT: read_value = line_count;
       default: read_value = 16'd0;
     endcase
   end
diff --git a/rtl/surcoat_tdi.sv b/rtl/surcoat_tdi.sv
--- a/rtl/surcoat_tdi.sv
+++ b/rtl/surcoat_tdi.sv
@@ -581,6 +581,7 @@ module surcoat_tdi (
     .output_idle       (output_idle),
     .slice_latency_max (slice_latency_max),
     .mbist_busy        (mbist_busy),
+    .line_done         (line_done),
     .run_start         (run_start),
     .start_pending     (start_pending),
     .run_lines         (run_lines),
diff --git a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -42,7 +42,7 @@ module tap_ctrl (
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE = 32'h15C7D001;
+  localparam logic [31:0] IDCODE = 32'h25C7D001;
   localparam int DR_BITS = 213;
 
   // Reset and synchronizers
