Release 2.1, change R5 of the power plan: the input register's gate opens for an accepted pixel
(px_in_valid and px_in_ready) rather than whenever the input stage is ready, so the register no longer
follows the bus through blanking. Its position counters already changed only on an accepted pixel; the
pixel and end-of-line fields are read only beside the input stage's valid bit, which only an accepted
pixel sets, and the end-of-line check reads them in the cycle after an accepted pixel.

--- a/rtl/ltm_pixel_in.sv
+++ b/rtl/ltm_pixel_in.sv
@@ -111,6 +111,7 @@
   logic        prefetch_next;
 
   logic        input_clk;
+  logic        input_load;
   logic        timeout_clk;
   logic        stage1_clk;
   logic        stage2_clk;
@@ -382,10 +383,12 @@
     end
   end
 
-  // input register
+  // input register, loaded only with an accepted pixel; the stages read it only beside its valid bit
+  assign input_load = px_in_valid & px_in_ready;
+
   ltm_clock_gate u_input_gate (
     .clk         (clk),
-    .enable      (px_in_ready),
+    .enable      (input_load),
     .test_enable (gate_test),
     .gated_clk   (input_clk)
   );
@@ -495,6 +498,9 @@
 
   assign pix_valid = luma_valid & path_enable;
 
+  assert property (@(posedge clk) disable iff (!rst_n) !px_in_valid |-> !input_load)
+    else $error("ltm_pixel_in: input register loaded with no pixel offered");
+
   // assertions fire on definite violations only, so they stay quiet while reset has not yet reached the flops
   assert property (@(posedge clk) (pix_valid & refresh_running) !== 1'b1)
     else $error("pixel entered the grid builder and the pixel path during a refresh");
