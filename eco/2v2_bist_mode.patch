Release 2.2: bist_en is sampled in one register, the BIST controller's pin sample, and every unit takes
that register: the input stage's frame controller and grid flags, the output stage's discard and each
macro's A_BIST_EN through its collar. Before, those units read the pin itself, so a fall that reached
some of their flops before a clk edge and others after it could leave the frame controller in CLEAR
with phase IDLE, where no grid clear starts. The register has no reset, so that a core reset released
while bist_en is high still enters BIST at the first edge. An assertion in each SRAM wrapper holds the
macro idle (no functional or BIST enable) at the edges on either side of an A_BIST_EN change, as the
macros require.

--- a/rtl/bauxite_ltm.sv
+++ b/rtl/bauxite_ltm.sv
@@ -139,6 +139,7 @@
   logic [2*64-1:0] line_rdata;
 
   // memory bist
+  logic       bist_mode;
   logic [9:0] bist_sel;
   logic       bist_we;
   logic       bist_re;
@@ -241,7 +242,7 @@
     .clk                (clk),
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
-    .bist_en            (bist_en),
+    .bist_mode          (bist_mode),
     .px_in_valid        (px_in_valid),
     .px_in_data         (px_in_data),
     .px_in_sof          (px_in_sof),
@@ -336,7 +337,7 @@
     .clk              (clk),
     .rst_n            (core_rst_n),
     .scan_en          (scan_en),
-    .bist_en          (bist_en),
+    .bist_mode        (bist_mode),
     .px_out_valid     (px_out_valid),
     .px_out_ready     (px_out_ready),
     .px_out_data      (px_out_data),
@@ -438,6 +439,7 @@
     .test_enable (scan_en),
     .bist_en     (bist_en),
     .bist_start  (bist_start),
+    .bist_mode   (bist_mode),
     .macro_fail  (macro_fail),
     .bist_sel    (bist_sel),
     .bist_we     (bist_we),
@@ -461,7 +463,7 @@
     .wdata        (bank_wdata),
     .wmask        (bank_wmask),
     .rdata        (bank_rdata),
-    .bist_mode    (bist_en),
+    .bist_mode    (bist_mode),
     .bist_sel     (bist_sel[7:0]),
     .bist_we      (bist_we),
     .bist_re      (bist_re),
@@ -483,7 +485,7 @@
     .wdata        (line_wdata),
     .wmask        (line_wmask),
     .rdata        (line_rdata),
-    .bist_mode    (bist_en),
+    .bist_mode    (bist_mode),
     .bist_sel     (bist_sel[9:8]),
     .bist_we      (bist_we),
     .bist_re      (bist_re),
@@ -499,7 +501,7 @@
 
   // bist and the grid clear keep to four macros a cycle
   always_ff @(posedge clk) begin
-    if (core_rst_n && (bist_en || clear_busy)) begin
+    if (core_rst_n && (bist_mode || clear_busy)) begin
       assert ($countones(macro_enable) <= 4)
         else $error("more than four macros enabled in one cycle: %b", macro_enable);
     end
--- a/rtl/ltm_bist.sv
+++ b/rtl/ltm_bist.sv
@@ -4,6 +4,7 @@
   input  logic       test_enable,
   input  logic       bist_en,
   input  logic       bist_start,
+  output logic       bist_mode,
   input  logic [9:0] macro_fail,
   output logic [9:0] bist_sel,
   output logic       bist_we,
@@ -60,16 +61,23 @@
   // pin registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      enable_sample <= 1'b0;
       start_sample <= 1'b0;
       start_previous <= 1'b0;
     end else begin
-      enable_sample <= bist_en;
       start_sample <= bist_start;
       start_previous <= start_sample;
     end
   end
 
+  // Every unit takes bist_en from this one register, so a late change of the pin cannot split one unit's
+  // state. It has no reset, because a core reset released while bist_en is high must enter BIST at the
+  // first edge; the reset synchronizer's two edges load it before the release.
+  always_ff @(posedge clk) begin
+    enable_sample <= bist_en;
+  end
+
+  assign bist_mode = enable_sample;
+
   assign start = enable_sample & start_sample & ~start_previous;
 
   // outside a run every register but the pin samples and the results settles to its reset value and
--- a/rtl/ltm_pixel_in.sv
+++ b/rtl/ltm_pixel_in.sv
@@ -2,7 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
-  input  logic        bist_en,
+  input  logic        bist_mode,
   input  logic        px_in_valid,
   input  logic [35:0] px_in_data,
   input  logic        px_in_sof,
@@ -195,7 +195,7 @@
     commit_apply_next = 1'b0;
     prefetch_next = 1'b0;
 
-    if (bist_en) begin
+    if (bist_mode) begin
       state_next = BIST;
       phase_next = PHASE_IDLE;
     end else begin
@@ -334,7 +334,7 @@
       held <= 1'b0;
       frame_complete <= 1'b0;
       grid_valid <= 1'b0;
-    end else if (bist_en) begin
+    end else if (bist_mode) begin
       held <= 1'b0;
       frame_complete <= 1'b0;
       grid_valid <= 1'b0;
--- a/rtl/ltm_pixel_out.sv
+++ b/rtl/ltm_pixel_out.sv
@@ -2,7 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
-  input  logic        bist_en,
+  input  logic        bist_mode,
   output logic        px_out_valid,
   input  logic        px_out_ready,
   output logic [35:0] px_out_data,
@@ -43,8 +43,8 @@
   logic [37:0] head;
   logic        output_clk;
 
-  // bist_en empties the output at once, ahead of the flush that follows through the path
-  assign discard = pipe_flush_east | bist_en;
+  // BIST empties the output at once, ahead of the flush that follows through the path
+  assign discard = pipe_flush_east | bist_mode;
   assign write = write_enable & ~discard;
   assign load = (~px_out_valid | px_out_ready) & (fill != 4'd0) & ~discard;
   assign occupancy = fill - {3'd0, load};
--- a/rtl/ltm_sram_256x64.sv
+++ b/rtl/ltm_sram_256x64.sv
@@ -86,6 +86,11 @@
   assign macro_enable = bist_mode ? macro_bist_men : req;
   assign macro_read = bist_mode ? macro_bist_ren : read_enable;
 
+  // the macro wants an idle cycle on each side of an A_BIST_EN change
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   $changed(macro_bist_en) |-> !req && !macro_bist_men && !$past(req) && !$past(macro_bist_men))
+    else $error("ltm_sram_256x64: an access next to an A_BIST_EN change");
+
   // read data register at the macro pins, loaded only in the cycle after a read
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/ltm_sram_512x64.sv
+++ b/rtl/ltm_sram_512x64.sv
@@ -86,6 +86,11 @@
   assign macro_enable = bist_mode ? macro_bist_men : req;
   assign macro_read = bist_mode ? macro_bist_ren : read_enable;
 
+  // the macro wants an idle cycle on each side of an A_BIST_EN change
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   $changed(macro_bist_en) |-> !req && !macro_bist_men && !$past(req) && !$past(macro_bist_men))
+    else $error("ltm_sram_512x64: an access next to an A_BIST_EN change");
+
   // read data register at the macro pins, loaded only in the cycle after a read
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
