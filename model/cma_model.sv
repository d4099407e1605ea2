// Canceller reference model

package cma_model_pkg;

  localparam int STAGES = 3;
  localparam int BRANCHES = 4;
  localparam int TAPS = 3;
  localparam int MAX_LEN = 256;

  // Configuration frame of the ring, bit 0 first on the wire
  typedef struct packed {
    logic [11:0]     reserved;
    logic            clear_status;
    logic [15:0]     modulus;
    logic [2:0][3:0] mu_c;
    logic [2:0][3:0] mu_w;
    logic [2:0]      enable;
    logic [7:0]      len_m1;
  } frame_t;

  localparam frame_t FRAME_RESET = '{
    reserved: 12'd0,
    clear_status: 1'b0,
    modulus: 16'h2000,
    mu_c: {4'd5, 4'd5, 4'd5},
    mu_w: {4'd10, 4'd10, 4'd10},
    enable: 3'b111,
    len_m1: 8'd63
  };

  // Saturation points, counted for stimulus coverage
  typedef enum int {
    SAT_Y,
    SAT_M,
    SAT_E,
    SAT_W,
    SAT_CAP,
    SAT_R,
    SAT_C,
    SAT_POINTS
  } sat_point_t;

  function automatic int block_length(frame_t frame);
    if (frame.len_m1 < 8'd63)
      return 64;
    return int'(frame.len_m1) + 1;
  endfunction

  class cma_model;

    // Block in and out, I and Q of every branch in Q1.11
    int in_i[MAX_LEN][BRANCHES];
    int in_q[MAX_LEN][BRANCHES];
    int cap_i[STAGES][MAX_LEN];
    int cap_q[STAGES][MAX_LEN];
    bit cap_on[STAGES];
    int res_i[MAX_LEN][BRANCHES];
    int res_q[MAX_LEN][BRANCHES];

    // Stage state carried from block to block
    int w_i[STAGES][BRANCHES][TAPS];
    int w_q[STAGES][BRANCHES][TAPS];
    int c_i[STAGES][BRANCHES];
    int c_q[STAGES][BRANCHES];
    bit skipped[STAGES];

    int sat_count[SAT_POINTS];

    // Working copy of the block inside one stage, and the filter output
    int x_i[MAX_LEN][BRANCHES];
    int x_q[MAX_LEN][BRANCHES];
    // Keep the accumulators in an array (I, Q). As scalars, one simulator's
    // lifetime optimization replaced them by their initial value after the loop.
    longint acc[2];
    longint y_i;
    longint y_q;

    function new();
      reset();
      foreach (sat_count[point])
        sat_count[point] = 0;
    endfunction

    function void reset();
      for (int stage = 0; stage < STAGES; stage++)
        load_initial(stage);
    endfunction

    function void load_initial(int stage);
      for (int b = 0; b < BRANCHES; b++) begin
        for (int k = 0; k < TAPS; k++) begin
          w_i[stage][b][k] = 0;
          w_q[stage][b][k] = 0;
        end
        c_i[stage][b] = 0;
        c_q[stage][b] = 0;
      end
      w_i[stage][0][0] = 16384;
      skipped[stage] = 0;
    endfunction

    // Copy the block input and the carried stage state into a second model
    function cma_model copy();
      cma_model twin;
      twin = new();
      twin.in_i = in_i;
      twin.in_q = in_q;
      twin.w_i = w_i;
      twin.w_q = w_q;
      twin.c_i = c_i;
      twin.c_q = c_q;
      twin.skipped = skipped;
      twin.sat_count = sat_count;
      return twin;
    endfunction

    function longint rnd(longint value, int shift);
      return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function longint sat_bits(longint value, int bits);
      longint high;
      longint low;
      high = (64'sd1 <<< (bits - 1)) - 1;
      low = -(64'sd1 <<< (bits - 1));
      if (value > high)
        return high;
      if (value < low)
        return low;
      return value;
    endfunction

    function longint sat(longint value, int bits, sat_point_t point);
      longint result;
      result = sat_bits(value, bits);
      if (result != value)
        sat_count[point]++;
      return result;
    endfunction

    // Add with the 36-bit accumulator clamp
    function longint acc_add(longint left, longint right);
      return sat_bits(left + right, 36);
    endfunction

    function longint tap_i(int n, int b, int k);
      if (n - k < 0)
        return 0;
      return 16 * longint'(x_i[n - k][b]);
    endfunction

    function longint tap_q(int n, int b, int k);
      if (n - k < 0)
        return 0;
      return 16 * longint'(x_q[n - k][b]);
    endfunction

    function void filter(int stage, int n);
      acc[0] = 0;
      acc[1] = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        for (int k = 0; k < TAPS; k++) begin
          acc[0] = acc_add(acc[0], w_i[stage][b][k] * tap_i(n, b, k));
          acc[0] = acc_add(acc[0], -(w_q[stage][b][k] * tap_q(n, b, k)));
          acc[1] = acc_add(acc[1], w_i[stage][b][k] * tap_q(n, b, k));
          acc[1] = acc_add(acc[1], w_q[stage][b][k] * tap_i(n, b, k));
        end
      end
      y_i = sat(rnd(acc[0], 15), 16, SAT_Y);
      y_q = sat(rnd(acc[1], 15), 16, SAT_Y);
    endfunction

    function void adapt_pass(int stage, int length, int mu_w, int modulus);
      longint power;
      longint error_m;
      longint e_i;
      longint e_q;
      longint g_i;
      longint g_q;
      for (int n = 0; n < length; n++) begin
        filter(stage, n);

        // Compute the modulus error and the CMA error
        power = acc_add(y_i * y_i, y_q * y_q);
        error_m = sat(rnd(acc_add(power, -(longint'(modulus) <<< 14)), 14), 16, SAT_M);
        e_i = sat(rnd(y_i * error_m, 14), 16, SAT_E);
        e_q = sat(rnd(y_q * error_m, 14), 16, SAT_E);

        // Move every weight against e conj(x)
        for (int b = 0; b < BRANCHES; b++) begin
          for (int k = 0; k < TAPS; k++) begin
            g_i = acc_add(e_i * tap_i(n, b, k), e_q * tap_q(n, b, k));
            g_q = acc_add(e_q * tap_i(n, b, k), -(e_i * tap_q(n, b, k)));
            w_i[stage][b][k] = int'(sat(acc_add(w_i[stage][b][k], -rnd(g_i, 15 + mu_w)), 16, SAT_W));
            w_q[stage][b][k] = int'(sat(acc_add(w_q[stage][b][k], -rnd(g_q, 15 + mu_w)), 16, SAT_W));
          end
        end
      end
    endfunction

    function void apply_pass(int stage, int length, int mu_c);
      longint q_i;
      longint q_q;
      longint r_i;
      longint r_q;
      longint h_i;
      longint h_q;
      for (int n = 0; n < length; n++) begin
        filter(stage, n);
        cap_i[stage][n] = int'(sat(rnd(y_i, 3), 12, SAT_CAP));
        cap_q[stage][n] = int'(sat(rnd(y_q, 3), 12, SAT_CAP));

        // Subtract the replica, then update the coefficient
        for (int b = 0; b < BRANCHES; b++) begin
          q_i = acc_add(c_i[stage][b] * y_i, -(c_q[stage][b] * y_q));
          q_q = acc_add(c_i[stage][b] * y_q, c_q[stage][b] * y_i);
          r_i = sat(x_i[n][b] - rnd(q_i, 17), 12, SAT_R);
          r_q = sat(x_q[n][b] - rnd(q_q, 17), 12, SAT_R);
          h_i = acc_add(16 * r_i * y_i, 16 * r_q * y_q);
          h_q = acc_add(16 * r_q * y_i, -(16 * r_i * y_q));
          c_i[stage][b] = int'(sat(acc_add(c_i[stage][b], rnd(h_i, 15 + mu_c)), 16, SAT_C));
          c_q[stage][b] = int'(sat(acc_add(c_q[stage][b], rnd(h_q, 15 + mu_c)), 16, SAT_C));
          res_i[n][b] = int'(r_i);
          res_q[n][b] = int'(r_q);
        end
      end
    endfunction

    // Run one block through all three stages with the settings of its tag
    function void run_block(frame_t frame);
      int length;
      length = block_length(frame);
      for (int n = 0; n < length; n++) begin
        for (int b = 0; b < BRANCHES; b++) begin
          res_i[n][b] = in_i[n][b];
          res_q[n][b] = in_q[n][b];
        end
      end

      for (int stage = 0; stage < STAGES; stage++) begin
        for (int n = 0; n < length; n++) begin
          for (int b = 0; b < BRANCHES; b++) begin
            x_i[n][b] = res_i[n][b];
            x_q[n][b] = res_q[n][b];
          end
        end
        cap_on[stage] = frame.enable[stage];
        if (!frame.enable[stage]) begin
          skipped[stage] = 1;
          continue;
        end

        // Restart from the initial weights after a skipped block
        if (skipped[stage])
          load_initial(stage);
        adapt_pass(stage, length, int'(frame.mu_w[stage]), int'(frame.modulus));
        apply_pass(stage, length, int'(frame.mu_c[stage]));
      end
    endfunction

  endclass

endpackage
