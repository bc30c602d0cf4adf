Release 2.2: the register bus shows BIST_DONE and BIST_FAIL as a consistent pair. Both bits change at one
clk edge and pass independent synchronizer flops, so an apb_pclk edge between their arrivals let one read
show BIST_DONE 1 with BIST_FAIL 0. A third stage on the two bits makes BIST_DONE read as set only once two
stages hold it and BIST_FAIL while either does.

--- a/rtl/ltm_apb_if.sv
+++ b/rtl/ltm_apb_if.sv
@@ -37,6 +37,9 @@
   logic        core_in_reset;
   logic        ack_sync;
   logic [6:0]  status_sync;
+  logic [1:0]  bist_stage;
+  logic        bist_done_read;
+  logic        bist_fail_read;
   logic [9:0]  bist_result;
   logic [5:0]  event_sync;
   logic [5:0]  event_level;
@@ -138,6 +141,20 @@
     .q     (status_sync)
   );
 
+  // bist_done and bist_fail change at one clk edge, but each may be caught an apb_pclk edge after the
+  // other. The done bit reads as set only once two stages hold it, and the fail bit while either holds it,
+  // so a read that shows BIST_DONE shows the run's BIST_FAIL whichever is caught first.
+  always_ff @(posedge apb_pclk or negedge bus_rst_n) begin
+    if (!bus_rst_n) begin
+      bist_stage <= 2'b00;
+    end else begin
+      bist_stage <= status_sync[6:5];
+    end
+  end
+
+  assign bist_done_read = status_sync[5] & bist_stage[0];
+  assign bist_fail_read = status_sync[6] | bist_stage[1];
+
   ltm_sync #(
     .WIDTH       (10),
     .RESET_VALUE (1'b0)
@@ -222,7 +239,7 @@
     end
     if (select_status) begin
       local_data[8] = core_in_reset;
-      local_data[6:0] = status_sync;
+      local_data[6:0] = {bist_fail_read, bist_done_read, status_sync[4:0]};
     end
     if (select_irq_status) begin
       local_data[8] = irq_status[5];
