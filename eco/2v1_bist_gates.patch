Release 2.1, change R1 of the power plan: a clock gate for the BIST controller's registers (all but the
three pin samples) and one for each collar's registers. Each gate opens while its registers can change:
the controller's with the sampled bist_en or any register away from its rest value, a collar's with
its select bit, address, code or clear from the controller, or any of its registers away from 0. At
rest each register's next value is its present one, so no register changes value.

--- a/rtl/bauxite_ltm.sv
+++ b/rtl/bauxite_ltm.sv
@@ -433,20 +433,21 @@
   );
 
   ltm_bist u_bist (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .bist_en    (bist_en),
-    .bist_start (bist_start),
-    .macro_fail (macro_fail),
-    .bist_sel   (bist_sel),
-    .bist_we    (bist_we),
-    .bist_re    (bist_re),
-    .bist_addr  (bist_addr),
-    .bist_code  (bist_code),
-    .bist_clear (bist_clear),
-    .bist_done  (bist_done),
-    .bist_fail  (bist_fail),
-    .fail_bits  (bist_fail_bits)
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .test_enable (scan_en),
+    .bist_en     (bist_en),
+    .bist_start  (bist_start),
+    .macro_fail  (macro_fail),
+    .bist_sel    (bist_sel),
+    .bist_we     (bist_we),
+    .bist_re     (bist_re),
+    .bist_addr   (bist_addr),
+    .bist_code   (bist_code),
+    .bist_clear  (bist_clear),
+    .bist_done   (bist_done),
+    .bist_fail   (bist_fail),
+    .fail_bits   (bist_fail_bits)
   );
 
   // grid banks
--- a/rtl/ltm_bist.sv
+++ b/rtl/ltm_bist.sv
@@ -1,6 +1,7 @@
 module ltm_bist (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       test_enable,
   input  logic       bist_en,
   input  logic       bist_start,
   input  logic [9:0] macro_fail,
@@ -52,6 +53,9 @@
   logic       background;
   logic       background_value;
   logic       last_background;
+  logic       at_rest;
+  logic       run_enable;
+  logic       run_clk;
 
   // pin registers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -68,10 +72,33 @@
 
   assign start = enable_sample & start_sample & ~start_previous;
 
+  // outside a run every register but the pin samples and the results settles to its reset value and
+  // keeps it while bist_en is low, so the gate changes no register's value; it is open in reset and shift
+  assign at_rest = (state == IDLE) && (drain_count == 3'd0) && (group == 2'd0) && !background && (element == 3'd0)
+                   && (index == 9'd0) && !second_op && (bist_sel == 10'd0) && !bist_we && !bist_re
+                   && (bist_addr == 9'd0) && !code_value && !background_value && !bist_clear && !bist_done;
+  assign run_enable = enable_sample | ~at_rest;
+
+  ltm_clock_gate u_run_gate (
+    .clk         (clk),
+    .enable      (run_enable),
+    .test_enable (test_enable | ~rst_n),
+    .gated_clk   (run_clk)
+  );
+
+  // settled within four cycles of bist_en falling
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   !(enable_sample | $past(enable_sample, 1) | $past(enable_sample, 2) | $past(enable_sample, 3)
+                     | $past(enable_sample, 4)) |-> !run_enable)
+    else $error("ltm_bist: run gate still open four cycles after bist_en fell");
+
+  assert property (@(posedge clk) disable iff (!rst_n) !(bist_we && bist_re))
+    else $error("ltm_bist: a write and a read in one operation");
+
   // run control
   assign drain_end = (state == DRAIN) && (drain_count == LAST_DRAIN);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge run_clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
       drain_count <= 3'd0;
@@ -102,7 +129,7 @@
   assign last_group = (group == LAST_GROUP);
   assign last_background = background;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge run_clk or negedge rst_n) begin
     if (!rst_n) begin
       group <= 2'd0;
       background <= 1'b0;
@@ -151,7 +178,7 @@
   end
 
   // operation registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge run_clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_sel <= 10'd0;
       bist_we <= 1'b0;
@@ -175,7 +202,7 @@
   assign bist_code = {background_value, code_value};
 
   // result
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge run_clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_done <= 1'b0;
       bist_fail <= 1'b0;
--- a/rtl/ltm_bist_collar.sv
+++ b/rtl/ltm_bist_collar.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  test_enable,
   input  logic                  bist_mode,
   input  logic                  bist_sel,
   input  logic                  bist_we,
@@ -30,9 +31,36 @@
   logic        read_stage2;
   logic [63:0] expected;
   logic        mismatch;
+  logic        lines_idle;
+  logic        at_rest;
+  logic        collar_enable;
+  logic        collar_clk;
+
+  // with the controller's lines idle every register but the fail bit settles to 0 and keeps it, so the
+  // gate changes no register's value; it is open in reset and shift
+  assign lines_idle = !bist_sel && (bist_addr == '0) && (bist_code == 2'b00) && !bist_clear;
+  assign at_rest = !macro_men && !macro_wen && !macro_ren && (macro_addr == '0) && (code == 2'b00) && !read_stage1
+                   && !read_stage2 && (code_stage1 == 2'b00) && (code_stage2 == 2'b00);
+
+  assign collar_enable = ~(lines_idle & at_rest);
+
+  ltm_clock_gate u_collar_gate (
+    .clk         (clk),
+    .enable      (collar_enable),
+    .test_enable (test_enable | ~rst_n),
+    .gated_clk   (collar_clk)
+  );
+
+  // settled and closed within three cycles of the lines going idle
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   lines_idle && $past(lines_idle, 1) && $past(lines_idle, 2) && $past(lines_idle, 3) |-> !collar_enable)
+    else $error("ltm_bist_collar: gate still open three cycles after the BIST lines went idle");
+
+  assert property (@(posedge clk) disable iff (!rst_n) (bist_sel || bist_clear) |-> collar_enable)
+    else $error("ltm_bist_collar: gate closed with the collar selected or cleared");
 
   // operation registers at the macro
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge collar_clk or negedge rst_n) begin
     if (!rst_n) begin
       macro_men <= 1'b0;
       macro_wen <= 1'b0;
@@ -55,7 +83,7 @@
   assign macro_din = ({64{code[1]}} & CHECKERBOARD) ^ {64{code[0]}};
 
   // expected word, aligned with the wrapper's read data register
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge collar_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_stage1 <= 1'b0;
       read_stage2 <= 1'b0;
@@ -73,7 +101,7 @@
   assign mismatch = read_stage2 & (read_data != expected);
 
   // sticky fail bit
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge collar_clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_fail <= 1'b0;
     end else if (bist_clear) begin
--- a/rtl/ltm_sram_256x64.sv
+++ b/rtl/ltm_sram_256x64.sv
@@ -64,6 +64,7 @@
   ) u_collar (
     .clk           (clk),
     .rst_n         (rst_n),
+    .test_enable   (test_enable),
     .bist_mode     (bist_mode),
     .bist_sel      (bist_sel),
     .bist_we       (bist_we),
--- a/rtl/ltm_sram_512x64.sv
+++ b/rtl/ltm_sram_512x64.sv
@@ -64,6 +64,7 @@
   ) u_collar (
     .clk           (clk),
     .rst_n         (rst_n),
+    .test_enable   (test_enable),
     .bist_mode     (bist_mode),
     .bist_sel      (bist_sel),
     .bist_we       (bist_we),
