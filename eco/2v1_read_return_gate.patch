Release 2.1, change R4 of the power plan: a clock gate for the bank crossbar's read return pipeline
(the three stages of read flags and bank numbers), open while any read port issues a read or a read
flag is set. The flags keep their values; a bank number is read only beside its flag, and every read
carries its own through the three stages as before.

--- a/rtl/ltm_bank_xbar.sv
+++ b/rtl/ltm_bank_xbar.sv
@@ -66,6 +66,9 @@
   logic                          clear_end;
   logic                          clear_enable;
   logic                          clear_clk;
+  logic [READ_PORTS-1:0]         read_next;
+  logic                          return_enable;
+  logic                          return_pipe_clk;
   logic [READ_PORTS-1:0]         read_stage1;
   logic [READ_PORTS-1:0]         read_stage2;
   logic [READ_PORTS-1:0]         read_stage3;
@@ -206,8 +209,24 @@
     assign bank_wmask[b*2 +: 2] = wmask_q;
   end
 
-  // read return, bank port in t + 1, wrapper register in t + 3, return register in t + 4
-  always_ff @(posedge clk or negedge rst_n) begin
+  // read return, bank port in t + 1, wrapper register in t + 3, return register in t + 4; its registers
+  // are clocked only while a read is in flight, and a bank number only matters beside its read flag
+  always_comb begin
+    for (int q = 0; q < READ_PORTS; q++) begin
+      read_next[q] = source_req[q] & ~source_we[q];
+    end
+  end
+
+  assign return_enable = (|read_next) | (|read_stage1) | (|read_stage2) | (|read_stage3);
+
+  ltm_clock_gate u_return_pipe_gate (
+    .clk         (clk),
+    .enable      (return_enable),
+    .test_enable (gate_test),
+    .gated_clk   (return_pipe_clk)
+  );
+
+  always_ff @(posedge return_pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_stage1 <= '0;
       read_stage2 <= '0;
@@ -217,7 +236,7 @@
       bank_stage3 <= '0;
     end else begin
       for (int q = 0; q < READ_PORTS; q++) begin
-        read_stage1[q] <= source_req[q] & ~source_we[q];
+        read_stage1[q] <= read_next[q];
         bank_stage1[q] <= source_bank[q];
       end
       read_stage2 <= read_stage1;
@@ -300,6 +319,12 @@
     end
   end
 
+  // the return pipeline's gate is closed with no read issued or in flight
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   ({read_stage3, read_stage2, read_stage1} == '0) && !(|(source_req[READ_PORTS-1:0] & ~source_we[READ_PORTS-1:0]))
+                   |-> !return_enable)
+    else $error("ltm_bank_xbar: read return gate open with no read in flight");
+
   // one request a bank a cycle
   for (genvar b = 0; b < 8; b++) begin : g_check
     assert property (@(posedge clk) disable iff (!rst_n) $onehot0({hit[b], clear_hit[b]}))
