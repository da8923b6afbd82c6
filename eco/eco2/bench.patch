diff --git a/tb/chroma_sampler_tb.sv b/tb/chroma_sampler_tb.sv
index d11e034..9cea782 100644
--- a/tb/chroma_sampler_tb.sv
+++ b/tb/chroma_sampler_tb.sv
@@ -187,6 +187,8 @@ module chroma_sampler_tb;
   int    latency_max     = -1;
   int    clipped_pixels  = 0;
   int    clipped_model   = 0;
+  int    masked_lanes    = 0;
+  int    hidden_flags    = 0;
   bit    finished        = 1'b0;
 
   // Loop counts held in variables: the simulator unrolls loops of a
@@ -313,9 +315,9 @@ module chroma_sampler_tb;
     if (finished)
       return;
     finished = 1'b1;
-    $display("summary %s: %0d pixel requests, %0d results, %0d pixels, %0d clipped, %0d probes, %0d lines written, %0d dropped, %0d decided, %0d resets, latency %0d to %0d",
-             test_name, pixel_requests, results, pixels_returned, clipped_pixels, probes_checked, lines_written,
-             lines_dropped, lines_resolved, resets_applied, latency_min, latency_max);
+    $display("summary %s: %0d pixel requests, %0d results, %0d pixels, %0d clipped, %0d masked, %0d probes, %0d lines written, %0d dropped, %0d decided, %0d resets, latency %0d to %0d",
+             test_name, pixel_requests, results, pixels_returned, clipped_pixels, masked_lanes, probes_checked,
+             lines_written, lines_dropped, lines_resolved, resets_applied, latency_min, latency_max);
     // Counted here rather than through fail, which calls this function
     if (errors == 0 && results == 0) begin
       errors++;
@@ -356,6 +358,7 @@ module chroma_sampler_tb;
   int           chroma_offset;
   int           clamp_low;
   int           clamp_high;
+  logic         clip_mask;
   logic [127:0] stage_word    [8];
   bit           stage_known   = 1'b0;
 
@@ -383,6 +386,7 @@ module chroma_sampler_tb;
     chroma_offset    = 512;
     clamp_low        = 0;
     clamp_high       = 1023;
+    clip_mask        = 1'b0;
   endfunction
 
   function automatic void initialize_model();
@@ -432,12 +436,14 @@ module chroma_sampler_tb;
   endfunction
 
   // Row pair p filters the shared window with its own vertical phase, and
-  // lane l takes the vertical result of row pair l/2.
+  // lane l takes the vertical result of row pair l/2. The lanes whose flag
+  // the mask clears are counted in hidden_flags.
   function automatic logic [RESULT_BITS-1:0] pixel_result(logic [REQUEST_BITS-1:0] request, bit alternate);
     logic [RESULT_BITS-1:0] result = '0;
     int                     row    = int'(request[29:24]);
     int                     column = int'(request[36:30]);
     int                     filtered [2][2][4];
+    hidden_flags = 0;
     for (int pair = 0; pair < 2; pair++) begin
       logic [31:0] vertical_taps = vtable[{vset, request[96*pair+37 +: 6]}];
       for (int component = 0; component < 2; component++)
@@ -482,7 +488,9 @@ module chroma_sampler_tb;
             value = clamp_high;
           rgb[10*channel +: 10] = value[9:0];
         end
-        result[32*lane +: 32] = {clipped, 1'b1, rgb};
+        if (clipped && clip_mask)
+          hidden_flags++;
+        result[32*lane +: 32] = {clipped && !clip_mask, 1'b1, rgb};
       end
     end
     return result;
@@ -588,6 +596,12 @@ module chroma_sampler_tb;
     return item;
   endfunction
 
+  function automatic item_t clip_packet(bit mask);
+    item_t item = packet(5);
+    item.data[5] = mask;
+    return item;
+  endfunction
+
   // Table writes are logged so that a core reset can take back the ones
   // whose packet had not reached its table by the third edge.
   function automatic void apply_packet(logic [REQUEST_BITS-1:0] request, int sample);
@@ -617,6 +631,7 @@ module chroma_sampler_tb;
         clamp_low     = int'(request[34:25]);
         clamp_high    = int'(request[44:35]);
       end
+      3'd5: clip_mask = request[5];
       default: ;
     endcase
   endfunction
@@ -974,6 +989,7 @@ module chroma_sampler_tb;
     if (status == 2)
       fail($sformatf("bench reads an unsettled window at row %0d column %0d", item.data[29:24], item.data[36:30]));
     expect_data[slot] = pixel_result(item.data, 1'b0);
+    masked_lanes += hidden_flags;
     if (status == 1) begin
       expect_probe[slot] = 1'b1;
       expect_line[slot]  = unsure_line;
@@ -991,8 +1007,10 @@ module chroma_sampler_tb;
       bit flagged = expect_data[slot][32*lane+31];
       if (item.flag_check && flagged != item.flags[lane])
         fail($sformatf("model gives lane %0d clip flag %b, the bounds give %b", lane, flagged, item.flags[lane]));
-      if (clamp_low > clamp_high && enabled && !flagged)
+      if (clamp_low > clamp_high && enabled && !flagged && !clip_mask)
         fail($sformatf("model leaves lane %0d unflagged with clamp low %0d above clamp high %0d", lane, clamp_low, clamp_high));
+      if (clip_mask && flagged)
+        fail($sformatf("model flags lane %0d with the clip flag mask set", lane));
     end
   endfunction
 
@@ -1119,7 +1137,9 @@ module chroma_sampler_tb;
         low = $urandom_range(600, 1023);
       return offsets_packet($urandom_range(0, 1023), $urandom_range(0, 1023), low, high);
     end
-    return packet($urandom_range(5, 7));
+    if (choice < 19)
+      return packet(5);
+    return packet($urandom_range(6, 7));
   endfunction
 
   // an idle slot, or one of the reserved kinds, which are store bubbles too
@@ -1762,6 +1782,7 @@ module chroma_sampler_tb;
     push(matrix_packet(0, 1800, 300, 2500, 7));
     push(matrix_packet(1, 2000, -500, -900, -3));
     push(offsets_packet(40, 480, 20, 1000));
+    push(clip_packet(1'b1));
     wait_requests();
     cycles(20);
   endtask
@@ -2041,6 +2062,8 @@ module chroma_sampler_tb;
     item_t same;
     item_t slot;
 
+    clip_mask_at_reset();
+
     // random packets of every target between pixels
     background      = BACKGROUND_RANDOM;
     bubble_permille = 60;
@@ -2077,7 +2100,7 @@ module chroma_sampler_tb;
       slot       = bubble();
       slot.valid = 1'b1;
       if (i % 4 == 2)
-        slot = packet($urandom_range(5, 7));
+        slot = packet($urandom_range(6, 7));
       if (i % 4 == 3)
         slot = matrix_packet(3, $urandom_range(0, 16383), $urandom_range(0, 16383), $urandom_range(0, 16383), 0);
       if (i % 4 == 1)
@@ -2160,6 +2183,185 @@ module chroma_sampler_tb;
     cycles(200);
     push(offsets_packet(64, 512, 0, 1023));
     cycles(100);
+
+    clip_mask_cases();
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Clip flag mask
+  // ----------------------------------------------------------------------
+
+  // Every matrix row passes luma alone, so each channel of a lane holds its
+  // luma minus the luma offset, here called the shift.
+  task automatic luma_matrix(int shift, int low, int high);
+    for (int row = 0; row < 3; row++)
+      push(matrix_packet(row, 2048, 0, 0, 0));
+    push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
+  endtask
+
+  // lumas on and next to the bounds, or only past them
+  function automatic logic [39:0] bound_lumas(int shift, int low, int high, bit outside);
+    int          points [4];
+    logic [39:0] lumas;
+    points[0] = low - 1;
+    points[1] = low;
+    points[2] = high;
+    points[3] = high + 1;
+    for (int lane = 0; lane < LANES; lane++)
+      lumas[10*lane +: 10] = 10'(points[outside ? 3 * $urandom_range(0, 1) : $urandom_range(0, 3)] + shift);
+    return lumas;
+  endfunction
+
+  // The expected flags come from the bounds and the intended mask, and
+  // record_pixel holds the model to them.
+  function automatic item_t mask_pixel(logic [3:0] enable, logic [39:0] lumas, int shift, int low, int high, bit mask);
+    int    block = pick_known_block();
+    item_t item  = pixel(enable, lumas, (block >> 4) * 4, (block & 15) * 8 + $urandom_range(0, 4),
+                         $urandom_range(0, 63), $urandom_range(0, 63), 24'($urandom));
+    item.flag_check = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      int value = int'(lumas[10*lane +: 10]) - shift;
+      item.flags[lane] = enable[lane] && !mask && (value < low || value > high);
+    end
+    return item;
+  endfunction
+
+  // No clip control packet has been sent since the reset at start-up.
+  task automatic clip_mask_at_reset();
+    int low  = $urandom_range(1, 400);
+    int high = $urandom_range(600, 1000);
+    background = BACKGROUND_IDLE;
+    luma_matrix(0, low, high);
+    for (int i = 0; i < 16; i++)
+      push(mask_pixel(4'($urandom) | 4'(1 << (i % 4)), bound_lumas(0, low, high, i % 2 == 0), 0, low, high, 1'b0));
+    wait_requests();
+    cycles(LATENCY + 2);
+  endtask
+
+  task automatic clip_mask_cases();
+    int          low   = $urandom_range(1, 400);
+    int          high  = $urandom_range(600, 1000);
+    int          shift = 0;
+    bit          mask  = 1'b0;
+    logic [3:0]  enable;
+    logic [39:0] lumas;
+    item_t       slot;
+    background = BACKGROUND_IDLE;
+    cycles(LATENCY + 2);
+    luma_matrix(shift, low, high);
+    push(clip_packet(mask));
+
+    // set and cleared in the slots next to a pixel
+    for (int trial = 0; trial < long_trials; trial++) begin
+      enable = trial % 2 == 0 ? 4'hf : 4'($urandom);
+      lumas  = bound_lumas(shift, low, high, trial % 3 == 0);
+      push(mask_pixel(enable, lumas, shift, low, high, 1'b0));
+      push(clip_packet(1'b1));
+      push(mask_pixel(enable, lumas, shift, low, high, 1'b1));
+      push(clip_packet(1'b1));
+      push(mask_pixel(enable, lumas, shift, low, high, 1'b1));
+      push(clip_packet(1'b0));
+      push(mask_pixel(enable, lumas, shift, low, high, 1'b0));
+      push(clip_packet(1'b0));
+      push(mask_pixel(enable, lumas, shift, low, high, 1'b0));
+    end
+
+    // two clip control packets back to back, the second holds
+    for (int trial = 0; trial < 4; trial++) begin
+      push(clip_packet(trial[0]));
+      push(clip_packet(trial[1]));
+      push(mask_pixel(4'hf, bound_lumas(shift, low, high, 1'b1), shift, low, high, trial[1]));
+    end
+    mask = 1'b1;
+
+    // Clip control and offsets packets back to back, in turn in both
+    // orders. The lumas sit at the new bounds, so the flags of the pixel
+    // before and after change with either packet.
+    for (int trial = 0; trial < long_trials; trial++) begin
+      int next_low  = $urandom_range(1, 400);
+      int next_high = $urandom_range(600, 1000);
+      lumas = bound_lumas(shift, next_low, next_high, 1'b0);
+      push(mask_pixel(4'hf, lumas, shift, low, high, mask));
+      mask = !mask;
+      low  = next_low;
+      high = next_high;
+      if (trial % 2 == 0) begin
+        push(clip_packet(mask));
+        push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
+      end else begin
+        push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
+        push(clip_packet(mask));
+      end
+      push(mask_pixel(4'hf, lumas, shift, low, high, mask));
+    end
+
+    // clamp low above clamp high: every channel clips
+    for (int trial = 0; trial < 4; trial++) begin
+      int inverted_low  = $urandom_range(300, 1023);
+      int inverted_high = $urandom_range(0, inverted_low - 1);
+      push(offsets_packet(shift, $urandom_range(0, 1023), inverted_low, inverted_high));
+      for (int i = 0; i < 4; i++) begin
+        mask = i % 2 == trial % 2;
+        push(clip_packet(mask));
+        push(mask_pixel(4'($urandom), random_lumas(), shift, inverted_low, inverted_high, mask));
+        push(mask_pixel(4'hf, random_lumas(), shift, inverted_low, inverted_high, mask));
+      end
+    end
+    push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
+
+    // disabled lanes with the mask set and cleared
+    for (int pattern = 0; pattern < 16; pattern++) begin
+      lumas = bound_lumas(shift, low, high, 1'b1);
+      push(clip_packet(1'b1));
+      push(mask_pixel(4'(pattern), lumas, shift, low, high, 1'b1));
+      push(clip_packet(1'b0));
+      push(mask_pixel(4'(pattern), lumas, shift, low, high, 1'b0));
+    end
+
+    // Packets of targets 0 to 4 whose bit 5 is the inverse of the mask:
+    // vset bit 0, phase bit 0, matrix row bit 0 and luma offset bit 0. A
+    // packet of another kind and a clip control packet in row pair 1 of a
+    // siting packet carry target 5 with the inverse as well.
+    for (int trial = 0; trial < 4; trial++) begin
+      bit inverse = trial % 2 == 0;
+      int phase   = 2 * $urandom_range(0, 31) + int'(inverse);
+      if (phase == PROBE_PHASE)
+        phase = PROBE_PHASE + 2;
+      mask  = !inverse;
+      shift = int'(inverse) + 2 * $urandom_range(0, 20);
+      push(clip_packet(mask));
+      push(siting_packet(2 * $urandom_range(0, 1) + int'(inverse), $urandom_range(0, 3)));
+      push(table_packet(1'b0, $urandom_range(0, 3), phase, random_taps(1'b0)));
+      push(table_packet(1'b1, $urandom_range(0, 3), phase, random_taps(1'b0)));
+      push(matrix_packet(int'(inverse), 2048, 0, 0, 0));
+      push(matrix_packet(2 + int'(inverse), inverse ? $urandom_range(0, 8191) : 2048, 0, 0, 0));
+      push(offsets_packet(shift, $urandom_range(0, 1023), low, high));
+      slot = siting_packet($urandom_range(0, 3), $urandom_range(0, 3));
+      slot.data[101:96] = {inverse, 3'd5, 2'd2};
+      push(slot);
+      slot = bubble();
+      slot.valid     = 1'b1;
+      slot.data[5:0] = {inverse, 3'd5, trial < 2 ? 2'd0 : 2'd3};
+      push(slot);
+      for (int i = 0; i < 4; i++)
+        push(mask_pixel(4'($urandom), bound_lumas(shift, low, high, 1'b0), shift, low, high, mask));
+    end
+
+    // A pixel request whose bits [5:0] read as a clip control packet
+    lumas = bound_lumas(shift, low, high, 1'b1);
+    lumas[1:0] = {!mask, 1'b1};
+    push(mask_pixel(4'b1101, lumas, shift, low, high, mask));
+
+    // clip control packets with random bits [191:6]
+    for (int i = 0; i < 24; i++) begin
+      slot = packet(5);
+      mask = slot.data[5];
+      push(slot);
+      push(mask_pixel(4'($urandom), bound_lumas(shift, low, high, i % 3 == 0), shift, low, high, mask));
+    end
+    push(clip_packet(1'b0));
+    wait_requests();
+    cycles(LATENCY + 2);
   endtask
 
   // ----------------------------------------------------------------------
@@ -2193,7 +2395,9 @@ module chroma_sampler_tb;
   // With the clamp inverted every lane is clipped up to the core reset,
   // and the packets at R1 and R2 that invert it again are ignored. The
   // request at R3 reads chroma 512 with the reset matrix, where luma 63
-  // gives -1 and 941 gives 1024, and 64 and 940 land on the bounds.
+  // gives -1 and 941 gives 1024, and 64 and 940 land on the bounds. From
+  // the second trial the mask is set before the reset as well, and clip
+  // control packets that set it again take R1, R2 or both.
   task automatic flags_after_core_reset();
     int          block = pick_line_block();
     int          id    = new_line(block);
@@ -2218,13 +2422,15 @@ module chroma_sampler_tb;
         expected[lane]       = points[(lane + trial) % 4] == 63 || points[(lane + trial) % 4] == 941;
       end
       push(offsets_packet(64, 512, 1023, 0));
+      if (trial > 0)
+        push(clip_packet(1'b1));
       wait_requests();
       cycles(30);
       core_quiet();
       resets_fall(1'b1, 1'b0);
       pixels_only = 1'b1;
       #((CORE_RESET - 1) * core_period);
-      push(offsets_packet(64, 512, 1023, 0));
+      push(trial % 2 == 1 ? clip_packet(1'b1) : offsets_packet(64, 512, 1023, 0));
       edge_before = core_edge;
       #(core_period);
       settle();
@@ -2236,7 +2442,7 @@ module chroma_sampler_tb;
       first.flag_check  = 1'b1;
       first.flags       = expected;
       first.after_reset = 1'b1;
-      push(offsets_packet(64, 512, 1023, 0));
+      push(trial >= 2 ? clip_packet(1'b1) : offsets_packet(64, 512, 1023, 0));
       push(first);
       repeat (5) @(posedge clk_core);
       pixels_only = 1'b0;
