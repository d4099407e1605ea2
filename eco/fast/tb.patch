--- a/tb/cma_tb.sv
+++ b/tb/cma_tb.sv
@@ -2224,6 +2224,216 @@
     end_checks();
   endtask
 
+  // Settings that change with every block
+  // Each block is sent at one strobe per cycle one slot after stage 1 has
+  // freed the bank of the block two before it, so stage 1 always holds one
+  // block in use and the next one waiting, and stages 2 and 3 take each block
+  // in the cycle in which they return to idle. The frame of the next block is
+  // loaded while the block before it waits in its bank.
+  localparam int SETTINGS_BLOCKS = 8;
+  localparam logic [2:0] SETTINGS_ENABLES[SETTINGS_BLOCKS] = '{3'b111, 3'b101, 3'b111, 3'b010,
+                                                             3'b111, 3'b110, 3'b011, 3'b111};
+
+  // Give every stage its own steps, different in each block
+  function automatic frame_t settings_frame(int index);
+    frame_t frame;
+    frame = make_frame(64, SETTINGS_ENABLES[index], 10, 5, 'h1800 + 'h0400 * (index % 5));
+    for (int s = 0; s < STAGES; s++) begin
+      frame.mu_w[s] = 4'(6 + (index + 3 * s) % 7);
+      frame.mu_c[s] = 4'(2 + (index + 2 * s) % 6);
+    end
+    return frame;
+  endfunction
+
+  task automatic test_block_settings();
+    frame_t frames[SETTINGS_BLOCKS];
+    int first;
+    int length;
+    int finished;
+    longint first_last_strobe;
+    longint free_cycle;
+    watchdog_ns = $realtime + 0.6e6 * (period_ns / 7.272);
+    set_stimulus(STIM_SOURCES);
+    foreach (frames[i])
+      frames[i] = settings_frame(i);
+    length = block_length(frames[0]);
+    finished = blocks_finished;
+    configure(frames[0]);
+
+    first = next_block_id;
+    first_last_strobe = 0;
+    for (int i = 0; i < SETTINGS_BLOCKS; i++) begin
+      // Wait for the bank of block i - 2, free one edge before stage 1 is
+      // done with that block, with stage 1 taking a block every block time
+      if (i >= 2) begin
+        free_cycle = first_last_strobe + (i - 1) * block_cycles(length) - 1 + SLOT;
+        while (cycle + 1 < free_cycle)
+          @(negedge clk);
+      end
+      feed(length, 1);
+      if (i == 0)
+        first_last_strobe = book[first].last_cycle;
+      if (i + 1 < SETTINGS_BLOCKS)
+        ring_write(frames[i + 1]);
+    end
+    end_checks();
+
+    if (blocks_finished - finished != SETTINGS_BLOCKS)
+      fail($sformatf("%0d of %0d blocks finished", blocks_finished - finished, SETTINGS_BLOCKS));
+    for (int i = 0; i < SETTINGS_BLOCKS; i++)
+      if (book.exists(first + i) && !same_settings(book[first + i].tag, frames[i]))
+        fail($sformatf("bench schedule: block %0d ran with %s", first + i,
+                       frame_text(book[first + i].tag)));
+  endtask
+
+  // Restart with stage 3's idle point just ahead of a strobe
+  // The edges below are those of release 2.0, read from its RTL. Stage 1 sees
+  // its bank full one edge after the last strobe of a block. A stage hands its
+  // last residual on (A + B) N + 29 edges after it saw its bank full (the
+  // cycle in which it takes the bank, 4 cycles of first read, N adapt and
+  // N + 1 apply slots), and the next stage sees that bank full one edge
+  // later. With the output port register, the last res_valid of a block
+  // therefore comes 3 ((A + B) N + 29) + 4 edges after its last strobe.
+  // Stage 3 drains for three cycles and is idle from two edges after that
+  // res_valid. The framing logic registers the idle stages at the next edge
+  // and ends the restart at the one after, so the first strobe sampled two or
+  // more edges after stage 3's idle point starts the new block. A deeper
+  // pipeline moves both figures, and then the strobe that starts the block.
+  localparam int STAGE_HANDOVER = 29;
+  localparam int PORT_EDGES = 4;
+  localparam int STAGE3_IDLE_EDGES = 2;
+  localparam int RESTART_END_EDGES = 2;
+  localparam int RESTART_LEADS = 6;
+
+  // Drive a strobe sampled at the given edge, predicted or held back
+  task automatic send_at(longint at_cycle, logic [95:0] sample, bit held);
+    if ($realtime != last_fall)
+      @(negedge clk);
+    while (cycle + 1 < at_cycle)
+      @(negedge clk);
+    if (cycle + 1 != at_cycle)
+      fail($sformatf("bench schedule: a strobe due at cycle %0d is late", at_cycle));
+    if (!held) begin
+      send(sample);
+      return;
+    end
+    in_strobe = 1'b1;
+    in_sample = sample;
+    hold_strobe(sample, cycle + 1);
+    @(negedge clk);
+    in_strobe = 1'b0;
+  endtask
+
+  // Run a long block, restart on a short one and put a strobe the given
+  // number of edges after stage 3's idle point
+  task automatic restart_at_lead(frame_t long_frame, frame_t short_frame, int lead);
+    cma_model trial;
+    int long_id;
+    int length;
+    int expected;
+    int fits;
+    int start;
+    longint last_strobe;
+    longint last_residual;
+    longint idle_cycle;
+    longint target;
+    longint at_cycle;
+
+    // Load the short frame during one long block at the nominal spacing
+    long_id = next_block_id;
+    send_spaced(SLOT);
+    wait (!ring_busy);
+    fork
+      ring_write(short_frame);
+    join_none
+    feed(block_length(long_frame) - 1, SLOT);
+
+    // Place the target strobe from the long block's last strobe
+    last_strobe = book[long_id].last_cycle;
+    last_residual = last_strobe + 3 * ((ADAPT_SLOT + APPLY_SLOT) * block_length(long_frame) + STAGE_HANDOVER) +
+                    PORT_EDGES;
+    idle_cycle = last_residual + STAGE3_IDLE_EDGES;
+    target = idle_cycle + lead;
+    expected = lead >= RESTART_END_EDGES ? 1 : 2;
+    $display("[%0d] restart: stage 3 idle expected from cycle %0d, a strobe at cycle %0d (idle point + %0d)",
+             cycle, idle_cycle, target, lead);
+
+    // Start the restart a whole number of slots before the target, then hold
+    // the strobes from one slot before it until the first output of the new
+    // block shows which one started it
+    at_cycle = last_strobe + SLOT + (target - last_strobe) % SLOT;
+    while (at_cycle < target - SLOT) begin
+      send_at(at_cycle, next_sample(), 1'b0);
+      at_cycle += SLOT;
+    end
+    length = block_length(short_frame);
+    hold_count = 0;
+    for (int i = 0; i < length + 3; i++) begin
+      send_at(at_cycle, next_sample(), 1'b1);
+      at_cycle += SLOT;
+    end
+    wait (cap1_valid === 1'b1 || cap2_valid === 1'b1 || cap3_valid === 1'b1 || res_valid === 1'b1);
+    #(period_ns / 8.0);
+
+    // Find the held strobe whose block gives the outputs seen
+    fits = 0;
+    start = -1;
+    for (int j = 0; j + length <= hold_count; j++) begin
+      trial = model.copy();
+      for (int n = 0; n < length; n++)
+        load_sample(trial, hold_samples[j + n], n);
+      trial.run_block(short_frame);
+      if (first_outputs_match(trial)) begin
+        fits++;
+        if (start < 0)
+          start = j;
+      end
+    end
+    if (fits != 1)
+      fail($sformatf("restart: the first output after the restart fits %0d starts among the %0d held strobes, not one",
+                     fits, hold_count));
+    if (book[long_id].last_res_cycle != last_residual)
+      fail($sformatf("restart: the last residual before the restart left at cycle %0d, %0d after its last strobe, not at cycle %0d",
+                     book[long_id].last_res_cycle, book[long_id].last_res_cycle - last_strobe, last_residual));
+    if (start < 0)
+      start = expected;
+    if (start != expected)
+      fail($sformatf("restart: the new block started with the strobe of cycle %0d, %0d edges after stage 3's idle point, not with that of cycle %0d",
+                     hold_cycles[start], hold_cycles[start] - idle_cycle, hold_cycles[expected]));
+    else
+      $display("[%0d] restart: the new block started with the strobe of cycle %0d, %0d edges after stage 3's idle point",
+               cycle, hold_cycles[start], hold_cycles[start] - idle_cycle);
+
+    // Predict the held strobes from the one that started the block
+    ignored_restart += start;
+    core_state = CORE_RUN;
+    previous_length = 0;
+    for (int i = start; i < hold_count; i++)
+      predict(hold_samples[i], hold_cycles[i]);
+    hold_count = 0;
+
+    // Finish the next short block with the long frame loaded in it
+    wait (!ring_busy);
+    ring_write(long_frame);
+    if (fill != 0)
+      feed(length - fill, SLOT);
+  endtask
+
+  task automatic test_restart_phase();
+    frame_t long_frame;
+    frame_t short_frame;
+    watchdog_ns = $realtime + 2.0e6 * (period_ns / 7.272);
+    set_stimulus(STIM_RANDOM);
+    long_frame = make_frame(65, 3'b111, 9, 5, 'h2000);
+    short_frame = make_frame(64, 3'b111, 9, 5, 'h2000);
+    configure(long_frame);
+    for (int lead = 1; lead <= RESTART_LEADS; lead++)
+      restart_at_lead(long_frame, short_frame, lead);
+    end_checks();
+    if (status_read[3] !== 1'b1)
+      fail("the restart flag is not set after the restarts");
+  endtask
+
   initial begin
     int seed;
     string tests[$];
@@ -2269,6 +2479,8 @@
       "burst": test_burst();
       "revision": test_revision();
       "reset_access": test_reset_access();
+      "block_settings": test_block_settings();
+      "restart_phase": test_restart_phase();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
