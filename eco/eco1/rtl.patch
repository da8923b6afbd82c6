--- a/rtl/color_matrix.sv
+++ b/rtl/color_matrix.sv
@@ -157,6 +157,9 @@
 
   logic signed [MATRIX_SUM-MATRIX_POINT-1:0] low_bound;
   logic signed [MATRIX_SUM-MATRIX_POINT-1:0] high_bound;
+  logic [2:0]                                below;
+  logic [2:0]                                above;
+  logic [2:0]                                clip_flag;
 
   assign low_bound  = (MATRIX_SUM-MATRIX_POINT)'(clamp_low);
   assign high_bound = (MATRIX_SUM-MATRIX_POINT)'(clamp_high);
@@ -167,18 +170,26 @@
     /* verilator lint_on UNUSEDSIGNAL */
     logic signed [MATRIX_SUM-MATRIX_POINT-1:0] value;
 
-    assign total = sum[ch] + {carry[ch], CARRY_LOW'(0)};
-    assign value = total[MATRIX_SUM-1:MATRIX_POINT];
+    assign total     = sum[ch] + {carry[ch], CARRY_LOW'(0)};
+    assign value     = total[MATRIX_SUM-1:MATRIX_POINT];
+    assign below[ch] = value < low_bound;
+    assign above[ch] = value > high_bound;
 
     always_ff @(posedge sum_clk) begin
-      if (value < low_bound) begin
+      if (below[ch]) begin
         channel[ch] <= clamp_low;
-      end else if (value > high_bound) begin
+      end else if (above[ch]) begin
         channel[ch] <= clamp_high;
       end else begin
         channel[ch] <= value[TEXEL_BITS-1:0];
       end
     end
+
+    // The clip of each channel is held beside its own channel register,
+    // because the channels' clamps lie too far apart to be ORed in S10.
+    always_ff @(posedge sum_clk) begin
+      clip_flag[ch] <= below[ch] | above[ch];
+    end
   end
 
   // ------------------------------------------------------------------
@@ -189,7 +200,7 @@
     if (rst) begin
       result <= '0;
     end else if (result_valid && lane_enable) begin
-      result <= {1'b0, 1'b1, channel[2], channel[1], channel[0]};
+      result <= {|clip_flag, 1'b1, channel[2], channel[1], channel[0]};
     end else begin
       result <= '0;
     end
