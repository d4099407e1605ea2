// Processing element

module pe #(
  parameter int unsigned INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  active,
  input  logic                  init,
  input  logic                  op_filt,
  input  logic                  op_upd,
  input  logic                  op_canq,
  input  logic                  op_canh,
  input  logic                  op_pw,
  input  logic                  op_err,
  input  logic                  op_quad,
  input  logic                  op_first,
  input  logic [2:0]            op_index,
  input  logic [3:0]            mu_w,
  input  logic [3:0]            mu_c,
  input  logic [5:0][23:0]      x_taps,
  input  logic [31:0]           y,
  input  logic [31:0]           e,
  input  logic [15:0]           m,
  output logic [35:0]           acc_i,
  output logic [35:0]           acc_q,
  output logic [31:0]           prod_a,
  output logic [31:0]           prod_b,
  output logic [47:0]           res
);

  localparam logic signed [15:0] UNIT = 16'sd16384;

  // Clock gates
  logic data_clk;
  logic weight_clk;
  logic coef_clk;
  logic weight_write;
  logic coef_write;

  clock_gate u_cg_data (.clk(clk), .enable(active), .scan_en(scan_en), .gclk(data_clk));
  clock_gate u_cg_weight (.clk(clk), .enable(weight_write), .scan_en(scan_en), .gclk(weight_clk));
  clock_gate u_cg_coef (.clk(clk), .enable(coef_write), .scan_en(scan_en), .gclk(coef_clk));

  // Operation pipeline
  logic       filt_1;
  logic       upd_1;
  logic       canq_1;
  logic       canh_1;
  logic       quad_1;
  logic       first_1;
  logic       slot_1;
  logic       filt_2;
  logic       upd_2;
  logic       canq_2;
  logic       canh_2;
  logic       quad_2;
  logic       first_2;
  logic       slot_2;
  logic       upd_3;
  logic       canh_3;
  logic       quad_3;
  logic       slot_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filt_1 <= 1'b0;
      upd_1 <= 1'b0;
      canq_1 <= 1'b0;
      canh_1 <= 1'b0;
      quad_1 <= 1'b0;
      first_1 <= 1'b0;
      slot_1 <= 1'b0;
      filt_2 <= 1'b0;
      upd_2 <= 1'b0;
      canq_2 <= 1'b0;
      canh_2 <= 1'b0;
      quad_2 <= 1'b0;
      first_2 <= 1'b0;
      slot_2 <= 1'b0;
      upd_3 <= 1'b0;
      canh_3 <= 1'b0;
      quad_3 <= 1'b0;
      slot_3 <= 1'b0;
    end
    else begin
      filt_1 <= op_filt;
      upd_1 <= op_upd;
      canq_1 <= op_canq;
      canh_1 <= op_canh;
      quad_1 <= op_quad;
      first_1 <= op_first;
      slot_1 <= op_index[0];
      filt_2 <= filt_1;
      upd_2 <= upd_1;
      canq_2 <= canq_1;
      canh_2 <= canh_1;
      quad_2 <= quad_1;
      first_2 <= first_1;
      slot_2 <= slot_1;
      upd_3 <= upd_2;
      canh_3 <= canh_2;
      quad_3 <= quad_2;
      slot_3 <= slot_2;
    end
  end

  // Weights and coefficients
  // The six weight pairs rotate through the head, which the filter and the
  // update read in tap order, so no read select or write decode is needed.
  logic [5:0][31:0] weight;
  logic signed [15:0] head_i;
  logic signed [15:0] head_q;
  logic signed [1:0][15:0] c_i;
  logic signed [1:0][15:0] c_q;
  logic signed [1:0][11:0] r_i;
  logic signed [1:0][11:0] r_q;

  // Select operands
  logic signed [15:0] x_i16;
  logic signed [15:0] x_q16;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic signed [15:0] left_a;
  logic signed [15:0] left_b;
  logic signed [15:0] right_a;
  logic signed [15:0] right_b;
  logic [23:0] x_branch;
  logic [0:0] coef_index;

  always_comb begin
    case (op_index)
      3'd0: x_branch = x_taps[0];
      3'd1: x_branch = x_taps[1];
      3'd2: x_branch = x_taps[2];
      3'd3: x_branch = x_taps[3];
      3'd4: x_branch = x_taps[4];
      3'd5: x_branch = x_taps[5];
      default: x_branch = 24'd0;
    endcase
  end

  assign x_i16 = {x_branch[23:12], 4'd0};
  assign x_q16 = {x_branch[11:0], 4'd0};
  assign y_i = y[31:16];
  assign y_q = y[15:0];
  assign e_i = e[31:16];
  assign e_q = e[15:0];
  assign coef_index = op_index[0];
  assign head_i = weight[0][31:16];
  assign head_q = weight[0][15:0];

  always_comb begin
    left_a = 16'sd0;
    left_b = 16'sd0;
    if (op_filt) begin
      left_a = head_i;
      left_b = head_q;
    end
    else if (op_upd) begin
      left_a = e_i;
      left_b = e_q;
    end
    else if (op_canq) begin
      left_a = c_i[coef_index];
      left_b = c_q[coef_index];
    end
    else if (op_canh) begin
      left_a = {r_i[coef_index], 4'd0};
      left_b = {r_q[coef_index], 4'd0};
    end
    else if (op_pw || op_err) begin
      left_a = y_i;
      left_b = y_q;
    end
  end

  always_comb begin
    if (op_err) begin
      right_a = m;
      right_b = m;
    end
    else if (op_filt || op_upd) begin
      right_a = op_quad ? x_q16 : x_i16;
      right_b = op_quad ? x_i16 : x_q16;
    end
    else if (op_pw) begin
      right_a = y_i;
      right_b = y_q;
    end
    else begin
      right_a = op_quad ? y_q : y_i;
      right_b = op_quad ? y_i : y_q;
    end
  end

  // Operand and product registers
  logic signed [15:0] operand_la;
  logic signed [15:0] operand_lb;
  logic signed [15:0] operand_ra;
  logic signed [15:0] operand_rb;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  logic signed [31:0] mult_a;
  logic signed [31:0] mult_b;

  always_ff @(posedge data_clk) begin
    operand_la <= left_a;
    operand_lb <= left_b;
    operand_ra <= right_a;
    operand_rb <= right_b;
    product_a <= mult_a;
    product_b <= mult_b;
  end

  mult16 u_mult_a (.a(operand_la), .b(operand_ra), .p(mult_a));
  mult16 u_mult_b (.a(operand_lb), .b(operand_rb), .p(mult_b));

  assign prod_a = product_a;
  assign prod_b = product_b;

  // Combine the two products
  // The conjugate forms (gradient terms) give A + B and B - A, the plain
  // complex product A - B and A + B.
  logic conj_2;
  logic signed [32:0] term_a;
  logic signed [32:0] term_b;
  logic signed [32:0] term;

  assign conj_2 = upd_2 | canh_2;
  assign term_a = (quad_2 && conj_2) ? -33'(product_a) : 33'(product_a);
  assign term_b = (!quad_2 && !conj_2) ? -33'(product_b) : 33'(product_b);
  assign term = term_a + term_b;

  // Accumulate
  // The sums are bounded by 12 products of at most 2^30, so the 36-bit
  // accumulators never reach their limits and need no clamp.
  logic signed [35:0] acc_base;
  logic signed [35:0] acc_next;

  assign acc_base = (filt_2 && !first_2) ? (quad_2 ? acc_q : acc_i) : 36'sd0;
  assign acc_next = acc_base + 36'(term);

  always_ff @(posedge data_clk) begin
    if ((filt_2 || upd_2 || canh_2) && !quad_2) begin
      acc_i <= acc_next;
    end
    if ((filt_2 || upd_2 || canh_2) && quad_2) begin
      acc_q <= acc_next;
    end
  end

  // Residual of an owned branch, from x(n-1) of the tap line
  logic [23:0] x_res;
  logic signed [11:0] x_part;
  logic signed [15:0] replica;
  logic signed [16:0] difference;
  logic signed [11:0] residual;
  logic [0:0] res_index_2;
  logic signed [32:0] replica_sum;

  assign res_index_2 = slot_2;
  assign x_res = res_index_2 ? x_taps[4] : x_taps[1];
  assign x_part = quad_2 ? x_res[11:0] : x_res[23:12];
  assign replica_sum = term + 33'sd65536;
  assign replica = 16'(replica_sum >>> 17);
  assign difference = 17'(x_part) - 17'(replica);
  assign residual = (difference > 17'sd2047) ? 12'sd2047 : ((difference < -17'sd2048) ? -12'sd2048 : difference[11:0]);

  always_ff @(posedge data_clk) begin
    for (int j = 0; j < 2; j++) begin
      if (canq_2 && res_index_2 == j[0:0] && !quad_2) begin
        r_i[j] <= residual;
      end
      if (canq_2 && res_index_2 == j[0:0] && quad_2) begin
        r_q[j] <= residual;
      end
    end
  end

  assign res = {r_i[0], r_q[0], r_i[1], r_q[1]};

  // Round the gradient by its step and update
  logic signed [35:0] grad;
  logic signed [18:0] grad_scaled;
  logic signed [18:0] grad_shifted;
  logic signed [18:0] grad_plus;
  logic signed [17:0] grad_rounded;
  logic [3:0] step;
  logic [0:0] coef_index_3;
  logic signed [15:0] base;
  logic signed [18:0] updated;
  logic signed [15:0] clamped;

  assign grad = quad_3 ? acc_q : acc_i;
  assign step = upd_3 ? mu_w : mu_c;
  assign grad_scaled = 19'(grad >>> 14);
  assign grad_shifted = grad_scaled >>> step;
  assign grad_plus = grad_shifted + 19'sd1;
  assign grad_rounded = 18'(grad_plus >>> 1);
  assign coef_index_3 = slot_3;
  assign base = upd_3 ? (quad_3 ? head_q : head_i) : (quad_3 ? c_q[coef_index_3] : c_i[coef_index_3]);
  assign updated = upd_3 ? (19'(base) - 19'(grad_rounded)) : (19'(base) + 19'(grad_rounded));
  assign clamped = (updated > 19'sd32767) ? 16'sh7fff : ((updated < -19'sd32768) ? 16'sh8000 : updated[15:0]);

  // Rotate after the second product of each filter tap, and write each
  // updated pair at the tail once its Q half is ready
  logic rotate_filt;
  logic rotate_upd;
  logic signed [15:0] upd_hold;
  logic [5:0][31:0] weight_init;

  assign rotate_filt = op_filt && op_quad;
  assign rotate_upd = upd_3 && quad_3;
  assign weight_write = rotate_filt || rotate_upd || init;
  assign coef_write = canh_3 || init;
  assign weight_init = {160'd0, (INDEX == 0) ? UNIT : 16'sd0, 16'sd0};

  always_ff @(posedge data_clk) begin
    if (upd_3 && !quad_3) begin
      upd_hold <= clamped;
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= weight_init;
    end
    else if (init) begin
      weight <= weight_init;
    end
    else begin
      weight[4:0] <= weight[5:1];
      weight[5] <= rotate_upd ? {upd_hold, clamped} : weight[0];
    end
  end

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_i <= '0;
      c_q <= '0;
    end
    else if (init) begin
      c_i <= '0;
      c_q <= '0;
    end
    else begin
      for (int j = 0; j < 2; j++) begin
        if (canh_3 && coef_index_3 == j[0:0] && !quad_3) begin
          c_i[j] <= clamped;
        end
        if (canh_3 && coef_index_3 == j[0:0] && quad_3) begin
          c_q[j] <= clamped;
        end
      end
    end
  end

  // A weight update still in flight when the next filter reads the weights
  // would mix two samples' weights into one output.
  assert property (@(posedge clk) (op_filt && op_first && !op_quad) |-> !(upd_1 || upd_2 || upd_3));

endmodule
