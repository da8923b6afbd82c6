--- a/tb/chroma_sampler_tb.sv
+++ b/tb/chroma_sampler_tb.sv
@@ -72,6 +72,9 @@
     logic [7:0]              block;
     logic [2:0]              offset;
     logic                    constant;
+    logic                    flag_check;
+    logic [3:0]              flags;
+    logic                    after_reset;
   } item_t;
 
   // ----------------------------------------------------------------------
@@ -182,6 +185,8 @@
   int    resets_applied  = 0;
   int    latency_min     = 1000;
   int    latency_max     = -1;
+  int    clipped_pixels  = 0;
+  int    clipped_model   = 0;
   bit    finished        = 1'b0;
 
   // Loop counts held in variables: the simulator unrolls loops of a
@@ -308,14 +313,18 @@
     if (finished)
       return;
     finished = 1'b1;
-    $display("summary %s: %0d pixel requests, %0d results, %0d pixels, %0d probes, %0d lines written, %0d dropped, %0d decided, %0d resets, latency %0d to %0d",
-             test_name, pixel_requests, results, pixels_returned, probes_checked, lines_written, lines_dropped,
-             lines_resolved, resets_applied, latency_min, latency_max);
+    $display("summary %s: %0d pixel requests, %0d results, %0d pixels, %0d clipped, %0d probes, %0d lines written, %0d dropped, %0d decided, %0d resets, latency %0d to %0d",
+             test_name, pixel_requests, results, pixels_returned, clipped_pixels, probes_checked, lines_written,
+             lines_dropped, lines_resolved, resets_applied, latency_min, latency_max);
     // Counted here rather than through fail, which calls this function
     if (errors == 0 && results == 0) begin
       errors++;
       $display("BENCH FAIL no result was checked");
     end
+    if (errors == 0 && clipped_pixels != clipped_model) begin
+      errors++;
+      $display("BENCH FAIL %0d clipped pixels returned, %0d in the model", clipped_pixels, clipped_model);
+    end
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -447,6 +456,7 @@
       int          chroma     [2];
       int          difference [3];
       logic [29:0] rgb;
+      logic        clipped;
       if (request[base+2+side]) begin
         for (int component = 0; component < 2; component++) begin
           int sum = 0;
@@ -457,19 +467,22 @@
         difference[0] = luma - luma_offset;
         difference[1] = chroma[0] - chroma_offset;
         difference[2] = chroma[1] - chroma_offset;
+        clipped       = 1'b0;
         for (int channel = 0; channel < 3; channel++) begin
           int sum = 0;
           int value;
           for (int i = 0; i < 3; i++)
             sum += matrix[channel][i] * difference[i];
           value = ((sum + 1024) >>> 11) + matrix_offset[channel];
+          if (value < clamp_low || value > clamp_high)
+            clipped = 1'b1;
           if (value < clamp_low)
             value = clamp_low;
           else if (value > clamp_high)
             value = clamp_high;
           rgb[10*channel +: 10] = value[9:0];
         end
-        result[32*lane +: 32] = {2'b01, rgb};
+        result[32*lane +: 32] = {clipped, 1'b1, rgb};
       end
     end
     return result;
@@ -898,6 +911,13 @@
   // Expected results
   // ----------------------------------------------------------------------
 
+  function automatic int flag_count(logic [RESULT_BITS-1:0] data);
+    int count = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      count += int'(data[32*lane+31]);
+    return count;
+  endfunction
+
   function automatic void clear_expectation(int sample, int tag);
     int slot = sample & (RING - 1);
     expect_valid[slot]   = 1'b0;
@@ -966,6 +986,14 @@
             value[29:20] != item.data[96*(lane/2)+4+10*(lane%2) +: 10])
           fail("model does not pass constant chroma through the unit taps");
       end
+    for (int lane = 0; lane < LANES; lane++) begin
+      bit enabled = item.data[96*(lane/2)+2+lane%2];
+      bit flagged = expect_data[slot][32*lane+31];
+      if (item.flag_check && flagged != item.flags[lane])
+        fail($sformatf("model gives lane %0d clip flag %b, the bounds give %b", lane, flagged, item.flags[lane]));
+      if (clamp_low > clamp_high && enabled && !flagged)
+        fail($sformatf("model leaves lane %0d unflagged with clamp low %0d above clamp high %0d", lane, clamp_low, clamp_high));
+    end
   endfunction
 
   function automatic void check_result();
@@ -997,6 +1025,7 @@
       return;
     end
     results++;
+    clipped_pixels += flag_count(res_data);
     for (int lane = 0; lane < LANES; lane++) begin
       pixels_returned += int'(res_data[32*lane+30]);
       if (core_edge > measure_start_edge && core_edge <= measure_end_edge)
@@ -1007,6 +1036,7 @@
       bit match_old = res_data === expect_data[slot];
       bit match_new = res_data === expect_other[slot];
       probes_checked++;
+      clipped_model += flag_count(match_new && !match_old ? expect_other[slot] : expect_data[slot]);
       if (!match_old && !match_new)
         fail($sformatf("request sampled at edge %0d: %h matches neither %h (old) nor %h (new line), request %h",
                        sample, res_data, expect_data[slot], expect_other[slot], expect_request[slot]));
@@ -1014,9 +1044,11 @@
       line_new_ok[id] &= match_new;
       if (!line_old_ok[id] && !line_new_ok[id] && (match_old || match_new))
         fail($sformatf("reads of line %0d see the old contents and the new line at different times", id));
-    end else if (res_data !== expect_data[slot]) begin
-      fail($sformatf("request sampled at edge %0d: res_data %h, expected %h, request %h",
-                     sample, res_data, expect_data[slot], expect_request[slot]));
+    end else begin
+      clipped_model += flag_count(expect_data[slot]);
+      if (res_data !== expect_data[slot])
+        fail($sformatf("request sampled at edge %0d: res_data %h, expected %h, request %h",
+                       sample, res_data, expect_data[slot], expect_request[slot]));
     end
   endfunction
 
@@ -1192,6 +1224,9 @@
       item = stream_item(sample);
     if (source == BACKGROUND_WORKLOAD)
       item = workload_item(sample);
+    if (item.after_reset && sample != core_rise_edge + 2)
+      fail($sformatf("request meant for the first edge after the core reset is sampled at edge %0d, R1 is %0d",
+                     sample, core_rise_edge));
     if (item.valid && item.data[1:0] == 2'd1) begin
       pixel_requests++;
       if (accepted)
@@ -1793,6 +1828,10 @@
              measure_end_edge - measure_start_edge, measure_pixels, lines_written - lines_before, workload_requests);
     $display("FIGURE gpixels_per_s %0.3f", rate);
     drain();
+    $display("clipped pixels: %0d returned, %0d in the model", clipped_pixels, clipped_model);
+    $display("FIGURE clipped_pixels %0d", clipped_pixels);
+    if (clipped_pixels == 0)
+      fail("the workload returned no clipped pixel");
     if (latency_min != LATENCY || latency_max != LATENCY)
       fail($sformatf("latency %0d to %0d cycles", latency_min, latency_max));
     $display("FIGURE latency_cycles %0d", latency_max);
@@ -1935,23 +1974,28 @@
       end_stream(ids[0], "in an alternating stream");
     end
 
-    // FIFO and stager capacity with no store bubble
-    wait_fills();
-    pixels_only = 1'b1;
-    cycles(40);
-    transfers_before = fill_transfers;
-    for (int block = 56; block < 59; block++)
-      send_line(new_line(block));
-    cycles(200);
-    if (fill_transfers - transfers_before != 16)
-      fail($sformatf("%0d beats accepted with no store bubble, expected 16", fill_transfers - transfers_before));
-    if (fill_ready !== 1'b0)
-      fail("fill_ready is 1 with the FIFO and the stager full");
-    pixels_only = 1'b0;
-    wait_fills();
-    for (int block = 56; block < 59; block++)
-      verify_block(block);
-    cycles(60);
+    // FIFO and stager capacity with no store bubble. The 24 beats of a
+    // round move the FIFO pointers by half their range, so the second
+    // round fills the FIFO with the read pointer in the other half.
+    for (int round = 0; round < 2; round++) begin
+      wait_fills();
+      pixels_only = 1'b1;
+      cycles(40);
+      transfers_before = fill_transfers;
+      for (int block = 56; block < 59; block++)
+        send_line(new_line(block));
+      cycles(200);
+      if (fill_transfers - transfers_before != 16)
+        fail($sformatf("%0d beats accepted with no store bubble in round %0d, expected 16",
+                       fill_transfers - transfers_before, round));
+      if (fill_ready !== 1'b0)
+        fail("fill_ready is 1 with the FIFO and the stager full");
+      pixels_only = 1'b0;
+      wait_fills();
+      for (int block = 56; block < 59; block++)
+        verify_block(block);
+      cycles(60);
+    end
 
     // two waiting lines to one block: the later wins
     pixels_only = 1'b1;
@@ -2074,6 +2118,42 @@
     wait_requests();
     cycles(LATENCY + 2);
 
+    // Clamp bounds on and next to every lane's value, each written in the
+    // slot before the pixel. One channel carries luma and the other two
+    // a constant inside the bounds, both from the matrix rows.
+    for (int trial = 0; trial < 12; trial++) begin
+      int          channel  = trial % 3;
+      int          top      = $urandom_range(1, 500);
+      int          bottom   = trial < 9 ? $urandom_range(1, top) : top + $urandom_range(1, 400);
+      int          shift    = $urandom_range(0, 1021 - (bottom > top ? bottom : top));
+      int          points [4];
+      logic [3:0]  enable   = trial % 3 == 1 ? 4'($urandom) : 4'hf;
+      logic [3:0]  expected;
+      logic [39:0] lumas;
+      points[0] = bottom - 1;
+      points[1] = bottom;
+      points[2] = top;
+      points[3] = top + 1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        int value = points[(lane + trial) % 4];
+        lumas[10*lane +: 10] = 10'(value + shift);
+        expected[lane]       = enable[lane] && (value < bottom || value > top);
+      end
+      for (int row = 0; row < 3; row++)
+        push(matrix_packet(row, row == channel ? 2048 : 0, 0, 0, row == channel ? 0 : (bottom + top) / 2));
+      slot = pixel(enable, lumas, 8, 64 + $urandom_range(0, 4), 0, 0, '0);
+      push(slot);
+      push(offsets_packet(shift, $urandom_range(0, 1023), bottom, top));
+      slot.flag_check = 1'b1;
+      slot.flags      = expected;
+      push(slot);
+    end
+    push(matrix_packet(0, 0, 0, 2048, 0));
+    push(matrix_packet(1, 0, 2048, 0, 0));
+    push(matrix_packet(2, 2048, 0, 0, 0));
+    wait_requests();
+    cycles(LATENCY + 2);
+
     // clamp low above clamp high
     background = BACKGROUND_RANDOM;
     push(offsets_packet(64, 512, 800, 300));
@@ -2110,6 +2190,61 @@
     cycles(30);
   endtask
 
+  // With the clamp inverted every lane is clipped up to the core reset,
+  // and the packets at R1 and R2 that invert it again are ignored. The
+  // request at R3 reads chroma 512 with the reset matrix, where luma 63
+  // gives -1 and 941 gives 1024, and 64 and 940 land on the bounds.
+  task automatic flags_after_core_reset();
+    int          block = pick_line_block();
+    int          id    = new_line(block);
+    int          edge_before;
+    int          points [4];
+    item_t       first;
+    logic [39:0] lumas;
+    logic [3:0]  expected;
+    points[0] = 63;
+    points[1] = 64;
+    points[2] = 940;
+    points[3] = 941;
+    prepare_line(id);
+    for (int i = 0; i < 8; i++)
+      for (int t = 0; t < 4; t++)
+        line_data[id][i][32*t +: 32] = {10'd512, 6'($urandom), 10'd512, 6'($urandom)};
+    send_line(id);
+    wait_fills();
+    for (int trial = 0; trial < LANES; trial++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        lumas[10*lane +: 10] = 10'(points[(lane + trial) % 4]);
+        expected[lane]       = points[(lane + trial) % 4] == 63 || points[(lane + trial) % 4] == 941;
+      end
+      push(offsets_packet(64, 512, 1023, 0));
+      wait_requests();
+      cycles(30);
+      core_quiet();
+      resets_fall(1'b1, 1'b0);
+      pixels_only = 1'b1;
+      #((CORE_RESET - 1) * core_period);
+      push(offsets_packet(64, 512, 1023, 0));
+      edge_before = core_edge;
+      #(core_period);
+      settle();
+      resets_rise(1'b1, 1'b0);
+      if (edge_before != core_rise_edge - 2)
+        fail("clamp packet meant for R1 of the core reset is sampled at another edge");
+      first = pixel(4'hf, lumas, (block >> 4) * 4, (block & 15) * 8 + $urandom_range(0, 4),
+                    $urandom_range(0, 63), $urandom_range(0, 63), 24'($urandom));
+      first.flag_check  = 1'b1;
+      first.flags       = expected;
+      first.after_reset = 1'b1;
+      push(offsets_packet(64, 512, 1023, 0));
+      push(first);
+      repeat (5) @(posedge clk_core);
+      pixels_only = 1'b0;
+      wait_ready();
+      cycles(20);
+    end
+  endtask
+
   task automatic test_reset_core();
     int first;
     int second;
@@ -2120,6 +2255,7 @@
     hold_core_reset(CORE_RESET);
     wait_ready();
     cycles(40);
+    flags_after_core_reset();
     for (int trial = 0; trial < long_trials; trial++) begin
       non_default_configuration();
       interrupted_line(0, $urandom_range(1, 7), trial < 3 ? 0 : $urandom_range(1, 30), first, second);
@@ -2250,13 +2386,31 @@
   // ----------------------------------------------------------------------
 
   task automatic test_vectors();
-    string                   path;
+    string path;
+    if (!$value$plusargs("vectors=%s", path)) begin
+      fail("no +vectors file given");
+      return;
+    end
+    play_vectors(path);
+
+    // A second file plays in the same run, which keeps the runs within twelve
+    if ($value$plusargs("more_vectors=%s", path))
+      play_vectors(path);
+    drain();
+    if (vector_index != vector_expect.size())
+      fail($sformatf("%0d of %0d expected results were checked", vector_index, vector_expect.size()));
+  endtask
+
+  // A second file queues behind the first, so requests and fills keep
+  // their order across the two.
+  task automatic play_vectors(string path);
     string                   text;
     string                   tag;
     int                      file;
     int                      number      = 0;
     int                      pixel_lines = 0;
     int                      sent        = 0;
+    int                      earlier     = vector_expect.size();
     int                      fields;
     int                      count;
     int                      wait_count;
@@ -2271,10 +2425,6 @@
     logic [127:0]            all_data [$];
     item_t                   slot;
 
-    if (!$value$plusargs("vectors=%s", path)) begin
-      fail("no +vectors file given");
-      return;
-    end
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -2314,8 +2464,8 @@
         fail($sformatf("%s line %0d is not understood: %s", path, number, text));
     end
     $fclose(file);
-    if (pixel_lines != vector_expect.size())
-      fail($sformatf("%s has %0d pixel requests and %0d E lines", path, pixel_lines, vector_expect.size()));
+    if (pixel_lines != vector_expect.size() - earlier)
+      fail($sformatf("%s has %0d pixel requests and %0d E lines", path, pixel_lines, vector_expect.size() - earlier));
     if (kinds.size() == 0)
       fail($sformatf("%s holds no vectors", path));
 
@@ -2347,9 +2497,6 @@
         push(slot);
       end
     end
-    drain();
-    if (vector_index != vector_expect.size())
-      fail($sformatf("%0d of %0d expected results were checked", vector_index, vector_expect.size()));
   endtask
 
   // ----------------------------------------------------------------------
