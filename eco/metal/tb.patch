--- a/tb/cma_tb.sv
+++ b/tb/cma_tb.sv
@@ -23,6 +23,10 @@
   localparam realtime RING_PERIOD = 50.0;
   localparam realtime RING_PHASE = 13.1;
   localparam realtime RESET_PHASES[3] = '{3.0, 20.0, 44.0};
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam int LONG_RESET_CYCLES = 300;
+  localparam int PULSE_RESET_CYCLES = 3;
+  localparam int WAIT_PHASES = 7;
 
   // Ports
   logic clk = 1'b0;
@@ -316,6 +320,8 @@
   logic [63:0] shift_expect = '0;
   bit shift_expect_known = 1'b0;
   int loads_since_ring_reset = 0;
+  logic [63:0] status_read = '0;
+  int ignored_restart = 0;
 
   function automatic logic [63:0] status_frame();
     logic [63:0] frame;
@@ -450,13 +456,17 @@
     end
   endfunction
 
-  function automatic void unpack_into_model(logic [95:0] sample, int index);
+  function automatic void load_sample(cma_model target, logic [95:0] sample, int index);
     for (int b = 0; b < BRANCHES; b++) begin
-      model.in_i[index][b] = int'(signed'(sample[95 - 24 * b -: 12]));
-      model.in_q[index][b] = int'(signed'(sample[83 - 24 * b -: 12]));
+      target.in_i[index][b] = int'(signed'(sample[95 - 24 * b -: 12]));
+      target.in_q[index][b] = int'(signed'(sample[83 - 24 * b -: 12]));
     end
   endfunction
 
+  function automatic void unpack_into_model(logic [95:0] sample, int index);
+    load_sample(model, sample, index);
+  endfunction
+
   function automatic void complete_block(longint at_cycle);
     block_t entry;
     expect_t item;
@@ -542,13 +552,39 @@
   logic [95:0] probe_samples[256];
   longint probe_cycles[256];
 
+  // The strobes after a core reset wait here until the block's first output
+  // shows which of them the core accepted first
+  localparam int HOLD_DEPTH = 256;
+  bit hold_open = 1'b0;
+  int hold_count = 0;
+  int hold_first = -1;
+  logic [95:0] hold_samples[HOLD_DEPTH];
+  longint hold_cycles[HOLD_DEPTH];
+
+  function automatic void hold_strobe(logic [95:0] sample, longint at_cycle);
+    if (hold_count == HOLD_DEPTH) begin
+      fail("bench: too many strobes held after the reset");
+      return;
+    end
+    hold_samples[hold_count] = sample;
+    hold_cycles[hold_count] = at_cycle;
+    hold_count++;
+  endfunction
+
   // Predict what the core does with a strobe sampled at the given cycle
   function automatic void predict(logic [95:0] sample, longint at_cycle);
+    if (hold_open) begin
+      hold_strobe(sample, at_cycle);
+      return;
+    end
+
+    // Strobes before the post-reset transfer and during a restart are
+    // ignored and not counted
     case (core_state)
-      CORE_RESET:
+      CORE_RESET, CORE_WAIT_CONFIG:
         return;
-      CORE_WAIT_CONFIG, CORE_RESTART: begin
-        count_drop();
+      CORE_RESTART: begin
+        ignored_restart++;
         return;
       end
       default: ;
@@ -589,7 +625,7 @@
                  block_length(tag), previous_length);
         core_state = CORE_RESTART;
         status_restart = 1'b1;
-        count_drop();
+        ignored_restart++;
         return;
       end
 
@@ -619,13 +655,28 @@
       complete_block(at_cycle);
   endfunction
 
+  // Predict every strobe in one process, which runs before send returns.
+  // Inlined into every call of send, the predictor made the compiled bench
+  // too large to build in reasonable time.
+  logic [95:0] sent_sample;
+  longint sent_cycle;
+  event strobe_sent;
+
+  initial
+    forever begin
+      @(strobe_sent);
+      predict(sent_sample, sent_cycle);
+    end
+
   // Drive one strobe at a falling edge and return at the next one
   task automatic send(logic [95:0] sample);
     if ($realtime != last_fall)
       @(negedge clk);
     in_strobe = 1'b1;
     in_sample = sample;
-    predict(sample, cycle + 1);
+    sent_sample = sample;
+    sent_cycle = cycle + 1;
+    ->strobe_sent;
     @(negedge clk);
     in_strobe = 1'b0;
   endtask
@@ -668,6 +719,8 @@
   realtime first_cap3_time = 0.0;
   int last_cap1_block = -1;
   longint last_cap1_cycle = 0;
+  int cap1_block = -1;
+  int cap1_index = -1;
 
   // Hold consecutive samples of a block exactly one apply slot apart
   function automatic void check_spacing(int port, expect_t item, string name);
@@ -765,6 +818,10 @@
                      signed'(item.word[23:12]), signed'(item.word[11:0])));
     else
       count_range(s, {72'd0, data}, item.limited);
+    if (s == 0) begin
+      cap1_block = item.block;
+      cap1_index = item.index;
+    end
     if (book.exists(item.block)) begin
       if (s == 2 && item.index == 0)
         book[item.block].first_cap3_time = $realtime;
@@ -870,6 +927,9 @@
         continue;
       end
       reset_low_samples = 0;
+      if (hold_open && (cap1_valid === 1'b1 || cap2_valid === 1'b1 || cap3_valid === 1'b1 ||
+                        res_valid === 1'b1))
+        resolve_hold();
       check_capture(0, cap1_valid, cap1_data);
       check_capture(1, cap2_valid, cap2_data);
       check_capture(2, cap3_valid, cap3_data);
@@ -897,10 +957,14 @@
   // Ring access, driven on falling edges of ring_clk
   bit ring_busy = 1'b0;
 
-  function automatic void start_transfer(logic [63:0] frame);
+  // A load in the first three ring_clk edges after ring_rst_n rises is
+  // replayed over a frame of zeros, in which the revision field reads 0 too
+  function automatic void start_transfer(logic [63:0] frame, bit replayed = 1'b0);
     realtime load_time;
     load_time = $realtime + RING_PERIOD / 2.0;
     shift_expect = status_copy;
+    if (!replayed)
+      shift_expect[23:20] = REVISION;
     shift_expect_known = status_copy_known;
     ring_config = frame_t'(frame);
     status_copy = status_frame();
@@ -920,34 +984,56 @@
   endfunction
 
   // Shift a frame in, bit 0 first, and check the frame that comes out
-  task automatic ring_frame(logic [63:0] frame_in, bit load, bit shift_with_load,
-                            output logic [63:0] frame_out);
+  // One process shifts for every caller, like the predictor above.
+  logic [63:0] ring_frame_in;
+  bit ring_frame_load;
+  bit ring_frame_shift;
+  logic [63:0] ring_frame_out;
+  event ring_frame_start;
+  event ring_frame_done;
+
+  initial begin
     logic [63:0] expected;
     bit known;
-    expected = shift_expect;
-    known = shift_expect_known;
-    for (int i = 0; i < 64; i++) begin
-      @(negedge ring_clk);
-      frame_out[i] = ring_out;
-      ring_in = frame_in[i];
-      ring_shift = 1'b1;
-    end
-    @(negedge ring_clk);
-    ring_in = 1'b0;
-    ring_shift = 1'b0;
-    if (known && frame_out !== expected)
-      fail($sformatf("ring_out gave %h (overrun %b, restart %b, dropped %0d), expected %h", frame_out,
-                     frame_out[2:0], frame_out[3], frame_out[19:4], expected));
-    shift_expect = frame_in;
-    shift_expect_known = 1'b1;
-    if (load) begin
-      ring_load = 1'b1;
-      ring_shift = shift_with_load;
-      start_transfer(frame_in);
+    forever begin
+      @(ring_frame_start);
+      expected = shift_expect;
+      known = shift_expect_known;
+      for (int i = 0; i < 64; i++) begin
+        @(negedge ring_clk);
+        ring_frame_out[i] = ring_out;
+        ring_in = ring_frame_in[i];
+        ring_shift = 1'b1;
+      end
       @(negedge ring_clk);
-      ring_load = 1'b0;
+      ring_in = 1'b0;
       ring_shift = 1'b0;
+      if (known && ring_frame_out !== expected)
+        fail($sformatf("ring_out gave %h (overrun %b, restart %b, dropped %0d, revision %0d), expected %h",
+                       ring_frame_out, ring_frame_out[2:0], ring_frame_out[3], ring_frame_out[19:4],
+                       ring_frame_out[23:20], expected));
+      shift_expect = ring_frame_in;
+      shift_expect_known = 1'b1;
+      if (ring_frame_load) begin
+        ring_load = 1'b1;
+        ring_shift = ring_frame_shift;
+        start_transfer(ring_frame_in);
+        @(negedge ring_clk);
+        ring_load = 1'b0;
+        ring_shift = 1'b0;
+      end
+      ->ring_frame_done;
     end
+  end
+
+  task automatic ring_frame(logic [63:0] frame_in, bit load, bit shift_with_load,
+                            output logic [63:0] frame_out);
+    ring_frame_in = frame_in;
+    ring_frame_load = load;
+    ring_frame_shift = shift_with_load;
+    ->ring_frame_start;
+    @(ring_frame_done);
+    frame_out = ring_frame_out;
   endtask
 
   task automatic ring_write(frame_t frame, bit shift_with_load = 1'b0);
@@ -971,8 +1057,9 @@
       $display("status not compared, the expected status is not known");
     ring_frame(frame, 1'b0, 1'b0, shifted);
     ring_busy = 1'b0;
-    $display("[%0d] status: overrun %b, restart %b, dropped %0d", cycle, shifted[2:0],
-             shifted[3], shifted[19:4]);
+    status_read = shifted;
+    $display("[%0d] status: overrun %b, restart %b, dropped %0d, revision %0d", cycle, shifted[2:0],
+             shifted[3], shifted[19:4], shifted[23:20]);
   endtask
 
   // Resets
@@ -1005,6 +1092,64 @@
     core_state = CORE_RUN;
   endfunction
 
+  // Whether a block run from held strobes gives the outputs of this cycle
+  function automatic bit first_outputs_match(cma_model trial);
+    logic [23:0] cap_data[STAGES];
+    logic cap_valid[STAGES];
+    int value_i[4];
+    int value_q[4];
+    cap_data = '{cap1_data, cap2_data, cap3_data};
+    cap_valid = '{cap1_valid, cap2_valid, cap3_valid};
+    for (int s = 0; s < STAGES; s++)
+      if (cap_valid[s] === 1'b1 &&
+          (!trial.cap_on[s] || cap_data[s] !== {12'(trial.cap_i[s][0]), 12'(trial.cap_q[s][0])}))
+        return 1'b0;
+    if (res_valid === 1'b1) begin
+      for (int b = 0; b < BRANCHES; b++) begin
+        value_i[b] = trial.res_i[0][b];
+        value_q[b] = trial.res_q[0][b];
+      end
+      if (res_data !== pack_sample(value_i, value_q))
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Try every held strobe as the first accepted one, then predict all held
+  // strobes from the one whose block gives the outputs seen
+  function automatic void resolve_hold();
+    cma_model trial;
+    int length;
+    int fits;
+    length = block_length(ring_config);
+    fits = 0;
+    hold_first = -1;
+    for (int start = 0; start + length <= hold_count; start++) begin
+      trial = model.copy();
+      for (int n = 0; n < length; n++)
+        load_sample(trial, hold_samples[start + n], n);
+      trial.run_block(ring_config);
+      if (first_outputs_match(trial)) begin
+        fits++;
+        if (hold_first < 0)
+          hold_first = start;
+      end
+    end
+    hold_open = 1'b0;
+    if (fits != 1)
+      fail($sformatf("the first output after the reset fits %0d starts among the %0d held strobes, not one",
+                     fits, hold_count));
+    if (hold_first < 0)
+      hold_first = 0;
+
+    core_state = CORE_WAIT_CONFIG;
+    for (int i = 0; i < hold_count; i++) begin
+      if (i == hold_first)
+        take_config_after_reset();
+      predict(hold_samples[i], hold_cycles[i]);
+    end
+  endfunction
+
   task automatic wait_config();
     int cycles;
     cycles = $rtoi(CONFIG_WAIT_RING_CYCLES * RING_PERIOD / period_ns) + 1;
@@ -1069,10 +1214,10 @@
   endfunction
 
   // Hold the ring in reset across a core reset, so that the core waits for its
-  // configuration and discards every strobe until the count saturates
-  task automatic saturate_dropped();
+  // configuration and ignores a strobe in every cycle without counting it
+  task automatic hold_ring_across_core_reset();
     int strobes;
-    strobes = 65536 + 16;
+    strobes = 2000;
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
     expect_ring_reset();
@@ -1088,8 +1233,8 @@
     core_state = CORE_WAIT_CONFIG;
     repeat (strobes) send(next_sample());
     $display("[%0d] %0d strobes sent while the core waits for its configuration", cycle, strobes);
-    if (status_dropped != 65535)
-      fail($sformatf("bench: the expected dropped count is %0d, not 65535", status_dropped));
+    if (status_dropped != 0)
+      fail($sformatf("bench: the expected dropped count is %0d, not 0", status_dropped));
     @(negedge ring_clk);
     ring_rst_n = 1'b1;
     wait_config();
@@ -1107,7 +1252,7 @@
       // The shift register resets to zeros, so this load sends the all-zero
       // frame. Its transfer starts two edges late, once the ring leaves reset.
       ring_load = 1'b1;
-      start_transfer('0);
+      start_transfer('0, 1'b1);
       quiet_until = $realtime + (TRANSFER_RING_CYCLES + 3) * RING_PERIOD;
       $display("[%0d] ring_rst_n released, load in the first ring cycle", cycle);
       @(negedge ring_clk);
@@ -1519,9 +1664,12 @@
     run_blocks('{second}, SLOT);
     drain();
 
-    // Saturate the dropped count and read it
-    saturate_dropped();
+    // Strobes while the ring holds back the configuration, none counted
+    hold_ring_across_core_reset();
     read_status(FRAME_RESET);
+    if (status_read[19:4] !== 16'd0)
+      fail($sformatf("dropped reads %0d after strobes while the core waited for its configuration",
+                     status_read[19:4]));
     end_checks();
   endtask
 
@@ -1766,15 +1914,344 @@
       fail($sformatf("%0d of %0d blocks finished", blocks_finished, frames.size()));
   endtask
 
+  function automatic string order_text(string order);
+    case (order)
+      "long": return "long core reset with the ring idle";
+      "both": return "reset of both domains, released together";
+      default: return "core reset pulse shorter than a ring_clk period";
+    endcase
+  endfunction
+
+  // Reset in the given order with the ring idle, then send a strobe in every
+  // cycle from the first cycle after rst_n rises. The burst ends 8 strobes
+  // short of two blocks, because a third block at this rate overruns stage 1.
+
+  task automatic reset_burst(string order, int phase, output int wait_cycles);
+    int length;
+    int burst;
+    longint edge_cycle;
+    longint limit;
+    drain();
+    wait (!ring_busy);
+    @(negedge clk);
+    wait_cycles = -1;
+
+    // Assert the resets of the order
+    if (order == "pulse") begin
+      @(posedge ring_clk);
+      edge_cycle = cycle;
+      repeat (phase + 1) @(negedge clk);
+      rst_n = 1'b0;
+      core_state = CORE_RESET;
+      lose_blocks();
+      repeat (PULSE_RESET_CYCLES) send(next_sample());
+    end else begin
+      rst_n = 1'b0;
+      core_state = CORE_RESET;
+      lose_blocks();
+      if (order == "both") begin
+        ring_rst_n = 1'b0;
+        expect_ring_reset();
+        shift_expect = '0;
+        shift_expect_known = 1'b1;
+      end
+      repeat (LONG_RESET_CYCLES) @(negedge clk);
+      @(posedge ring_clk);
+      edge_cycle = cycle;
+      repeat (phase + 1) @(negedge clk);
+      repeat (4) send(next_sample());
+    end
+
+    // Release and hold the burst's strobes until the first output
+    rst_n = 1'b1;
+    if (order == "both")
+      ring_rst_n = 1'b1;
+    $display("[%0d] %s, released %0d clk cycles after a ring_clk edge", cycle, order_text(order),
+             cycle - edge_cycle);
+    core_state = CORE_WAIT_CONFIG;
+    length = block_length(ring_config);
+    burst = 2 * length - 8;
+    hold_count = 0;
+    hold_open = 1'b1;
+    repeat (burst) send(next_sample());
+    limit = cycle + block_cycles(length) + 1000;
+    while (hold_open && cycle < limit)
+      @(negedge clk);
+    if (hold_open) begin
+      hold_open = 1'b0;
+      fail($sformatf("no output after the %s, so no strobe of the first %0d cycles was accepted",
+                     order_text(order), burst - length));
+      return;
+    end
+    wait_cycles = hold_first;
+    $display("[%0d] strobes ignored in the first %0d cycles after rst_n rose, %0d of the %0d strobes accepted",
+             cycle, wait_cycles, burst - wait_cycles, burst);
+
+    // Complete the second block and read the count
+    if (fill != 0)
+      feed(length - fill, SLOT);
+    end_checks();
+    if (status_read[19:4] !== 16'd0)
+      fail($sformatf("dropped reads %0d after a %s, with a strobe in each of the %0d cycles before the first accepted one",
+                     status_read[19:4], order_text(order), wait_cycles));
+  endtask
+
+  // Release once in each clk cycle of a ring_clk period
+  task automatic test_wait(string order);
+    int waits[WAIT_PHASES];
+    string text;
+    watchdog_ns = $realtime + WAIT_PHASES * 0.3e6 * (period_ns / 7.272);
+    set_stimulus(STIM_SOURCES);
+    configure(make_frame(64, 3'b111, 9, 5, 'h2000));
+    for (int phase = 0; phase < WAIT_PHASES; phase++)
+      reset_burst(order, phase, waits[phase]);
+    text = "";
+    foreach (waits[phase])
+      text = {text, $sformatf(" %0d", waits[phase])};
+    waits.sort();
+    $display("post-reset wait after a %s: %0d to %0d cycles (by phase:%s)", order_text(order), waits[0],
+             waits[WAIT_PHASES - 1], text);
+  endtask
+
+  // Strobes during a restart are ignored and not counted
+  task automatic test_restart_count();
+    frame_t long_frame;
+    frame_t short_frame;
+    int ignored;
+    watchdog_ns = $realtime + 1.0e6 * (period_ns / 7.272);
+    set_stimulus(STIM_SOURCES);
+    long_frame = make_frame(128, 3'b111, 9, 5, 'h2000);
+    short_frame = make_frame(64, 3'b111, 9, 5, 'h2000);
+    configure(long_frame);
+    ignored = ignored_restart;
+    run_blocks('{long_frame, short_frame}, SLOT);
+    end_checks();
+    ignored = ignored_restart - ignored;
+    $display("%0d strobes ignored during the restart", ignored);
+    if (ignored < 2)
+      fail("bench schedule: fewer than two strobes came during the restart");
+    if (status_read[3] !== 1'b1)
+      fail("the restart flag is not set after a restart");
+    if (status_read[19:4] !== 16'd0)
+      fail($sformatf("dropped reads %0d after a restart that ignored %0d strobes", status_read[19:4],
+                     ignored));
+  endtask
+
+  // Count whole discarded blocks, then saturate the count. Stage 1 holds
+  // the block in use and the next one is full, so a block is discarded when
+  // it starts at least 8 apply slots before that block's last capture.
+  task automatic test_overrun_count();
+    frame_t frame;
+    frame_t cleared;
+    int length;
+    int in_use;
+    int rounds;
+    int past_saturation;
+    longint limit;
+    watchdog_ns = $realtime + 1.2e6 * (period_ns / 7.272);
+    set_stimulus(STIM_RANDOM);
+    frame = make_frame(64, 3'b111, 9, 5, 'h2000);
+    cleared = frame;
+    cleared.clear_status = 1'b1;
+    length = block_length(frame);
+    configure(frame);
+
+    // Three blocks discarded after two accepted ones
+    feed(2 * length, 1);
+    repeat (3) begin
+      overrun_next = 1'b1;
+      feed(length, 1);
+    end
+    drain();
+    read_status(cleared);
+    if (status_read[19:4] !== 16'(3 * length) || status_read[2:0] !== 3'b001)
+      fail($sformatf("dropped reads %0d and overrun %b after three discarded blocks, expected %0d and 001",
+                     status_read[19:4], status_read[2:0], 3 * length));
+
+    // Discard blocks while stage 1 is busy, and let one block in per round
+    configure(frame);
+    feed(2 * length, 1);
+    in_use = block_id - 1;
+    rounds = 0;
+    past_saturation = 0;
+    while (past_saturation < 2) begin
+      while (!(cap1_block == in_use && cap1_index >= length - 8) && past_saturation < 2) begin
+        overrun_next = 1'b1;
+        feed(length, 1);
+        if (status_dropped == 65535)
+          past_saturation++;
+      end
+      if (past_saturation >= 2)
+        break;
+      limit = cycle + block_cycles(length);
+      while (last_cap1_block != in_use && cycle < limit)
+        @(negedge clk);
+      if (last_cap1_block != in_use) begin
+        fail($sformatf("stage 1 never captured the last sample of block %0d", in_use));
+        break;
+      end
+      repeat (TURN_LAST_OFFSET + 16) @(negedge clk);
+      feed(length, 1);
+      in_use++;
+      rounds++;
+    end
+    $display("[%0d] count saturated after %0d rounds of discarded blocks", cycle, rounds);
+    drain();
+    read_status(cleared);
+    if (status_read[19:4] !== 16'hffff || status_read[2:0] !== 3'b001)
+      fail($sformatf("dropped reads %0d and overrun %b after saturation, expected 65535 and 001",
+                     status_read[19:4], status_read[2:0]));
+    end_checks();
+  endtask
+
+  // Two blocks at one strobe per cycle fill both banks of stage 1 and lose nothing
+  task automatic test_burst();
+    frame_t frame;
+    int finished;
+    watchdog_ns = $realtime + 0.4e6 * (period_ns / 7.272);
+    set_stimulus(STIM_RANDOM);
+    frame = make_frame(64, 3'b111, 10, 4, 'h2000);
+    configure(frame);
+    finished = blocks_finished;
+    feed(2 * block_length(frame), 1);
+    end_checks();
+    if (blocks_finished - finished != 2)
+      fail($sformatf("%0d of 2 blocks of the burst finished", blocks_finished - finished));
+    if (status_read[19:0] !== 20'd0)
+      fail($sformatf("overrun %b, restart %b and dropped %0d after a burst of two blocks",
+                     status_read[2:0], status_read[3], status_read[19:4]));
+  endtask
+
+  // Reset the ring, load in the given ring_clk edge after ring_rst_n rises,
+  // shift ones in the edges that follow, and read the frame that the load captured
+  task automatic load_after_ring_reset(int edge_number, int shifts, frame_t frame);
+    logic [63:0] shifted;
+    logic [63:0] expected;
+    wait (!ring_busy);
+    ring_busy = 1'b1;
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    expect_ring_reset();
+    shift_expect_known = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (edge_number - 1) @(negedge ring_clk);
+    ring_load = 1'b1;
+    start_transfer('0, edge_number <= 3);
+    @(negedge ring_clk);
+    ring_load = 1'b0;
+    expected = shift_expect;
+    repeat (shifts) begin
+      ring_shift = 1'b1;
+      ring_in = 1'b1;
+      expected = {1'b1, expected[63:1]};
+      @(negedge ring_clk);
+    end
+    ring_shift = 1'b0;
+    ring_in = 1'b0;
+    shift_expect = expected;
+    repeat (STATUS_WAIT) @(negedge ring_clk);
+
+    ring_frame(frame, 1'b1, 1'b0, shifted);
+    $display("[%0d] load in ring_clk edge %0d after the ring reset, %0d shifts: frame %h, revision %0d",
+             cycle, edge_number, shifts, shifted, shifted[23:20]);
+    if (shifted !== expected)
+      fail($sformatf("a load in ring_clk edge %0d after the ring reset and %0d shifts gave %h (revision %0d), expected %h",
+                     edge_number, shifts, shifted, shifted[23:20], expected));
+    repeat (STATUS_WAIT) @(negedge ring_clk);
+    ring_busy = 1'b0;
+  endtask
+
+  task automatic test_revision();
+    frame_t frame;
+    watchdog_ns = $realtime + 0.6e6 * (period_ns / 7.272);
+    set_stimulus(STIM_SOURCES);
+    frame = make_frame(64, 3'b111, 9, 5, 'h2000);
+    configure(frame);
+    run_blocks('{frame}, SLOT);
+    drain();
+    read_status(frame);
+    if (status_read[63:20] !== {40'd0, REVISION})
+      fail($sformatf("status bits 63:20 read %h, expected revision %0d and zeros", status_read[63:20],
+                     REVISION));
+
+    // Loads replayed after a ring reset, then the first load that is not
+    for (int edge_number = 1; edge_number <= 4; edge_number++)
+      load_after_ring_reset(edge_number, 0, frame);
+    load_after_ring_reset(1, 2, frame);
+    run_blocks('{frame}, SLOT);
+    end_checks();
+  endtask
+
+  // Each reset alone in mid-traffic, a strobe in the first cycle after the
+  // core reset and a load in the first ring_clk edge after the ring reset
+  task automatic test_reset_access();
+    frame_t frame;
+    logic [63:0] shifted;
+    watchdog_ns = $realtime + 0.9e6 * (period_ns / 7.272);
+    set_stimulus(STIM_SOURCES);
+    frame = make_frame(64, 3'b111, 9, 6, 'h2400);
+    configure(frame);
+    run_blocks('{frame}, SLOT);
+    feed(20, SLOT);
+    core_reset(2 * SLOT + 9);
+    run_blocks('{frame}, SLOT);
+    drain();
+    read_status(frame);
+    if (status_read[19:4] !== 16'd0)
+      fail($sformatf("dropped reads %0d after a strobe in the first cycle after rst_n rose",
+                     status_read[19:4]));
+
+    feed(2, SLOT);
+    fork
+      begin
+        ring_busy = 1'b1;
+        ring_reset(1'b1);
+        repeat (STATUS_WAIT) @(negedge ring_clk);
+        ring_frame(frame, 1'b1, 1'b0, shifted);
+        if (shifted !== 64'd0)
+          fail($sformatf("the frame of a load in the first edge after the ring reset reads %h, not zeros",
+                         shifted));
+        repeat (2) @(negedge ring_clk);
+        ring_frame(frame, 1'b0, 1'b0, shifted);
+        $display("[%0d] ring: status snapshot of the first-edge load %h", cycle, shifted);
+        ring_busy = 1'b0;
+      end
+    join_none
+    feed(block_length(frame) - 2, SLOT);
+    wait (!ring_busy);
+    run_blocks('{frame}, SLOT);
+    end_checks();
+  endtask
+
   initial begin
     int seed;
+    string tests[$];
+    int start;
     model = new();
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed))
       random_state = 32'(seed) | 32'd1;
     $display("test %s, clk period %0.3f ns", test_name, period_ns);
     power_up();
-    case (test_name)
+
+    // Run the tests of a comma-separated list in turn
+    tests = {};
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (tests[t])
+      run_test(tests[t]);
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    if (name != test_name)
+      $display("[%0d] test %s", cycle, name);
+    case (name)
       "workload": test_workload();
       "short": test_short();
       "length": test_length();
@@ -1786,9 +2263,14 @@
       "saturation": test_saturation();
       "range": test_range();
       "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "wait_long", "wait_both", "wait_pulse": test_wait(name.substr(5, name.len() - 1));
+      "restart_count": test_restart_count();
+      "overrun_count": test_overrun_count();
+      "burst": test_burst();
+      "revision": test_revision();
+      "reset_access": test_reset_access();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
