// Partial sum combiner and CMA error

module pe_combine
  import cma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  active,
  input  logic [PES-1:0][35:0]  acc_i,
  input  logic [PES-1:0][35:0]  acc_q,
  input  logic [31:0]           prod_a,
  input  logic [31:0]           prod_b,
  input  logic [15:0]           modulus,
  input  logic                  load_y,
  input  logic                  load_y_direct,
  input  logic                  load_y_copies,
  input  logic                  load_cap,
  input  logic                  load_m,
  input  logic                  load_e,
  output logic [PES-1:0][31:0]  y_copy,
  output logic [PES-1:0][31:0]  e_copy,
  output logic [15:0]           m_copy,
  output logic [23:0]           cap_data
);

  logic gclk;

  clock_gate u_cg_comb (.clk(clk), .enable(active), .scan_en(scan_en), .gclk(gclk));

  // Sum the partial results into y
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  assign sum_i = acc_i[0] + acc_i[1] + 36'sd16384;
  assign sum_q = acc_q[0] + acc_q[1] + 36'sd16384;
  assign y_i = clamp16(21'(sum_i >>> 15));
  assign y_q = clamp16(21'(sum_q >>> 15));

  // Modulus error from the y x y products of PE 0
  logic signed [33:0] power_error;
  logic signed [15:0] m_next;

  assign power_error = 34'(signed'(prod_a)) + 34'(signed'(prod_b)) - {4'd0, modulus, 14'd0} + 34'sd8192;
  assign m_next = clamp16(21'(power_error >>> 14));

  // CMA error from the y x m products of PE 0
  logic signed [32:0] err_sum_i;
  logic signed [32:0] err_sum_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;

  assign err_sum_i = 33'(signed'(prod_a)) + 33'sd8192;
  assign err_sum_q = 33'(signed'(prod_b)) + 33'sd8192;
  assign e_i = clamp16(21'(err_sum_i >>> 14));
  assign e_q = clamp16(21'(err_sum_q >>> 14));

  // Captured sample, rounded to 12 bits
  logic [31:0] y_hold;
  logic signed [16:0] cap_sum_i;
  logic signed [16:0] cap_sum_q;
  logic signed [11:0] cap_i;
  logic signed [11:0] cap_q;

  assign cap_sum_i = 17'(signed'(y_hold[31:16])) + 17'sd4;
  assign cap_sum_q = 17'(signed'(y_hold[15:0])) + 17'sd4;
  assign cap_i = clamp12(14'(cap_sum_i >>> 3));
  assign cap_q = clamp12(14'(cap_sum_q >>> 3));

  // Registers and copies for each PE
  always_ff @(posedge gclk) begin
    if (load_y) begin
      y_hold <= {y_i, y_q};
    end
    if (load_y_direct) begin
      y_copy[0] <= {y_i, y_q};
    end
    for (int k = 0; k < PES; k++) begin
      if (load_y_copies) begin
        y_copy[k] <= y_hold;
      end
      if (load_e) begin
        e_copy[k] <= {e_i, e_q};
      end
    end
    if (load_m) begin
      m_copy <= m_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_data <= 24'd0;
    end
    else if (load_cap) begin
      cap_data <= {cap_i, cap_q};
    end
  end

  function automatic logic signed [15:0] clamp16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] clamp12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sh7ff;
    end
    if (value < -14'sd2048) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

endmodule
