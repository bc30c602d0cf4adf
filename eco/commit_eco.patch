px_in_ready stays low in WAIT_SOF while a COMMIT waits, as the Frame control table of the specification
states. Leaving CLEAR for WAIT_SOF with a COMMIT pending raised it for one cycle, and a px_in_sof pixel
offered in that cycle was taken ahead of the COMMIT, at the old frame size and tables.

--- a/rtl/ltm_pixel_in.sv
+++ b/rtl/ltm_pixel_in.sv
@@ -299,7 +299,7 @@
   end
 
   // px_in_ready is the advance copy, so a pixel is taken only when the input register moves
-  assign ready_next = ((state_next == WAIT_SOF) | (state_next == STREAM)) & (phase_next == PHASE_IDLE);
+  assign ready_next = (((state_next == WAIT_SOF) & ~commit_pending) | (state_next == STREAM)) & (phase_next == PHASE_IDLE);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
