Release 2.1, change R3 of the power plan: the pixel path's RGB delay line, 14 registers of 36 bits
clocked on every advance, becomes a queue of 13 slots with a write pointer that steps as a valid pixel
enters stage 0 and a read pointer that steps as one enters stage 13, followed by the stage 13 register.
Each slot is clocked once per pixel. An assertion ties the pointers to the stage valid bits.

--- a/rtl/ltm_pixel_path.sv
+++ b/rtl/ltm_pixel_path.sv
@@ -77,7 +77,6 @@
   logic [13:0] gamma_gain;
   logic [13:0] detail_gain;
 
-  logic [35:0] rgb_chain [STAGES];
   logic        first_chain [STAGES+1];
   logic        eol_chain [STAGES+1];
   logic        unity_chain [SCALE_FIRST+2];
@@ -148,7 +147,6 @@
   end
 
   // pixel fields that travel beside the arithmetic
-  assign rgb_chain[0] = luma_rgb;
   assign first_chain[0] = luma_first;
   assign eol_chain[0] = luma_eol;
   assign unity_chain[0] = ~grid_valid;
@@ -173,20 +171,84 @@
     assign eol_chain[k+1] = eol;
   end
 
-  for (genvar k = 0; k < STAGES - 1; k++) begin : g_rgb
+  // rgb queue: a pixel's rgb is written to a slot as the pixel enters stage 0 and read as it enters
+  // stage 13, since stages 0 to 12 never drop or reorder a pixel and hold at most 13 of them
+  localparam int SLOTS = STAGES - 2;
+
+  logic [SLOTS-1:0]  write_slot;
+  logic [SLOTS-1:0]  read_slot;
+  logic [SLOTS-1:0]  slot_enable;
+  logic [SLOTS-1:0]  slot_clk;
+  logic [35:0]       slot_rgb [SLOTS];
+  logic [35:0]       read_rgb;
+  logic [35:0]       rgb_last;
+
+  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
+    if (!rst_n) begin
+      write_slot <= SLOTS'(1);
+    end else if (luma_valid) begin
+      write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
+    end
+  end
+
+  always_ff @(posedge stage_clk[SLOTS] or negedge rst_n) begin
+    if (!rst_n) begin
+      read_slot <= SLOTS'(1);
+    end else if (stage_valid[SLOTS-1]) begin
+      read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
+    end
+  end
+
+  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
     logic [35:0] rgb;
 
-    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
+    assign slot_enable[k] = stage_enable[0] & luma_valid & write_slot[k];
+
+    ltm_clock_gate u_slot_gate (
+      .clk         (clk),
+      .enable      (slot_enable[k]),
+      .test_enable (gate_test),
+      .gated_clk   (slot_clk[k])
+    );
+
+    always_ff @(posedge slot_clk[k] or negedge rst_n) begin
       if (!rst_n) begin
         rgb <= 36'd0;
       end else begin
-        rgb <= rgb_chain[k];
+        rgb <= luma_rgb;
       end
     end
 
-    assign rgb_chain[k+1] = rgb;
+    assign slot_rgb[k] = rgb;
+  end
+
+  always_comb begin
+    read_rgb = '0;
+    for (int k = 0; k < SLOTS; k++) begin
+      read_rgb = read_rgb | ({36{read_slot[k]}} & slot_rgb[k]);
+    end
+  end
+
+  always_ff @(posedge stage_clk[SLOTS] or negedge rst_n) begin
+    if (!rst_n) begin
+      rgb_last <= 36'd0;
+    end else begin
+      rgb_last <= read_rgb;
+    end
   end
 
+  // the pointers meet exactly when stages 0 to 12 are all empty or all full
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   $onehot(write_slot) && $onehot(read_slot)
+                   && ((write_slot == read_slot) == ((stage_valid[SLOTS-1:0] == '0) || (&stage_valid[SLOTS-1:0]))))
+    else $error("ltm_pixel_path: RGB queue pointers %b and %b disagree with the stage valid bits %b", write_slot,
+                read_slot, stage_valid[SLOTS-1:0]);
+
+  // a slot is written only as a valid pixel enters stage 0
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   $onehot0(slot_enable) && ((stage_enable[0] && luma_valid) || (slot_enable == '0)))
+    else $error("ltm_pixel_path: RGB slot gates %b open with no pixel entering stage 0", slot_enable);
+
   for (genvar k = 0; k < SCALE_FIRST + 1; k++) begin : g_unity
     logic unity;
 
@@ -288,7 +350,7 @@
     .gamma_gain  (gamma_chain[2]),
     .detail_gain (detail_gain),
     .unity       (unity_chain[SCALE_FIRST+1]),
-    .rgb         (rgb_chain[STAGES-1]),
+    .rgb         (rgb_last),
     .rgb_scaled  (scale_rgb)
   );
 
