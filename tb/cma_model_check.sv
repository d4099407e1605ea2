// Reference model checks

`timescale 1ns / 1ps

module cma_model_check;
  import cma_model_pkg::*;

  cma_model model;
  int errors = 0;

  task automatic expect_value(string what, longint got, longint want);
    if (got !== want) begin
      errors++;
      $display("MODEL FAIL %s: got %0d, expected %0d", what, got, want);
    end
  endtask

  task automatic clear_inputs();
    for (int n = 0; n < MAX_LEN; n++) begin
      for (int b = 0; b < BRANCHES; b++) begin
        model.in_i[n][b] = 0;
        model.in_q[n][b] = 0;
        model.x_i[n][b] = 0;
        model.x_q[n][b] = 0;
      end
    end
  endtask

  initial begin
    frame_t frame;
    longint y_i;
    longint y_q;
    int earlier[SAT_POINTS];

    model = new();

    // Check rounding half up and the clamps
    $display("model check: rounding and saturation");
    expect_value("rnd(3, 1)", model.rnd(3, 1), 2);
    expect_value("rnd(-3, 1)", model.rnd(-3, 1), -1);
    expect_value("rnd(-1, 1)", model.rnd(-1, 1), 0);
    expect_value("rnd(1, 1)", model.rnd(1, 1), 1);
    expect_value("rnd(-12, 3)", model.rnd(-12, 3), -1);
    expect_value("sat12(2048)", model.sat_bits(2048, 12), 2047);
    expect_value("sat12(-2049)", model.sat_bits(-2049, 12), -2048);
    expect_value("sat16(40000)", model.sat_bits(40000, 16), 32767);
    expect_value("sat16(-32769)", model.sat_bits(-32769, 16), -32768);
    frame = FRAME_RESET;
    frame.len_m1 = 8'd10;
    expect_value("length of len_m1 = 10", block_length(frame), 64);
    frame.len_m1 = 8'd255;
    expect_value("length of len_m1 = 255", block_length(frame), 256);

    // Check y(n) = x_0(n) in Q2.14 with the unit weight and an empty history
    $display("model check: unit weight");
    clear_inputs();
    model.reset();
    model.x_i[0][0] = -2048;
    model.x_q[0][0] = 2047;
    model.x_i[0][1] = 1000;
    model.x_i[1][0] = 5;
    model.x_q[1][0] = -7;
    model.w_i[0][0][1] = 16384;
    model.filter(0, 0);
    y_i = model.y_i;
    y_q = model.y_q;
    expect_value("y_I(0), tap 1 history empty", y_i, -16384);
    expect_value("y_Q(0), tap 1 history empty", y_q, 16376);
    model.w_i[0][0][1] = 0;
    model.filter(0, 1);
    y_i = model.y_i;
    y_q = model.y_q;
    expect_value("y_I(1)", y_i, 40);
    expect_value("y_Q(1)", y_q, -56);

    // Check a block at the modulus, where the CMA error is zero
    $display("model check: canceller with zero CMA error");
    clear_inputs();
    model.reset();
    for (int n = 0; n < 64; n++) begin
      for (int b = 0; b < BRANCHES; b++)
        model.in_i[n][b] = 1024;
    end
    frame = FRAME_RESET;
    frame.enable = 3'b001;
    frame.modulus = 16'd4096;
    model.run_block(frame);
    expect_value("w_I[0][0] after the adapt pass", model.w_i[0][0][0], 16384);
    expect_value("cap_I(0)", model.cap_i[0][0], 1024);
    expect_value("cap_Q(0)", model.cap_q[0][0], 0);
    expect_value("cap_I(63)", model.cap_i[0][63], 1024);
    expect_value("r_I[0](0)", model.res_i[0][0], 1024);
    expect_value("r_I[3](0)", model.res_i[0][3], 1024);
    expect_value("r_I[0](1)", model.res_i[1][0], 1016);
    expect_value("r_I[2](2)", model.res_i[2][2], 1008);
    expect_value("r_I[1](3)", model.res_i[3][1], 1000);
    expect_value("r_Q[1](3)", model.res_q[3][1], 0);
    expect_value("stage 2 capture off", model.cap_on[1], 0);

    // Check the clamps of y, the captured sample, m and e
    $display("model check: saturation points");
    clear_inputs();
    model.reset();
    model.w_i[0][0][0] = 32767;
    model.w_i[0][1][0] = 32767;
    model.x_i[0][0] = 2047;
    model.x_i[0][1] = 2047;
    foreach (earlier[point])
      earlier[point] = model.sat_count[point];
    model.filter(0, 0);
    y_i = model.y_i;
    y_q = model.y_q;
    expect_value("y_I clamped", y_i, 32767);
    expect_value("y clamps counted", model.sat_count[SAT_Y] - earlier[SAT_Y], 1);
    model.in_i[0][0] = 2047;
    model.in_i[0][1] = 2047;
    expect_value("cap_I clamped", model.sat(model.rnd(y_i, 3), 12, SAT_CAP), 2047);
    expect_value("m clamped high", model.sat(model.rnd(2 * 32767 * 32767, 14), 16, SAT_M), 32767);
    expect_value("m clamped low", model.sat(model.rnd(-(65535 <<< 14), 14), 16, SAT_M), -32768);
    expect_value("e_I clamped", model.sat(model.rnd(32767 * 32767, 14), 16, SAT_E), 32767);

    // Check the weight clamp through one adapt step at mu_w = 0
    clear_inputs();
    model.reset();
    model.w_i[0][0][0] = 30000;
    model.w_i[0][1][0] = -10000;
    model.x_i[0][0] = -2048;
    model.x_i[0][1] = -2048;
    earlier[SAT_W] = model.sat_count[SAT_W];
    model.adapt_pass(0, 1, 0, 0);
    expect_value("w_I[0][0] after one step", model.w_i[0][0][0], 198);
    expect_value("w_I[1][0] clamped", model.w_i[0][1][0], -32768);
    expect_value("w_Q[1][0] unchanged", model.w_q[0][1][0], 0);
    expect_value("w_I[2][0] unchanged", model.w_i[0][2][0], 0);
    expect_value("weight clamps counted", model.sat_count[SAT_W] - earlier[SAT_W], 1);

    // Check the initial weights after a skipped block
    $display("model check: re-enable");
    model.w_i[1][2][1] = 77;
    model.c_q[1][3] = -5;
    frame = FRAME_RESET;
    frame.enable = 3'b101;
    clear_inputs();
    model.run_block(frame);
    expect_value("weights kept while skipped", model.w_i[1][2][1], 77);
    frame.enable = 3'b111;
    model.run_block(frame);
    expect_value("w_I[0][0] reloaded", model.w_i[1][0][0], 16384);
    expect_value("w_I[2][1] reloaded", model.w_i[1][2][1], 0);
    expect_value("c_Q[3] reloaded", model.c_q[1][3], 0);

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL, %0d errors", errors);
    $finish;
  end

endmodule
