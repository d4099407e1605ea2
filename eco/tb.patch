--- a/tb/cma_tb.sv
+++ b/tb/cma_tb.sv
@@ -165,10 +165,12 @@
   endfunction
 
   // Stimulus
-  typedef enum {STIM_SOURCES, STIM_RANDOM, STIM_FULL_SCALE} stimulus_t;
+  typedef enum {STIM_SOURCES, STIM_RANDOM, STIM_FULL_SCALE, STIM_NEAR_LOW} stimulus_t;
 
   localparam real TWO_PI = 6.283185307179586;
+  localparam int RANGE_LENGTH = 64;
   stimulus_t stimulus = STIM_SOURCES;
+  int stimulus_samples = 0;
   real source_amplitude[4] = '{0.40, 0.30, 0.20, 0.15};
   real antenna_phase[4][4];
   int full_scale_run[4][2];
@@ -176,6 +178,7 @@
 
   function automatic void set_stimulus(stimulus_t kind);
     stimulus = kind;
+    stimulus_samples = 0;
     for (int j = 0; j < 4; j++)
       for (int b = 0; b < 4; b++)
         antenna_phase[j][b] = TWO_PI * random_unit();
@@ -195,9 +198,18 @@
     return word;
   endfunction
 
+  // Single-bit neighbour of -2048 (12'h800) in the given bit
+  function automatic int low_neighbour(int bit_index);
+    logic [11:0] word;
+    word = 12'h800 ^ (12'd1 << bit_index);
+    return int'(signed'(word));
+  endfunction
+
   function automatic logic [95:0] next_sample();
     int value_i[4];
     int value_q[4];
+    int position;
+    int test_index;
     real phase[4];
     real sum_i;
     real sum_q;
@@ -222,6 +234,23 @@
           value_q[b] = int'(random_word() % 4096) - 2048;
         end
       end
+      STIM_NEAR_LOW: begin
+        // Send the 12 neighbours of -2048 and then -2048 in every third sample
+        // of a block, with zeros between them
+        position = stimulus_samples % RANGE_LENGTH;
+        test_index = position / 3;
+        for (int b = 0; b < 4; b++) begin
+          value_i[b] = 0;
+          value_q[b] = 0;
+          if (position % 3 == 0 && test_index < 12) begin
+            value_i[b] = low_neighbour(test_index);
+            value_q[b] = low_neighbour(11 - test_index);
+          end else if (position % 3 == 0 && test_index == 12) begin
+            value_i[b] = -2048;
+            value_q[b] = -2048;
+          end
+        end
+      end
       default: begin
         // Hold each part at one rail for a random run, then step to the other
         for (int b = 0; b < 4; b++) begin
@@ -237,6 +266,7 @@
         end
       end
     endcase
+    stimulus_samples++;
     return pack_sample(value_i, value_q);
   endfunction
 
@@ -321,9 +351,12 @@
     realtime last_cap1_time;
   } block_t;
 
+  // Bit v of limited marks the value in bits 12 v + 11 to 12 v of the word,
+  // which the model moved from -2048 to -2047
   typedef struct {
     logic [95:0] word;
     logic [95:0] word_alt;
+    logic [7:0] limited;
     bit either;
     int block;
     int index;
@@ -464,6 +497,10 @@
         value_q[b] = model.res_q[n][b];
       end
       item.word = pack_sample(value_i, value_q);
+      for (int b = 0; b < BRANCHES; b++) begin
+        item.limited[7 - 2 * b] = model.res_limited[n][b][0];
+        item.limited[6 - 2 * b] = model.res_limited[n][b][1];
+      end
       item.either = block_either;
       item.word_alt = '0;
       if (block_either) begin
@@ -480,6 +517,7 @@
         if (!model.cap_on[s])
           continue;
         item.word = {72'd0, 12'(model.cap_i[s][n]), 12'(model.cap_q[s][n])};
+        item.limited = {6'd0, model.cap_limited[s][n][0], model.cap_limited[s][n][1]};
         if (block_either)
           item.word_alt = {72'd0, 12'(model_alt.cap_i[s][n]), 12'(model_alt.cap_q[s][n])};
         push_capture(s, item);
@@ -642,6 +680,53 @@
     port_cycle[port] = cycle;
   endfunction
 
+  // Output range in functional mode
+  // A value is checked when its port changes and when the check starts again,
+  // so that a -2048 held between valids is reported once. The check pauses
+  // while rst_n is low, because the first sample of a reset can still show
+  // the registers' start values, and the outputs must be zero after it.
+  logic [95:0] range_last[STAGES + 1];
+  bit range_armed = 1'b0;
+  int limited_seen[STAGES + 1][8];
+  bit [11:0] neighbour_seen[STAGES + 1][8];
+
+  function automatic string port_name(int port);
+    return port == STAGES ? "res_data" : $sformatf("cap%0d_data", port + 1);
+  endfunction
+
+  function automatic string value_name(int port, int value);
+    string part;
+    part = value % 2 == 1 ? "I" : "Q";
+    if (port == STAGES)
+      return $sformatf("branch %0d %s", 3 - value / 2, part);
+    return part;
+  endfunction
+
+  function automatic void check_range(int port, logic [95:0] data);
+    int values;
+    if (range_armed && data === range_last[port])
+      return;
+    range_last[port] = data;
+    values = port == STAGES ? 8 : 2;
+    for (int v = values - 1; v >= 0; v--)
+      if (data[12 * v +: 12] === 12'h800)
+        fail($sformatf("%s %s is -2048 in functional mode", port_name(port), value_name(port, v)));
+  endfunction
+
+  // Count the values that the model moved from -2048, and the neighbours of
+  // -2048 that left unchanged
+  function automatic void count_range(int port, logic [95:0] data, logic [7:0] limited);
+    for (int v = 0; v < 8; v++) begin
+      if (limited[v]) begin
+        limited_seen[port][v]++;
+        continue;
+      end
+      for (int k = 0; k < 12; k++)
+        if (data[12 * v +: 12] === (12'h800 ^ (12'd1 << k)))
+          neighbour_seen[port][v][k] = 1'b1;
+    end
+  endfunction
+
   function automatic void check_zero_outputs();
     if (cap1_valid !== 1'b0 || cap2_valid !== 1'b0 || cap3_valid !== 1'b0 ||
         res_valid !== 1'b0)
@@ -678,6 +763,8 @@
       fail($sformatf("stage %0d capture, block %0d sample %0d: got I %0d Q %0d, expected I %0d Q %0d",
                      s + 1, item.block, item.index, signed'(data[23:12]), signed'(data[11:0]),
                      signed'(item.word[23:12]), signed'(item.word[11:0])));
+    else
+      count_range(s, {72'd0, data}, item.limited);
     if (book.exists(item.block)) begin
       if (s == 2 && item.index == 0)
         book[item.block].first_cap3_time = $realtime;
@@ -743,6 +830,8 @@
                                       signed'(item.word[95 - 24 * b -: 12]),
                                       signed'(item.word[83 - 24 * b -: 12]))};
       fail($sformatf("stage 3 residual, block %0d sample %0d:%s", item.block, item.index, detail));
+    end else begin
+      count_range(STAGES, res_data, item.limited);
     end
     if (!book.exists(item.block))
       return;
@@ -762,6 +851,15 @@
       @(posedge clk);
       quarter = period_ns / 4.0;
       #(quarter);
+      if (rst_n === 1'b1 && test_mode === 1'b0 && scan_en === 1'b0) begin
+        check_range(0, {72'd0, cap1_data});
+        check_range(1, {72'd0, cap2_data});
+        check_range(2, {72'd0, cap3_data});
+        check_range(STAGES, res_data);
+        range_armed = 1'b1;
+      end else begin
+        range_armed = 1'b0;
+      end
       if (!rst_n) begin
         reset_low_samples++;
         if (reset_low_samples > 1)
@@ -1588,6 +1686,51 @@
     end
   endtask
 
+  // Drive -2048 and its single-bit neighbours into every output value ahead
+  // of the port clamp, then saturate every stage
+  task automatic test_range();
+    frame_t frames[$];
+    frame_t saturating;
+    watchdog_ns = 0.9e6 * (period_ns / 7.272);
+
+    // Capture the test values with one stage enabled at a time, then forward
+    // them through three disabled stages to every residual value. With the
+    // modulus at 2.0, the smallest step and zeros between the test values, no
+    // weight update reaches half a step, so the unit weight stays and each
+    // capture equals x_0(n).
+    set_stimulus(STIM_NEAR_LOW);
+    for (int stage = 0; stage < STAGES; stage++)
+      frames.push_back(make_frame(RANGE_LENGTH, 3'(1 << stage), 15, 15, 'h8000));
+    frames.push_back(make_frame(RANGE_LENGTH, 3'b000, 15, 15, 'h8000));
+    configure(frames[0]);
+    run_blocks(frames, SLOT);
+    drain();
+
+    // Saturate y, the captures and the residuals with full-scale input
+    set_stimulus(STIM_FULL_SCALE);
+    saturating = make_frame(RANGE_LENGTH, 3'b111, 0, 0, 'hffff);
+    configure(saturating);
+    run_blocks('{saturating}, SLOT);
+    end_checks();
+    if (blocks_finished != frames.size() + 1)
+      fail($sformatf("%0d of %0d blocks finished", blocks_finished, frames.size() + 1));
+
+    // Report each value and fail any that missed -2048 or a neighbour
+    for (int port = 0; port <= STAGES; port++) begin
+      for (int v = (port == STAGES ? 7 : 1); v >= 0; v--) begin
+        $display("%s %s: -2048 left as -2047 %0d times, neighbours of -2048 kept in bits %b",
+                 port_name(port), value_name(port, v), limited_seen[port][v],
+                 neighbour_seen[port][v]);
+        if (limited_seen[port][v] == 0)
+          fail($sformatf("%s %s never left as -2047 in place of -2048", port_name(port),
+                         value_name(port, v)));
+        if (neighbour_seen[port][v] !== 12'hfff)
+          fail($sformatf("%s %s missed neighbours of -2048 in bits %b", port_name(port),
+                         value_name(port, v), ~neighbour_seen[port][v]));
+      end
+    end
+  endtask
+
   task automatic test_random();
     frame_t frames[$];
     frame_t frame;
@@ -1641,6 +1784,7 @@
       "ring_reset": test_ring_reset();
       "overrun": test_overrun();
       "saturation": test_saturation();
+      "range": test_range();
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
