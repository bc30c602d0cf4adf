Release 2.1, change R2 of the power plan: a clock gate for the grid clear's counter in the bank
crossbar, open with clear_start, while the clear runs and in the cycle of its done pulse. Outside those
the counter's next value is its present one, so no register changes value.

--- a/rtl/ltm_bank_xbar.sv
+++ b/rtl/ltm_bank_xbar.sv
@@ -64,6 +64,8 @@
   logic                          clear_high;
   logic [8:0]                    clear_addr;
   logic                          clear_end;
+  logic                          clear_enable;
+  logic                          clear_clk;
   logic [READ_PORTS-1:0]         read_stage1;
   logic [READ_PORTS-1:0]         read_stage2;
   logic [READ_PORTS-1:0]         read_stage3;
@@ -260,7 +262,20 @@
   // grid clear, banks 0 to 3 and then 4 to 7
   assign clear_end = clear_active & clear_high & (clear_addr == CLEAR_LAST);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // clear_done is a pulse, so outside a clear the counter keeps its value and the gate stays closed
+  assign clear_enable = clear_start | clear_active | clear_done;
+
+  assert property (@(posedge clk) disable iff (!rst_n) !clear_start && !clear_active && !clear_done |-> !clear_enable)
+    else $error("ltm_bank_xbar: clear gate open outside a clear");
+
+  ltm_clock_gate u_clear_gate (
+    .clk         (clk),
+    .enable      (clear_enable),
+    .test_enable (gate_test),
+    .gated_clk   (clear_clk)
+  );
+
+  always_ff @(posedge clear_clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_active <= 1'b0;
       clear_high <= 1'b0;
