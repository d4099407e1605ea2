// Canceller top-level testbench

`timescale 1ns / 1ps

module cma_tb;
  import cma_model_pkg::*;

  localparam int SLOT = 72;
  localparam int ADAPT_SLOT = 44;
  localparam int APPLY_SLOT = 24;
  localparam int TURNAROUND = 32;
  localparam int LATENCY_EXTRA = 64;
  localparam int STATUS_WAIT = 10;
  localparam int TRANSFER_RING_CYCLES = 8;
  localparam int CONFIG_WAIT_RING_CYCLES = 40;
  localparam int RESTART_SETTLE = 64;
  // Stage 1 frees a bank about 37 cycles after it forms the last y of a block
  // (rest of that apply slot, one more slot for the last canceller, drain),
  // less the port registers on both sides. Start the sweep a few cycles early.
  localparam int TURN_FIRST_OFFSET = 26;
  localparam int TURN_LAST_OFFSET = 42;
  localparam int ERROR_LIMIT = 20;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RING_PHASE = 13.1;
  localparam realtime RESET_PHASES[3] = '{3.0, 20.0, 44.0};

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_strobe = 1'b0;
  logic [95:0] in_sample = '0;
  logic cap1_valid;
  logic [23:0] cap1_data;
  logic cap2_valid;
  logic [23:0] cap2_data;
  logic cap3_valid;
  logic [23:0] cap3_data;
  logic res_valid;
  logic [95:0] res_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_load = 1'b0;
  logic ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cma_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_strobe  (in_strobe),
    .in_sample  (in_sample),
    .cap1_valid (cap1_valid),
    .cap1_data  (cap1_data),
    .cap2_valid (cap2_valid),
    .cap2_data  (cap2_data),
    .cap3_valid (cap3_valid),
    .cap3_data  (cap3_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_load  (ring_load),
    .ring_out   (ring_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  real period_ns = 7.272;
  string test_name = "workload";
  longint cycle = 0;
  realtime last_fall = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (!clk)
        last_fall = $realtime;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Cycles that a stage holds one block
  function automatic int block_cycles(int length);
    return (ADAPT_SLOT + APPLY_SLOT) * length + TURNAROUND;
  endfunction

  // Errors and the end of a run
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(errors)
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end

  // Watchdog, set by each test
  realtime watchdog_ns = 2.0e6;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("ERROR: watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // Pseudo-random numbers of the bench's own, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_unit();
    return real'(random_word() >> 8) / 16777216.0;
  endfunction

  function automatic int clamp12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // Stimulus
  typedef enum {STIM_SOURCES, STIM_RANDOM, STIM_FULL_SCALE} stimulus_t;

  localparam real TWO_PI = 6.283185307179586;
  stimulus_t stimulus = STIM_SOURCES;
  real source_amplitude[4] = '{0.40, 0.30, 0.20, 0.15};
  real antenna_phase[4][4];
  int full_scale_run[4][2];
  int full_scale_value[4][2];

  function automatic void set_stimulus(stimulus_t kind);
    stimulus = kind;
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 4; b++)
        antenna_phase[j][b] = TWO_PI * random_unit();
    for (int b = 0; b < 4; b++)
      for (int part = 0; part < 2; part++) begin
        full_scale_run[b][part] = 0;
        full_scale_value[b][part] = 2047;
      end
  endfunction

  function automatic logic [95:0] pack_sample(int value_i[4], int value_q[4]);
    logic [95:0] word;
    for (int b = 0; b < 4; b++) begin
      word[95 - 24 * b -: 12] = 12'(value_i[b]);
      word[83 - 24 * b -: 12] = 12'(value_q[b]);
    end
    return word;
  endfunction

  function automatic logic [95:0] next_sample();
    int value_i[4];
    int value_q[4];
    real phase[4];
    real sum_i;
    real sum_q;
    case (stimulus)
      STIM_SOURCES: begin
        for (int j = 0; j < 4; j++)
          phase[j] = TWO_PI * random_unit();
        for (int b = 0; b < 4; b++) begin
          sum_i = 0.0;
          sum_q = 0.0;
          for (int j = 0; j < 4; j++) begin
            sum_i += source_amplitude[j] * $cos(phase[j] + antenna_phase[j][b]);
            sum_q += source_amplitude[j] * $sin(phase[j] + antenna_phase[j][b]);
          end
          value_i[b] = clamp12($rtoi(sum_i * 2047.0 + 4.0 * random_unit() + 1000.0) - 1002);
          value_q[b] = clamp12($rtoi(sum_q * 2047.0 + 4.0 * random_unit() + 1000.0) - 1002);
        end
      end
      STIM_RANDOM: begin
        for (int b = 0; b < 4; b++) begin
          value_i[b] = int'(random_word() % 4096) - 2048;
          value_q[b] = int'(random_word() % 4096) - 2048;
        end
      end
      default: begin
        // Hold each part at one rail for a random run, then step to the other
        for (int b = 0; b < 4; b++) begin
          for (int part = 0; part < 2; part++) begin
            if (full_scale_run[b][part] == 0) begin
              full_scale_run[b][part] = 1 + int'(random_word() % 6);
              full_scale_value[b][part] = (random_word() % 2 == 0) ? 2047 : -2048;
            end
            full_scale_run[b][part]--;
          end
          value_i[b] = full_scale_value[b][0];
          value_q[b] = full_scale_value[b][1];
        end
      end
    endcase
    return pack_sample(value_i, value_q);
  endfunction

  // Settings frames
  function automatic frame_t make_frame(int length, logic [2:0] enable, int mu_w, int mu_c,
                                        int modulus);
    frame_t frame;
    frame = FRAME_RESET;
    frame.len_m1 = 8'(length - 1);
    frame.enable = enable;
    for (int s = 0; s < STAGES; s++) begin
      frame.mu_w[s] = 4'(mu_w);
      frame.mu_c[s] = 4'(mu_c);
    end
    frame.modulus = 16'(modulus);
    return frame;
  endfunction

  function automatic string frame_text(frame_t frame);
    return $sformatf("N=%0d enable=%b mu_w=%0d/%0d/%0d mu_c=%0d/%0d/%0d modulus=0x%04h clear=%b",
                     block_length(frame), frame.enable, frame.mu_w[0], frame.mu_w[1],
                     frame.mu_w[2], frame.mu_c[0], frame.mu_c[1], frame.mu_c[2],
                     frame.modulus, frame.clear_status);
  endfunction

  function automatic bit same_settings(frame_t left, frame_t right);
    return left[50:0] == right[50:0];
  endfunction

  // Expected core state
  typedef enum {CORE_RESET, CORE_WAIT_CONFIG, CORE_RUN, CORE_RESTART} core_state_t;

  core_state_t core_state = CORE_RESET;
  frame_t pending = FRAME_RESET;
  bit pending_known = 1'b0;
  frame_t pending_before = FRAME_RESET;
  frame_t ring_config = FRAME_RESET;
  realtime quiet_from = -1.0;
  realtime quiet_until = -1.0;

  logic [2:0] status_overrun = '0;
  logic status_restart = 1'b0;
  int status_dropped = 0;
  bit status_known = 1'b1;
  logic [63:0] status_copy = '0;
  bit status_copy_known = 1'b1;
  logic [63:0] shift_expect = '0;
  bit shift_expect_known = 1'b0;
  int loads_since_ring_reset = 0;

  function automatic logic [63:0] status_frame();
    logic [63:0] frame;
    frame = '0;
    frame[2:0] = status_overrun;
    frame[3] = status_restart;
    frame[19:4] = 16'(status_dropped);
    return frame;
  endfunction

  function automatic bit in_quiet_window();
    return $realtime >= quiet_from && $realtime <= quiet_until;
  endfunction

  function automatic void count_drop();
    if (in_quiet_window())
      fail("bench schedule: a strobe is discarded while a transfer takes its status snapshot");
    if (status_dropped < 65535)
      status_dropped++;
  endfunction

  // Blocks in flight
  typedef struct {
    int id;
    int length;
    frame_t tag;
    longint last_cycle;
    bit spaced;
    int res_left;
    longint first_res_cycle;
    longint last_res_cycle;
    realtime first_cap3_time;
    realtime last_cap1_time;
  } block_t;

  typedef struct {
    logic [95:0] word;
    logic [95:0] word_alt;
    bit either;
    int block;
    int index;
  } expect_t;

  // Keep the expected outputs in circular buffers, one per port. An array of
  // queues lost its entries in one simulator.
  localparam int DEPTH = 4096;

  cma_model model;
  block_t book[int];
  expect_t res_fifo[DEPTH];
  int res_head = 0;
  int res_count = 0;
  expect_t cap_fifo[STAGES][DEPTH];
  int cap_head[STAGES] = '{0, 0, 0};
  int cap_count[STAGES] = '{0, 0, 0};

  function automatic void push_residual(expect_t item);
    if (res_count == DEPTH) begin
      fail("bench: too many residuals expected");
      return;
    end
    res_fifo[(res_head + res_count) % DEPTH] = item;
    res_count++;
  endfunction

  function automatic expect_t pop_residual();
    expect_t item;
    item = res_fifo[res_head];
    res_head = (res_head + 1) % DEPTH;
    res_count--;
    return item;
  endfunction

  function automatic void push_capture(int s, expect_t item);
    if (cap_count[s] == DEPTH) begin
      fail("bench: too many captured samples expected");
      return;
    end
    cap_fifo[s][(cap_head[s] + cap_count[s]) % DEPTH] = item;
    cap_count[s]++;
  endfunction

  function automatic expect_t pop_capture(int s);
    expect_t item;
    item = cap_fifo[s][cap_head[s]];
    cap_head[s] = (cap_head[s] + 1) % DEPTH;
    cap_count[s]--;
    return item;
  endfunction

  function automatic int expected_outputs();
    return res_count + cap_count[0] + cap_count[1] + cap_count[2];
  endfunction

  int fill = 0;
  frame_t tag = FRAME_RESET;
  int block_id = 0;
  int next_block_id = 0;
  int previous_length = 0;
  longint previous_strobe_cycle = 0;
  bit block_spaced = 1'b1;
  bit overrun_next = 1'b0;
  int overrun_left = 0;
  int blocks_started = 0;
  int blocks_since_reset = 0;
  int blocks_completed = 0;
  int blocks_finished = 0;
  int latency_margin_min = 1 << 30;
  int latency_checked = 0;
  frame_t last_tag = FRAME_RESET;

  // A block whose settings are one of two frames, after a ring reset cut their
  // transfer short. Both models run and the outputs must follow one of them.
  cma_model model_alt;
  bit pending_either = 1'b0;
  frame_t pending_alt = FRAME_RESET;
  bit block_either = 1'b0;
  frame_t tag_alt = FRAME_RESET;
  bit either_open = 1'b0;
  bit either_match[2] = '{1'b1, 1'b1};
  bit either_reported = 1'b0;

  function automatic void judge_either(bit first_ok, bit second_ok, string where);
    either_match[0] &= first_ok;
    either_match[1] &= second_ok;
    if (!either_match[0] && !either_match[1] && !either_reported) begin
      either_reported = 1'b1;
      fail($sformatf("%s: the outputs follow neither frame alone", where));
    end
  endfunction

  function automatic void unpack_into_model(logic [95:0] sample, int index);
    for (int b = 0; b < BRANCHES; b++) begin
      model.in_i[index][b] = int'(signed'(sample[95 - 24 * b -: 12]));
      model.in_q[index][b] = int'(signed'(sample[83 - 24 * b -: 12]));
    end
  endfunction

  function automatic void complete_block(longint at_cycle);
    block_t entry;
    expect_t item;
    string note;
    int length;
    int value_i[4];
    int value_q[4];
    length = block_length(tag);
    if (block_either) begin
      model_alt = model.copy();
      model_alt.run_block(tag_alt);
    end
    model.run_block(tag);
    if (block_either) begin
      if (model_alt.cap_on != model.cap_on)
        fail("bench: the two candidate frames enable different stages");
      either_open = 1'b1;
      either_match = '{1'b1, 1'b1};
      either_reported = 1'b0;
    end

    entry.id = block_id;
    entry.length = length;
    entry.tag = tag;
    entry.last_cycle = at_cycle;
    entry.spaced = block_spaced;
    entry.res_left = length;
    entry.first_res_cycle = 0;
    entry.last_res_cycle = 0;
    entry.first_cap3_time = 0.0;
    entry.last_cap1_time = 0.0;
    book[block_id] = entry;

    // Queue the expected outputs of every stage
    for (int n = 0; n < length; n++) begin
      for (int b = 0; b < BRANCHES; b++) begin
        value_i[b] = model.res_i[n][b];
        value_q[b] = model.res_q[n][b];
      end
      item.word = pack_sample(value_i, value_q);
      item.either = block_either;
      item.word_alt = '0;
      if (block_either) begin
        for (int b = 0; b < BRANCHES; b++) begin
          value_i[b] = model_alt.res_i[n][b];
          value_q[b] = model_alt.res_q[n][b];
        end
        item.word_alt = pack_sample(value_i, value_q);
      end
      item.block = block_id;
      item.index = n;
      push_residual(item);
      for (int s = 0; s < STAGES; s++) begin
        if (!model.cap_on[s])
          continue;
        item.word = {72'd0, 12'(model.cap_i[s][n]), 12'(model.cap_q[s][n])};
        if (block_either)
          item.word_alt = {72'd0, 12'(model_alt.cap_i[s][n]), 12'(model_alt.cap_q[s][n])};
        push_capture(s, item);
      end
    end

    note = block_spaced ? "" : ", samples closer than the slot";
    if (block_either)
      note = {note, $sformatf(", or %s", frame_text(tag_alt))};
    $display("[%0d] block %0d accepted, %s%s", at_cycle, block_id, frame_text(tag), note);
    last_tag = tag;
    previous_length = length;
    fill = 0;
    blocks_completed++;
  endfunction

  // A block sent near the end of stage 1's block may find bank A or B just
  // emptied or still in use. Its strobes wait here until the status says
  // whether it was discarded.
  bit probe_mode = 1'b0;
  int probe_count = 0;
  logic [95:0] probe_samples[256];
  longint probe_cycles[256];

  // Predict what the core does with a strobe sampled at the given cycle
  function automatic void predict(logic [95:0] sample, longint at_cycle);
    case (core_state)
      CORE_RESET:
        return;
      CORE_WAIT_CONFIG, CORE_RESTART: begin
        count_drop();
        return;
      end
      default: ;
    endcase

    // Hold back the strobes of a block whose fate is read from the status
    if (probe_mode) begin
      if (probe_count == 0 && (fill != 0 || overrun_left != 0))
        fail("bench schedule: a probed block does not start at a block boundary");
      probe_samples[probe_count] = sample;
      probe_cycles[probe_count] = at_cycle;
      probe_count++;
      return;
    end

    if (overrun_left > 0) begin
      overrun_left--;
      count_drop();
      return;
    end

    if (fill == 0) begin
      if (!pending_known)
        fail("bench schedule: a block starts while the core's settings are unknown");
      if (in_quiet_window() && !same_settings(pending, pending_before))
        fail("bench schedule: a block starts while its settings are in transfer");
      tag = pending;
      block_either = pending_either;
      tag_alt = pending_alt;
      if (pending_either && block_length(pending_alt) != block_length(pending))
        fail("bench: the two candidate frames differ in block length");
      if (pending_either && either_open)
        fail("bench schedule: a second block starts before the first has chosen its frame");

      // Restart on a shorter block
      if (previous_length != 0 && block_length(tag) < previous_length) begin
        $display("[%0d] shorter block length %0d after %0d, restart expected", at_cycle,
                 block_length(tag), previous_length);
        core_state = CORE_RESTART;
        status_restart = 1'b1;
        count_drop();
        return;
      end

      // Discard a block that finds both banks held
      if (overrun_next) begin
        $display("[%0d] block expected to overrun stage 1", at_cycle);
        overrun_next = 1'b0;
        overrun_left = block_length(tag) - 1;
        status_overrun[0] = 1'b1;
        count_drop();
        return;
      end

      block_id = next_block_id;
      next_block_id++;
      blocks_started++;
      blocks_since_reset++;
      block_spaced = 1'b1;
    end else if (at_cycle - previous_strobe_cycle < SLOT) begin
      block_spaced = 1'b0;
    end

    previous_strobe_cycle = at_cycle;
    unpack_into_model(sample, fill);
    fill++;
    if (fill == block_length(tag))
      complete_block(at_cycle);
  endfunction

  // Drive one strobe at a falling edge and return at the next one
  task automatic send(logic [95:0] sample);
    if ($realtime != last_fall)
      @(negedge clk);
    in_strobe = 1'b1;
    in_sample = sample;
    predict(sample, cycle + 1);
    @(negedge clk);
    in_strobe = 1'b0;
  endtask

  // End a restart once the last residual has left and the core is idle
  task automatic settle_restart();
    longint limit;
    if (res_count > 1)
      return;
    limit = cycle + 4 * SLOT * 256;
    while (res_count != 0 && cycle < limit)
      @(negedge clk);
    if (res_count != 0)
      fail("restart: residuals still expected after the drain time");
    repeat (RESTART_SETTLE) @(negedge clk);
    $display("[%0d] restart: the core is idle, input resumes", cycle);
    core_state = CORE_RUN;
    previous_length = 0;
  endtask

  task automatic send_spaced(int gap);
    if (core_state == CORE_RESTART)
      settle_restart();
    send(next_sample());
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic feed(int count, int gap);
    repeat (count)
      send_spaced(gap);
  endtask

  // Output monitor, a quarter period after each rising edge
  int port_block[STAGES + 1] = '{-1, -1, -1, -1};
  int port_index[STAGES + 1] = '{-1, -1, -1, -1};
  longint port_cycle[STAGES + 1] = '{0, 0, 0, 0};
  logic [23:0] cap_last[STAGES];
  logic [95:0] res_last = '0;
  int reset_low_samples = 0;
  realtime first_cap3_time = 0.0;
  int last_cap1_block = -1;
  longint last_cap1_cycle = 0;

  // Hold consecutive samples of a block exactly one apply slot apart
  function automatic void check_spacing(int port, expect_t item, string name);
    if (item.block == port_block[port] && item.index == port_index[port] + 1 &&
        cycle - port_cycle[port] != APPLY_SLOT)
      fail($sformatf("%s: block %0d sample %0d came %0d cycles after the one before, not %0d",
                     name, item.block, item.index, cycle - port_cycle[port], APPLY_SLOT));
    port_block[port] = item.block;
    port_index[port] = item.index;
    port_cycle[port] = cycle;
  endfunction

  function automatic void check_zero_outputs();
    if (cap1_valid !== 1'b0 || cap2_valid !== 1'b0 || cap3_valid !== 1'b0 ||
        res_valid !== 1'b0)
      fail("a valid is not 0 while rst_n is low");
    if (cap1_data !== '0 || cap2_data !== '0 || cap3_data !== '0 || res_data !== '0)
      fail("a data port is not 0 while rst_n is low");
  endfunction

  function automatic void check_capture(int s, logic valid, logic [23:0] data);
    expect_t item;
    if (valid !== 1'b1 && valid !== 1'b0) begin
      fail($sformatf("cap%0d_valid is unknown", s + 1));
      return;
    end
    if (!valid) begin
      if (data !== cap_last[s])
        fail($sformatf("cap%0d_data changed from %h to %h without a valid", s + 1,
                       cap_last[s], data));
      cap_last[s] = data;
      return;
    end
    cap_last[s] = data;
    if (cap_count[s] == 0) begin
      fail($sformatf("cap%0d_valid with no captured sample expected (data %h)", s + 1, data));
      return;
    end
    item = pop_capture(s);
    check_spacing(s, item, $sformatf("cap%0d_valid", s + 1));
    if (item.either)
      judge_either(data === item.word[23:0], data === item.word_alt[23:0],
                   $sformatf("stage %0d capture, block %0d sample %0d", s + 1, item.block,
                             item.index));
    else if (data !== item.word[23:0])
      fail($sformatf("stage %0d capture, block %0d sample %0d: got I %0d Q %0d, expected I %0d Q %0d",
                     s + 1, item.block, item.index, signed'(data[23:12]), signed'(data[11:0]),
                     signed'(item.word[23:12]), signed'(item.word[11:0])));
    if (book.exists(item.block)) begin
      if (s == 2 && item.index == 0)
        book[item.block].first_cap3_time = $realtime;
      if (s == 0 && item.index == book[item.block].length - 1) begin
        book[item.block].last_cap1_time = $realtime;
        last_cap1_block = item.block;
        last_cap1_cycle = cycle;
      end
    end
  endfunction

  function automatic void finish_block(int id);
    block_t entry;
    string note;
    int target;
    int latency;
    entry = book[id];
    target = 3 * SLOT * entry.length + LATENCY_EXTRA;
    latency = int'(entry.last_res_cycle - entry.last_cycle);
    if (entry.spaced) begin
      latency_checked++;
      if (target - latency < latency_margin_min)
        latency_margin_min = target - latency;
      if (latency > target)
        fail($sformatf("block %0d: latency %0d cycles exceeds the target %0d", id, latency, target));
    end
    note = entry.spaced ? "" : " (not held to the target)";
    $display("[%0d] block %0d done, latency %0d cycles, target %0d, margin %0d%s", cycle, id,
             latency, target, target - latency, note);
    blocks_finished++;
  endfunction

  function automatic void check_residual();
    expect_t item;
    string detail;
    if (res_valid !== 1'b1 && res_valid !== 1'b0) begin
      fail("res_valid is unknown");
      return;
    end
    if (!res_valid) begin
      if (res_data !== res_last)
        fail("res_data changed without res_valid");
      res_last = res_data;
      return;
    end
    res_last = res_data;
    if (res_count == 0) begin
      fail($sformatf("res_valid with no residual expected (data %h)", res_data));
      return;
    end
    item = pop_residual();
    check_spacing(STAGES, item, "res_valid");
    if (item.either) begin
      judge_either(res_data === item.word, res_data === item.word_alt,
                   $sformatf("stage 3 residual, block %0d sample %0d", item.block, item.index));
    end else if (res_data !== item.word) begin
      detail = "";
      for (int b = 0; b < BRANCHES; b++)
        if (res_data[95 - 24 * b -: 24] !== item.word[95 - 24 * b -: 24])
          detail = {detail, $sformatf(" branch %0d got I %0d Q %0d expected I %0d Q %0d;", b,
                                      signed'(res_data[95 - 24 * b -: 12]),
                                      signed'(res_data[83 - 24 * b -: 12]),
                                      signed'(item.word[95 - 24 * b -: 12]),
                                      signed'(item.word[83 - 24 * b -: 12]))};
      fail($sformatf("stage 3 residual, block %0d sample %0d:%s", item.block, item.index, detail));
    end
    if (!book.exists(item.block))
      return;
    if (item.index == 0)
      book[item.block].first_res_cycle = cycle;
    book[item.block].last_res_cycle = cycle;
    book[item.block].res_left--;
    if (book[item.block].res_left == 0)
      finish_block(item.block);
  endfunction

  initial begin
    realtime quarter;
    foreach (cap_last[s])
      cap_last[s] = '0;
    forever begin
      @(posedge clk);
      quarter = period_ns / 4.0;
      #(quarter);
      if (!rst_n) begin
        reset_low_samples++;
        if (reset_low_samples > 1)
          check_zero_outputs();
        foreach (cap_last[s])
          cap_last[s] = '0;
        res_last = '0;
        continue;
      end
      reset_low_samples = 0;
      check_capture(0, cap1_valid, cap1_data);
      check_capture(1, cap2_valid, cap2_data);
      check_capture(2, cap3_valid, cap3_data);
      check_residual();
    end
  end

  // Wait until every expected output has left
  task automatic drain();
    longint limit;
    limit = cycle + 4 * SLOT * 256 + 1000;
    while (expected_outputs() != 0 && cycle < limit)
      @(negedge clk);
    if (res_count != 0)
      fail($sformatf("%0d residuals never came, the first is block %0d sample %0d",
                     res_count, res_fifo[res_head].block, res_fifo[res_head].index));
    for (int s = 0; s < STAGES; s++)
      if (cap_count[s] != 0)
        fail($sformatf("%0d stage %0d captures never came, the first is block %0d sample %0d",
                       cap_count[s], s + 1, cap_fifo[s][cap_head[s]].block,
                       cap_fifo[s][cap_head[s]].index));
    repeat (200) @(negedge clk);
  endtask

  // Ring access, driven on falling edges of ring_clk
  bit ring_busy = 1'b0;

  function automatic void start_transfer(logic [63:0] frame);
    realtime load_time;
    load_time = $realtime + RING_PERIOD / 2.0;
    shift_expect = status_copy;
    shift_expect_known = status_copy_known;
    ring_config = frame_t'(frame);
    status_copy = status_frame();
    status_copy_known = status_known;
    if (ring_config.clear_status) begin
      status_overrun = '0;
      status_restart = 1'b0;
      status_dropped = 0;
    end
    pending_before = pending;
    pending = frame_t'(frame);
    pending_known = 1'b1;
    pending_either = 1'b0;
    quiet_from = load_time - 2.0 * period_ns;
    quiet_until = load_time + TRANSFER_RING_CYCLES * RING_PERIOD + 4.0 * period_ns;
    loads_since_ring_reset++;
  endfunction

  // Shift a frame in, bit 0 first, and check the frame that comes out
  task automatic ring_frame(logic [63:0] frame_in, bit load, bit shift_with_load,
                            output logic [63:0] frame_out);
    logic [63:0] expected;
    bit known;
    expected = shift_expect;
    known = shift_expect_known;
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      frame_out[i] = ring_out;
      ring_in = frame_in[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_shift = 1'b0;
    if (known && frame_out !== expected)
      fail($sformatf("ring_out gave %h (overrun %b, restart %b, dropped %0d), expected %h", frame_out,
                     frame_out[2:0], frame_out[3], frame_out[19:4], expected));
    shift_expect = frame_in;
    shift_expect_known = 1'b1;
    if (load) begin
      ring_load = 1'b1;
      ring_shift = shift_with_load;
      start_transfer(frame_in);
      @(negedge ring_clk);
      ring_load = 1'b0;
      ring_shift = 1'b0;
    end
  endtask

  task automatic ring_write(frame_t frame, bit shift_with_load = 1'b0);
    logic [63:0] unused;
    ring_busy = 1'b1;
    $display("[%0d] ring load: %s", cycle, frame_text(frame));
    ring_frame(frame, 1'b1, shift_with_load, unused);
    repeat (STATUS_WAIT) @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  // Read the status: load, wait, load again, shift it out
  task automatic read_status(frame_t frame);
    logic [63:0] shifted;
    ring_busy = 1'b1;
    ring_frame(frame, 1'b1, 1'b0, shifted);
    repeat (STATUS_WAIT) @(negedge ring_clk);
    ring_frame(frame, 1'b1, 1'b0, shifted);
    repeat (2) @(negedge ring_clk);
    if (!shift_expect_known)
      $display("status not compared, the expected status is not known");
    ring_frame(frame, 1'b0, 1'b0, shifted);
    ring_busy = 1'b0;
    $display("[%0d] status: overrun %b, restart %b, dropped %0d", cycle, shifted[2:0],
             shifted[3], shifted[19:4]);
  endtask

  // Resets
  function automatic void lose_blocks();
    res_count = 0;
    foreach (cap_count[s])
      cap_count[s] = 0;
    book.delete();
    model.reset();
    fill = 0;
    previous_length = 0;
    overrun_left = 0;
    overrun_next = 1'b0;
    status_overrun = '0;
    status_restart = 1'b0;
    status_dropped = 0;
    pending_known = 1'b0;
    pending_either = 1'b0;
    either_open = 1'b0;
    blocks_since_reset = 0;
  endfunction

  function automatic void take_config_after_reset();
    pending = ring_config;
    pending_known = 1'b1;
    pending_either = 1'b0;
    status_copy_known = 1'b0;
    if (ring_config.clear_status)
      status_known = 1'b0;
    core_state = CORE_RUN;
  endfunction

  task automatic wait_config();
    int cycles;
    cycles = $rtoi(CONFIG_WAIT_RING_CYCLES * RING_PERIOD / period_ns) + 1;
    repeat (cycles) @(negedge clk);
    take_config_after_reset();
  endtask

  // Reset the core alone, with strobes while it is low and in the first cycle after
  task automatic core_reset(int low_cycles);
    $display("[%0d] rst_n asserted after %0d loads since the ring reset, %0d residuals in flight",
             cycle, loads_since_ring_reset, res_count);
    rst_n = 1'b0;
    core_state = CORE_RESET;
    lose_blocks();
    for (int i = 1; i < low_cycles; i++) begin
      if (i % SLOT == 0)
        send(next_sample());
      else
        @(negedge clk);
    end
    rst_n = 1'b1;
    core_state = CORE_WAIT_CONFIG;
    send(next_sample());
    $display("[%0d] rst_n released, strobe in the first cycle", cycle);
    wait_config();
  endtask

  // Pulse rst_n between two clock edges with test_mode high, which hands the
  // pin straight to the flip-flops. The pulse falls in the cycle before a
  // residual leaves, so nothing may come out in the next cycle.
  task automatic test_mode_reset();
    @(negedge clk);
    test_mode = 1'b1;
    @(posedge res_valid);
    repeat (APPLY_SLOT - 1) @(posedge clk);
    #(0.3 * period_ns);
    $display("[%0d] rst_n pulsed between clock edges in test mode, %0d residuals in flight", cycle,
             res_count);
    rst_n = 1'b0;
    core_state = CORE_RESET;
    lose_blocks();
    foreach (cap_last[s])
      cap_last[s] = '0;
    res_last = '0;
    #(0.1 * period_ns);
    rst_n = 1'b1;
    core_state = CORE_WAIT_CONFIG;

    // Leave test mode once the synchronizer has let the reset go
    repeat (3) @(negedge clk);
    test_mode = 1'b0;
    wait_config();
  endtask

  // What a ring reset does to the state that the bench expects: the
  // configuration returns to its reset frame and the status copy to zero
  function automatic void expect_ring_reset();
    ring_config = FRAME_RESET;
    status_copy = '0;
    status_copy_known = 1'b1;
    loads_since_ring_reset = 0;
  endfunction

  // Hold the ring in reset across a core reset, so that the core waits for its
  // configuration and discards every strobe until the count saturates
  task automatic saturate_dropped();
    int strobes;
    strobes = 65536 + 16;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    expect_ring_reset();
    shift_expect = '0;
    shift_expect_known = 1'b1;
    @(negedge clk);
    $display("[%0d] rst_n asserted with the ring held in reset", cycle);
    rst_n = 1'b0;
    core_state = CORE_RESET;
    lose_blocks();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    core_state = CORE_WAIT_CONFIG;
    repeat (strobes) send(next_sample());
    $display("[%0d] %0d strobes sent while the core waits for its configuration", cycle, strobes);
    if (status_dropped != 65535)
      fail($sformatf("bench: the expected dropped count is %0d, not 65535", status_dropped));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_config();
  endtask

  task automatic ring_reset(bit load_first_cycle);
    $display("[%0d] ring_rst_n asserted after %0d loads", cycle, loads_since_ring_reset);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    expect_ring_reset();
    shift_expect_known = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (load_first_cycle) begin
      // The shift register resets to zeros, so this load sends the all-zero
      // frame. Its transfer starts two edges late, once the ring leaves reset.
      ring_load = 1'b1;
      start_transfer('0);
      quiet_until = $realtime + (TRANSFER_RING_CYCLES + 3) * RING_PERIOD;
      $display("[%0d] ring_rst_n released, load in the first ring cycle", cycle);
      @(negedge ring_clk);
      ring_load = 1'b0;
    end else begin
      $display("[%0d] ring_rst_n released", cycle);
    end
  endtask

  // Reset the ring and shift a pattern in from the edge after ring_rst_n rises.
  // The ring's own reset ends two edges later, and it must still take every bit.
  task automatic ring_reset_and_shift(logic [63:0] pattern);
    ring_busy = 1'b1;
    $display("[%0d] ring_rst_n asserted, then shifting %h from the release on", cycle, pattern);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    expect_ring_reset();
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int i = 0; i < 64; i++) begin
      ring_shift = 1'b1;
      ring_in = pattern[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    shift_expect = pattern;
    shift_expect_known = 1'b1;
    ring_busy = 1'b0;
  endtask

  // Load a frame and reset the ring the given time after the load edge
  task automatic cut_transfer(frame_t frame, realtime delay);
    frame_t previous;
    logic [63:0] unused;
    ring_busy = 1'b1;
    previous = pending;
    $display("[%0d] ring load: %s, ring_rst_n %0.1f ns after the load edge", cycle,
             frame_text(frame), delay);
    ring_frame(frame, 1'b0, 1'b0, unused);
    ring_load = 1'b1;
    start_transfer(frame);
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_load = 1'b0;
      end
      begin
        #(delay);
        ring_rst_n = 1'b0;
      end
    join
    expect_ring_reset();
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // The shift register comes out of reset all zeros
    shift_expect = '0;
    shift_expect_known = 1'b1;
    pending = previous;
    pending_alt = frame;
    pending_either = 1'b1;
    repeat (STATUS_WAIT) @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  // Keep the model of the frame that the last block's outputs followed
  int either_old = 0;
  int either_new = 0;

  task automatic resolve_either();
    if (!either_open) begin
      fail("bench schedule: no block ran with either of two frames");
      return;
    end
    either_open = 1'b0;
    pending_either = 1'b0;
    if (either_match[0] && either_match[1]) begin
      fail("bench: both candidate frames give the same outputs");
    end else if (either_match[1]) begin
      $display("[%0d] block %0d ran with the new frame", cycle, block_id);
      model = model_alt;
      pending = pending_alt;
      last_tag = tag_alt;
      either_new++;
    end else if (either_match[0]) begin
      $display("[%0d] block %0d ran with the old frame", cycle, block_id);
      either_old++;
    end
  endtask

  // Power-up and settings
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_state = CORE_WAIT_CONFIG;
    wait_config();
    status_copy_known = 1'b1;
    status_copy = '0;
    $display("[%0d] out of reset", cycle);
  endtask

  task automatic configure(frame_t frame);
    ring_write(frame);
    @(negedge clk);
  endtask

  // Run blocks with the given settings, loading each next frame early in the block before
  task automatic run_blocks(frame_t frames[$], int gap);
    int target;
    int started;
    bit loaded;
    for (int i = 0; i < frames.size(); i++) begin
      target = blocks_completed + 1;
      started = blocks_started;
      loaded = 1'b0;
      while (blocks_completed < target) begin
        send_spaced(gap);
        if (!loaded && blocks_started > started && i + 1 < frames.size() &&
            frames[i + 1] != frames[i]) begin
          wait (!ring_busy);
          fork
            ring_write(frames[i + 1]);
          join_none
          loaded = 1'b1;
        end
      end
      if (last_tag != frames[i])
        fail($sformatf("bench schedule: block %0d ran with %s", block_id, frame_text(last_tag)));
    end
  endtask

  task automatic end_checks();
    drain();
    wait (!ring_busy);
    read_status(pending);
    drain();
    if (latency_checked == 0)
      $display("no block was held to the latency target");
    else
      $display("latency checked on %0d blocks, smallest margin %0d cycles", latency_checked,
               latency_margin_min);
  endtask

  // Steady-state figures of a run at the nominal spacing
  task automatic report_throughput(int first, int last, bit figures);
    real per_sample;
    int samples;
    realtime from_ns;
    realtime to_ns;
    realtime block_ns;
    int periods;
    samples = 0;
    for (int id = first; id < last; id++)
      samples += book[id].length;
    per_sample = real'(book[last].last_res_cycle - book[first].last_res_cycle) / real'(samples);
    $display("residual spacing over blocks %0d to %0d: %0.3f cycles per sample", first, last,
             per_sample);
    if (per_sample > real'(SLOT))
      fail($sformatf("residuals leave every %0.3f cycles, more than %0d", per_sample, SLOT));
    if (!figures)
      return;
    $display("FIGURE cycles_per_sample %0.3f", per_sample);
    $display("FIGURE latency_margin_cycles %0d", latency_margin_min);

    // Take whole block periods from stage 3's first capture to stage 1's last
    block_ns = real'(SLOT * book[0].length) * period_ns;
    from_ns = book[0].first_cap3_time - period_ns / 4.0;
    periods = $rtoi((book[last].last_cap1_time - from_ns) / block_ns);
    to_ns = from_ns + periods * block_ns;
    if (periods < 2)
      fail($sformatf("only %0d block periods with all stages processing", periods));
    $display("power window: %0d block periods with all three stages processing", periods);
    $display("FIGURE power_from_ns %0d", $rtoi(from_ns + 0.5));
    $display("FIGURE power_to_ns %0d", $rtoi(to_ns));
  endtask

  // Read whether the probed block was discarded, then predict its strobes
  task automatic settle_probe(frame_t frame, output bit discarded);
    logic [63:0] shifted;
    int dropped_before;
    ring_busy = 1'b1;
    status_known = 1'b0;
    ring_frame(frame, 1'b1, 1'b0, shifted);
    repeat (STATUS_WAIT) @(negedge ring_clk);
    ring_frame(frame, 1'b1, 1'b0, shifted);
    repeat (2) @(negedge ring_clk);
    ring_frame(frame, 1'b0, 1'b0, shifted);
    ring_busy = 1'b0;

    dropped_before = status_dropped;
    probe_mode = 1'b0;
    discarded = int'(shifted[19:4]) != dropped_before;
    if (discarded) begin
      status_overrun[0] = 1'b1;
      for (int i = 0; i < probe_count; i++)
        if (status_dropped < 65535)
          status_dropped++;
    end else begin
      for (int i = 0; i < probe_count; i++)
        predict(probe_samples[i], probe_cycles[i]);
    end
    status_known = 1'b1;
    if (discarded)
      $display("[%0d] status: overrun %b, dropped %0d, so the probed block was discarded", cycle,
               shifted[2:0], shifted[19:4]);
    else
      $display("[%0d] status: overrun %b, dropped %0d, so the probed block was accepted", cycle,
               shifted[2:0], shifted[19:4]);
    if (shifted[19:0] !== status_frame()[19:0])
      fail($sformatf("status %h after a probed block, expected %h (dropped %0d before it)",
                     shifted[19:0], status_frame()[19:0], dropped_before));
  endtask

  // Fill both banks of stage 1 with blocks of the first frame, then send a
  // block of the second frame the given number of cycles after stage 1's last
  // capture of the older block
  task automatic bank_turn_trial(frame_t first, frame_t second, int offset, output bit discarded);
    int older;
    longint limit;
    if (!same_settings(pending, first))
      configure(first);
    older = next_block_id;
    feed(2 * block_length(first), 1);
    configure(second);
    limit = cycle + 4 * SLOT * block_length(first);
    while (last_cap1_block != older && cycle < limit)
      @(negedge clk);
    if (last_cap1_block != older)
      fail($sformatf("stage 1 never captured the last sample of block %0d", older));
    while (cycle + 1 < last_cap1_cycle + offset)
      @(negedge clk);
    $display("[%0d] block sent %0d cycles after stage 1's last capture of block %0d, into bank %s",
             cycle + 1, offset, older, (blocks_since_reset % 2 == 0) ? "A" : "B");
    probe_mode = 1'b1;
    probe_count = 0;
    feed(block_length(second), 1);
    settle_probe(second, discarded);
    drain();
  endtask

  // Tests
  // Run equal blocks at the nominal spacing, returning whether all finished
  task automatic run_steady(int length, int count, int mu_w, int mu_c, real watchdog, output bit finished);
    frame_t frames[$];
    watchdog_ns = watchdog * (period_ns / 7.272);
    set_stimulus(STIM_SOURCES);
    configure(make_frame(length, 3'b111, mu_w, mu_c, 'h2000));
    for (int i = 0; i < count; i++)
      frames.push_back(pending);
    run_blocks(frames, SLOT);
    end_checks();
    finished = blocks_finished == count;
    if (!finished)
      fail($sformatf("%0d of %0d blocks finished", blocks_finished, count));
  endtask

  task automatic test_workload();
    bit finished;
    run_steady(256, 8, 10, 5, 2.4e6, finished);
    if (finished)
      report_throughput(1, 7, 1'b1);
  endtask

  task automatic test_short();
    bit finished;
    run_steady(64, 10, 9, 4, 0.9e6, finished);
    if (!finished)
      return;
    report_throughput(1, 9, 1'b0);
    if (latency_checked == 0)
      fail("no block of the short run was held to the latency target");
    else
      $display("FIGURE latency_margin_n64_cycles %0d", latency_margin_min);
  endtask

  task automatic test_length();
    frame_t long_frame;
    frame_t short_frame;
    watchdog_ns = 2.4e6 * (period_ns / 7.272);
    set_stimulus(STIM_SOURCES);
    long_frame = make_frame(256, 3'b111, 10, 5, 'h2000);
    short_frame = make_frame(64, 3'b111, 10, 5, 'h2000);
    configure(long_frame);
    run_blocks('{long_frame, short_frame, short_frame, long_frame}, SLOT);
    end_checks();
    if (!status_restart)
      fail("bench schedule: no restart happened");
    if (blocks_finished != 4)
      fail($sformatf("%0d of 4 blocks finished", blocks_finished));
  endtask

  task automatic test_enable();
    frame_t frames[$];
    watchdog_ns = 0.9e6 * (period_ns / 7.272);
    set_stimulus(STIM_SOURCES);
    configure(make_frame(64, 3'b111, 8, 4, 'h2000));
    frames = '{make_frame(64, 3'b111, 8, 4, 'h2000), make_frame(64, 3'b110, 8, 4, 'h2000),
               make_frame(64, 3'b101, 8, 4, 'h2000), make_frame(64, 3'b011, 8, 4, 'h2000),
               make_frame(64, 3'b111, 8, 4, 'h2000), make_frame(64, 3'b000, 8, 4, 'h2000),
               make_frame(64, 3'b111, 8, 4, 'h2000)};
    run_blocks(frames, SLOT);
    drain();

    // Send a block with every stage disabled and then an enabled one, both
    // well within one block time, so each stage finds the enabled block waiting
    // when it finishes the disabled one and must still restart its weights
    configure(make_frame(64, 3'b000, 8, 4, 'h2000));
    feed(64, 1);
    configure(make_frame(64, 3'b111, 8, 4, 'h2000));
    feed(64, 1);
    end_checks();
    if (blocks_finished != frames.size() + 2)
      fail($sformatf("%0d of %0d blocks finished", blocks_finished, frames.size() + 2));
  endtask

  task automatic test_config();
    frame_t first;
    frame_t second;
    frame_t third;
    frame_t zero_frame;
    logic [63:0] unused;
    watchdog_ns = 0.9e6 * (period_ns / 7.272);
    set_stimulus(STIM_RANDOM);
    first = make_frame(64, 3'b111, 10, 5, 'h2000);
    second = make_frame(64, 3'b111, 7, 3, 'h1800);
    third = make_frame(64, 3'b111, 12, 8, 'h2800);
    third.mu_w[1] = 4'd6;
    third.mu_c[2] = 4'd2;
    configure(first);

    // Load with ring_shift high in the same cycle
    feed(1, SLOT);
    fork
      ring_write(second, 1'b1);
    join_none
    feed(block_length(first) - 1, SLOT);

    // Load twice in consecutive ring cycles, so the second frame is the status copy
    feed(1, SLOT);
    wait (!ring_busy);
    ring_busy = 1'b1;
    fork
      begin
        ring_frame(third, 1'b1, 1'b0, unused);
        if (!shift_expect_known)
          fail("bench schedule: the status copy is not known before the double load");
        zero_frame = frame_t'(shift_expect);
        $display("[%0d] ring: second load in the next ring cycle, frame %s", cycle,
                 frame_text(zero_frame));
        ring_load = 1'b1;
        @(negedge ring_clk);
        ring_load = 1'b0;
        shift_expect_known = 1'b0;
        ring_config = zero_frame;
        pending_before = pending;
        pending = zero_frame;
        quiet_until = $realtime + 2 * (TRANSFER_RING_CYCLES + 1) * RING_PERIOD;
        status_copy_known = 1'b0;
        loads_since_ring_reset++;
        repeat (2 * TRANSFER_RING_CYCLES) @(negedge ring_clk);
        ring_busy = 1'b0;
      end
    join_none
    feed(block_length(second) - 1, SLOT);

    run_blocks('{zero_frame, third, first}, SLOT);
    end_checks();
    if (blocks_finished != 5)
      fail($sformatf("%0d of 5 blocks finished", blocks_finished));
  endtask

  task automatic test_core_reset();
    frame_t first;
    frame_t second;
    watchdog_ns = 2.7e6 * (period_ns / 7.272);
    set_stimulus(STIM_SOURCES);
    first = make_frame(64, 3'b111, 9, 6, 'h2400);
    second = make_frame(64, 3'b111, 11, 4, 'h1c00);

    // Reset after an odd number of loads
    configure(first);
    run_blocks('{first, first}, SLOT);
    feed(20, SLOT);
    core_reset(3 * SLOT + 5);
    run_blocks('{first, first}, SLOT);
    drain();
    read_status(first);

    // Reset after an even number of loads
    configure(second);
    run_blocks('{second}, SLOT);
    feed(33, SLOT);
    if (loads_since_ring_reset % 2 != 0)
      fail("bench schedule: the second core reset does not follow an even number of loads");
    core_reset(2 * SLOT + 7);
    run_blocks('{second, second}, SLOT);
    end_checks();

    // Reset in test mode while a block leaves, then run on
    run_blocks('{second}, SLOT);
    test_mode_reset();
    run_blocks('{second}, SLOT);
    drain();

    // Saturate the dropped count and read it
    saturate_dropped();
    read_status(FRAME_RESET);
    end_checks();
  endtask

  task automatic test_ring_reset();
    frame_t first;
    frame_t second;
    logic [63:0] shifted;
    watchdog_ns = 5.0e6 * (period_ns / 7.272);
    set_stimulus(STIM_SOURCES);
    first = make_frame(64, 3'b111, 9, 6, 'h2400);
    second = make_frame(64, 3'b111, 11, 4, 'h1c00);

    // Reset the ring after an odd number of loads, the core keeps its settings
    configure(first);
    feed(10, SLOT);
    fork
      ring_reset(1'b0);
    join_none
    feed(block_length(first) - 10, SLOT);
    run_blocks('{first, first}, SLOT);

    // Reset the core, which then takes the ring's reset settings
    feed(12, SLOT);
    core_reset(SLOT + 3);
    run_blocks('{FRAME_RESET}, SLOT);

    // Reset the ring after an even number of loads
    read_status(second);
    run_blocks('{second}, SLOT);
    if (loads_since_ring_reset % 2 != 0)
      fail("bench schedule: the second ring reset does not follow an even number of loads");
    feed(2, SLOT);
    fork
      begin
        ring_busy = 1'b1;
        ring_reset(1'b1);
        repeat (STATUS_WAIT) @(negedge ring_clk);

        // Shift out the status copy of the ring reset, then the snapshot of the first load
        ring_frame(second, 1'b1, 1'b0, shifted);
        $display("[%0d] ring: status copy after the ring reset %h", cycle, shifted);
        repeat (2) @(negedge ring_clk);
        ring_frame(second, 1'b0, 1'b0, shifted);
        $display("[%0d] ring: status snapshot of the first-cycle load %h", cycle, shifted);
        ring_busy = 1'b0;
      end
    join_none
    feed(block_length(second) - 2, SLOT);
    wait (!ring_busy);
    run_blocks('{second, second}, SLOT);
    drain();

    // Shift from the release of ring_rst_n on, with zeros and then ones in the
    // bits that arrive while the ring is still held in reset
    ring_reset_and_shift(64'h5a3c_96e1_0f87_2d40);
    ring_write(second);
    ring_reset_and_shift(64'ha5c3_691e_f078_d2bf);
    ring_write(first);

    // Cut transfers short at several points, each followed by one block, then
    // in steps of an eighth of a clk period after the edge that raises the request
    for (int delay_cycles = 0; delay_cycles <= 6; delay_cycles++) begin
      for (int phase = 0; phase < 3; phase++) begin
        cut_transfer(same_settings(pending, first) ? second : first,
                     delay_cycles * RING_PERIOD + RESET_PHASES[phase]);
        feed(block_length(first), 1);
        drain();
        resolve_either();
      end
    end
    for (int step = 1; step <= 8; step++) begin
      cut_transfer(same_settings(pending, first) ? second : first,
                   RING_PERIOD + step * period_ns / 8.0);
      feed(block_length(first), 1);
      drain();
      resolve_either();
    end
    $display("ring resets during a transfer: %0d blocks with the old frame, %0d with the new",
             either_old, either_new);
    if (either_old == 0 || either_new == 0)
      fail("bench schedule: the ring resets do not straddle the capture of a transfer");
    read_status(pending);
    end_checks();
  endtask

  task automatic test_overrun();
    frame_t frame;
    frame_t cleared;
    frame_t other;
    longint start;
    int offset;
    int expected;
    bit discarded;
    watchdog_ns = 3.0e6 * (period_ns / 7.272);
    set_stimulus(STIM_RANDOM);
    frame = make_frame(64, 3'b111, 9, 5, 'h2000);
    configure(frame);

    // Three blocks back to back, the third finds both banks held
    start = cycle;
    feed(2 * 64, 1);
    overrun_next = 1'b1;
    feed(64, 1);

    // Wait until stage 1 has released bank A
    while (cycle < start + 64 + block_cycles(64) + 4 * SLOT)
      @(negedge clk);
    run_blocks('{frame, frame, frame}, SLOT);
    drain();

    // Read with clear_status, then read the cleared status
    cleared = frame;
    cleared.clear_status = 1'b1;
    read_status(cleared);
    drain();

    // Send the third of three blocks one cycle later in each trial, counted from
    // stage 1's last capture of the first, so that the first accepted offset is
    // the earliest cycle at which bank A is free. Start from an even block count
    // so that the waiting second block sits in bank B.
    other = make_frame(64, 3'b111, 12, 3, 'h2c00);
    configure(frame);
    if (blocks_since_reset % 2 != 0) begin
      feed(64, 1);
      drain();
    end
    expected = blocks_finished;
    for (offset = TURN_FIRST_OFFSET; offset <= TURN_LAST_OFFSET; offset++) begin
      bank_turn_trial(frame, other, offset, discarded);
      expected += discarded ? 2 : 3;
      if (!discarded)
        break;
    end
    if (offset == TURN_FIRST_OFFSET || offset > TURN_LAST_OFFSET)
      fail($sformatf("bench schedule: the offsets %0d to %0d do not straddle the bank's release",
                     TURN_FIRST_OFFSET, TURN_LAST_OFFSET));

    // Repeat the first accepted offset with the waiting block in bank A
    bank_turn_trial(frame, other, offset, discarded);
    expected += discarded ? 2 : 3;
    end_checks();
    if (blocks_finished != expected)
      fail($sformatf("%0d of %0d blocks finished", blocks_finished, expected));
  endtask

  task automatic test_saturation();
    frame_t frames[$];
    sat_point_t point;
    watchdog_ns = 0.9e6 * (period_ns / 7.272);
    set_stimulus(STIM_FULL_SCALE);
    frames = '{make_frame(64, 3'b111, 0, 0, 'hffff), make_frame(64, 3'b111, 0, 0, 'hffff),
               make_frame(64, 3'b111, 0, 0, 'h0000), make_frame(64, 3'b111, 1, 15, 'h8000),
               make_frame(64, 3'b111, 0, 1, 'h0001)};
    configure(frames[0]);
    run_blocks(frames, SLOT);
    end_checks();
    for (int index = 0; index < SAT_POINTS; index++) begin
      point = sat_point_t'(index);
      $display("saturation point %s reached %0d times", point.name(), model.sat_count[point]);
      if (model.sat_count[point] == 0)
        fail($sformatf("the stimulus never reaches saturation point %s", point.name()));
    end
  endtask

  task automatic test_random();
    frame_t frames[$];
    frame_t frame;
    int lengths[8];
    int swap;
    watchdog_ns = 2.4e6 * (period_ns / 7.272);
    set_stimulus(STIM_SOURCES);

    // Draw rising lengths from below the minimum up to 256, with one shorter block
    foreach (lengths[i])
      lengths[i] = int'(random_word() % 256);
    lengths.sort();
    swap = lengths[5];
    lengths[5] = lengths[1];
    lengths[1] = swap;

    // Draw the other settings per block
    for (int i = 0; i < 8; i++) begin
      frame = FRAME_RESET;
      frame.len_m1 = 8'(lengths[i]);
      frame.enable = (random_word() % 2 == 0) ? 3'b111 : 3'(random_word() % 8);
      for (int s = 0; s < STAGES; s++) begin
        frame.mu_w[s] = 4'(6 + random_word() % 9);
        frame.mu_c[s] = 4'(2 + random_word() % 9);
      end
      frame.modulus = 16'('h1000 + random_word() % 'h3000);
      frames.push_back(frame);
    end
    configure(frames[0]);
    run_blocks(frames, SLOT);
    end_checks();
    if (blocks_finished != frames.size())
      fail($sformatf("%0d of %0d blocks finished", blocks_finished, frames.size()));
  endtask

  initial begin
    int seed;
    model = new();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) | 32'd1;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "short": test_short();
      "length": test_length();
      "enable": test_enable();
      "config": test_config();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "overrun": test_overrun();
      "saturation": test_saturation();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
