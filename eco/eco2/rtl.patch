diff --git a/rtl/chroma_sampler.sv b/rtl/chroma_sampler.sv
index 6d9c047..03e1233 100644
--- a/rtl/chroma_sampler.sv
+++ b/rtl/chroma_sampler.sv
@@ -91,6 +91,7 @@ module chroma_sampler
   logic [TEXEL_BITS-1:0]            chroma_offset_next;
   logic [TEXEL_BITS-1:0]            clamp_low;
   logic [TEXEL_BITS-1:0]            clamp_high;
+  logic                             clip_mask_s11;
 
   logic                             line_ready;
   logic                             core_flush;
@@ -144,7 +145,8 @@ module chroma_sampler
     .luma_offset_next         (luma_offset_next),
     .chroma_offset_next       (chroma_offset_next),
     .clamp_low                (clamp_low),
-    .clamp_high               (clamp_high)
+    .clamp_high               (clamp_high),
+    .clip_mask_s11            (clip_mask_s11)
   );
 
   // ------------------------------------------------------------------
@@ -296,6 +298,7 @@ module chroma_sampler
       .luma_offset    (luma_offset_next),
       .clamp_low      (clamp_low),
       .clamp_high     (clamp_high),
+      .clip_mask      (clip_mask_s11),
       .result         (res_data[32*l +: 32])
     );
   end
diff --git a/rtl/chroma_sampler_pkg.sv b/rtl/chroma_sampler_pkg.sv
index 01c0c15..379f4ae 100644
--- a/rtl/chroma_sampler_pkg.sv
+++ b/rtl/chroma_sampler_pkg.sv
@@ -48,6 +48,7 @@ package chroma_sampler_pkg;
   localparam logic [2:0] TARGET_HORIZONTAL = 3'd2;
   localparam logic [2:0] TARGET_MATRIX     = 3'd3;
   localparam logic [2:0] TARGET_OFFSETS    = 3'd4;
+  localparam logic [2:0] TARGET_CLIP       = 3'd5;
 
   // Request bits carried down the pipeline, kept at their positions in each row pair
   typedef logic [59:2]                  pair_fields_t;
diff --git a/rtl/color_matrix.sv b/rtl/color_matrix.sv
index 2a74adb..6de5a9b 100644
--- a/rtl/color_matrix.sv
+++ b/rtl/color_matrix.sv
@@ -23,6 +23,7 @@ module color_matrix
   input  logic [TEXEL_BITS-1:0]         luma_offset,
   input  logic [TEXEL_BITS-1:0]         clamp_low,
   input  logic [TEXEL_BITS-1:0]         clamp_high,
+  input  logic                          clip_mask,
 
   output logic [31:0]                   result
 );
@@ -200,7 +201,7 @@ module color_matrix
     if (rst) begin
       result <= '0;
     end else if (result_valid && lane_enable) begin
-      result <= {|clip_flag, 1'b1, channel[2], channel[1], channel[0]};
+      result <= {|clip_flag & ~clip_mask, 1'b1, channel[2], channel[1], channel[0]};
     end else begin
       result <= '0;
     end
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index d64d29e..7dde54e 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -32,7 +32,8 @@ module config_registers
   output logic [TEXEL_BITS-1:0]                 luma_offset_next,
   output logic [TEXEL_BITS-1:0]                 chroma_offset_next,
   output logic [TEXEL_BITS-1:0]                 clamp_low,
-  output logic [TEXEL_BITS-1:0]                 clamp_high
+  output logic [TEXEL_BITS-1:0]                 clamp_high,
+  output logic                                  clip_mask_s11
 );
 
   // BT.2020 limited range, 10 bit, rows R, G, B
@@ -162,4 +163,29 @@ module config_registers
   assign luma_offset_next   = offsets_write ? payload_s8[14:5]  : luma_offset;
   assign chroma_offset_next = offsets_write ? payload_s8[24:15] : chroma_offset;
 
+  // ------------------------------------------------------------------
+  // Clip flag mask, written at S9
+  // ------------------------------------------------------------------
+
+  logic clip_write;
+  logic clip_mask;
+
+  assign clip_write = packet_valid[8] && payload_s8[4:2] == TARGET_CLIP;
+
+  // No clock gate opens on a clip control packet alone, so the mask
+  // holds its value through its own enable on the free-running clock.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_mask <= 1'b0;
+    end else if (clip_write) begin
+      clip_mask <= payload_s8[5];
+    end
+  end
+
+  // Result bit 31 loads in S11, one stage after the clamp acts. The copy
+  // gives S11 the mask that its request saw in S10.
+  always_ff @(posedge clk) begin
+    clip_mask_s11 <= clip_mask;
+  end
+
 endmodule
