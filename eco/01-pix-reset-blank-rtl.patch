--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -16,6 +16,7 @@
   input  logic [9:0]  latch_line,
   input  logic [15:0] vsync_timeout,
   input  logic        field_resync,
+  input  logic        pix_reset,
   input  logic        mbist_start_pulse,
 
   // Pixel stream
@@ -104,6 +105,7 @@
   logic [5:0]  stats_clear;
   logic [2:0]  field_set;
   logic        startup_done;
+  logic        pix_reset_last;
   logic        watchdog_armed;
   logic [9:0]  watchdog_prescale;
   logic [15:0] watchdog_units;
@@ -391,15 +393,20 @@
     end
   end
 
-  // Blank transfers after core reset, at MBIST start and at timeout
+  // Blank transfers after core reset, at MBIST start, at timeout and at each rise of PIX_RESET
+  // pix_reset_last resets to 0 and PIX_RESET to 1, so the first cycle also sees a rise. It comes
+  // in the cycle of the start-up blank and adds no transfer.
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       startup_done <= 1'b0;
+      pix_reset_last <= 1'b0;
       led_blank <= 1'b0;
       video_timeout <= 1'b0;
     end else begin
       startup_done <= 1'b1;
-      led_blank <= !startup_done || mbist_start_pulse || watchdog_fire;
+      pix_reset_last <= pix_reset;
+      led_blank <= !startup_done || mbist_start_pulse || watchdog_fire
+                   || (pix_reset && !pix_reset_last);
       video_timeout <= watchdog_fire;
     end
   end
--- a/rtl/tcon_core.sv
+++ b/rtl/tcon_core.sv
@@ -419,6 +419,7 @@
     .latch_line       (latch_line),
     .vsync_timeout    (vsync_timeout),
     .field_resync     (field_resync),
+    .pix_reset        (pix_reset),
     .mbist_start_pulse(mbist_start_pulse),
     .px_valid         (px_valid),
     .px_code          (px_code),
