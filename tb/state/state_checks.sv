// Internal state checks

`timescale 1ns / 1ps

// Weights and coefficients under the core reset
// The reset asserts asynchronously, so the registers must read their initial
// values a moment after it falls, before any clock edge can load them.
module pe_reset_check #(
  parameter int unsigned INDEX = 0
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [5:0][31:0]        weight,
  input logic signed [1:0][15:0] c_i,
  input logic signed [1:0][15:0] c_q
);

  localparam logic [15:0] UNIT = 16'd16384;
  localparam logic [5:0][31:0] WEIGHT_INITIAL = {160'd0, (INDEX == 0) ? UNIT : 16'd0, 16'd0};
  localparam realtime SETTLE_NS = 0.01;

  string name = $sformatf("%m");
  int resets = 0;
  int adapted = 0;
  int checks = 0;

  function automatic bit initial_state();
    return weight === WEIGHT_INITIAL && c_i === '0 && c_q === '0;
  endfunction

  task automatic check(string when);
    checks++;
    if (weight !== WEIGHT_INITIAL)
      $error("FAIL %s: weights %h %s", name, weight, when);
    for (int j = 0; j < 2; j++) begin
      if (c_i[j] !== '0)
        $error("FAIL %s: coefficient c_i[%0d] is %h %s", name, j, c_i[j], when);
      if (c_q[j] !== '0)
        $error("FAIL %s: coefficient c_q[%0d] is %h %s", name, j, c_q[j], when);
    end
  endtask

  // Check just after the fall, counting resets that meet adapted values
  always @(negedge rst_n) begin
    bit moved;
    moved = !$isunknown({weight, c_i, c_q}) && !initial_state();
    #(SETTLE_NS);
    resets++;
    if (moved)
      adapted++;
    check("just after the core reset fell");
  end

  // Check again at every falling clock edge while the reset is held
  always @(negedge clk)
    if (rst_n === 1'b0)
      check("while the core reset is held");

  final begin
    $display("state check %m: %0d core resets, %0d of them after adaptation, %0d checks", resets,
             adapted, checks);
    if (adapted == 0 && $test$plusargs("reset_after_adaptation"))
      $error("FAIL %m: no core reset came after the weights or coefficients had adapted");
  end

endmodule

// Tap line shifts
// The tap line takes one sample per slot and no slot is shorter than the
// 24-cycle apply slot, so its gated clock never runs twice within 24 cycles.
module tap_shift_check (
  input logic clk,
  input logic gclk,
  input logic scan_en
);

  localparam int APPLY_SLOT = 24;

  int cycle = 0;
  int last_shift = -APPLY_SLOT;
  int shifts = 0;
  int closest = 1 << 30;

  always @(negedge clk)
    cycle++;

  always @(posedge gclk) begin
    if (gclk === 1'b1 && scan_en === 1'b0) begin
      if (cycle - last_shift < APPLY_SLOT)
        $error("FAIL %m: the tap line shifted again after %0d cycles, within one %0d-cycle apply slot",
               cycle - last_shift, APPLY_SLOT);
      if (shifts > 0 && cycle - last_shift < closest)
        closest = cycle - last_shift;
      last_shift = cycle;
      shifts++;
    end
  end

  final begin
    $display("state check %m: %0d shifts, the closest %0d cycles apart", shifts, closest);
    if (shifts < 2)
      $error("FAIL %m: the tap line shifted %0d times, too few to judge", shifts);
  end

endmodule

// Block waiting behind stages 2 and 3
// A later stage gets at most one block per block time of the stage before
// it, and lengths never fall while blocks are in flight, so its next bank
// fills at the earliest in the cycle in which it returns to idle.
module stage_pace_check #(
  parameter int unsigned STAGE = 0
) (
  input logic clk,
  input logic rst_n,
  input logic bank_full,
  input logic running,
  input logic take
);

  int takes = 0;
  int waiting = 0;
  logic was_running = 1'b0;

  always @(posedge clk) begin
    if (STAGE > 0 && rst_n === 1'b1) begin
      if (running === 1'b1 && bank_full === 1'b1)
        $error("FAIL %m: stage %0d has a complete block waiting while it is busy", STAGE + 1);
      if (take === 1'b1) begin
        takes++;
        if (was_running === 1'b1)
          waiting++;
      end
    end
    was_running = running;
  end

  final
    if (STAGE > 0)
      $display("state check %m: stage %0d took %0d blocks, %0d of them in its first idle cycle",
               STAGE + 1, takes, waiting);

endmodule

bind pe pe_reset_check #(.INDEX(INDEX)) u_reset_check (.*);
bind tap_line tap_shift_check u_shift_check (.*);
bind stage_seq stage_pace_check #(.STAGE(STAGE)) u_pace_check (.*);
