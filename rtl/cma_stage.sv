// Canceller stage

module cma_stage
  import cma_pkg::*;
#(
  parameter int unsigned STAGE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        up_valid,
  input  logic        up_first,
  input  cfg_t        up_tag,
  input  logic [95:0] up_data,
  output logic        dn_valid,
  output logic        dn_first,
  output cfg_t        dn_tag,
  output logic [95:0] dn_data,
  output logic        cap_valid,
  output logic [23:0] cap_data,
  output logic        busy,
  output logic        drop,
  output logic        overrun
);

  // Bank control and memories
  logic        bank_full;
  cfg_t        bank_tag;
  logic        bank_idle;
  logic        take;
  logic        done;
  logic        rd_req;
  logic [7:0]  rd_addr;
  logic [95:0] rd_data;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [95:0] din;
  logic [95:0] a_dout;
  logic [95:0] b_dout;

  bank_ctrl u_bank_ctrl (
    .clk      (clk),
    .rst_n    (rst_n),
    .up_valid (up_valid),
    .up_first (up_first),
    .up_tag   (up_tag),
    .up_data  (up_data),
    .take     (take),
    .done     (done),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .full     (bank_full),
    .full_tag (bank_tag),
    .rd_data  (rd_data),
    .idle     (bank_idle),
    .drop     (drop),
    .overrun  (overrun),
    .a_men    (a_men),
    .a_wen    (a_wen),
    .a_ren    (a_ren),
    .a_addr   (a_addr),
    .b_men    (b_men),
    .b_wen    (b_wen),
    .b_ren    (b_ren),
    .b_addr   (b_addr),
    .din      (din),
    .a_dout   (a_dout),
    .b_dout   (b_dout)
  );

  sram_256x48 u_bank_a_lo (.clk(clk), .men(a_men), .wen(a_wen), .ren(a_ren), .addr(a_addr), .din(din[95:48]), .dout(a_dout[95:48]));
  sram_256x48 u_bank_a_hi (.clk(clk), .men(a_men), .wen(a_wen), .ren(a_ren), .addr(a_addr), .din(din[47:0]), .dout(a_dout[47:0]));
  sram_256x48 u_bank_b_lo (.clk(clk), .men(b_men), .wen(b_wen), .ren(b_ren), .addr(b_addr), .din(din[95:48]), .dout(b_dout[95:48]));
  sram_256x48 u_bank_b_hi (.clk(clk), .men(b_men), .wen(b_wen), .ren(b_ren), .addr(b_addr), .din(din[47:0]), .dout(b_dout[47:0]));

  // Sequencer
  logic                tap_shift;
  logic                tap_clear;
  logic [PES-1:0]      pe_active;
  logic [PES-1:0]      pe_init;
  logic [PES-1:0]      op_filt;
  logic [PES-1:0]      op_upd;
  logic [PES-1:0]      op_canq;
  logic [PES-1:0]      op_canh;
  logic [PES-1:0]      op_pw;
  logic [PES-1:0]      op_err;
  logic [PES-1:0]      op_quad;
  logic [PES-1:0]      op_first;
  logic [PES-1:0][2:0] op_index;
  logic [PES-1:0][3:0] mu_w;
  logic [PES-1:0][3:0] mu_c;
  logic                comb_active;
  logic                load_y;
  logic                load_y_direct;
  logic                load_y_copies;
  logic                load_cap;
  logic                load_m;
  logic                load_e;
  logic [15:0]         modulus;
  logic                dn_take;
  logic                dn_start;
  logic                pass_through;
  cfg_t                block_tag;
  logic                running;

  stage_seq #(.STAGE(STAGE)) u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .bank_full     (bank_full),
    .bank_tag      (bank_tag),
    .take          (take),
    .done          (done),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .tap_shift     (tap_shift),
    .tap_clear     (tap_clear),
    .pe_active     (pe_active),
    .pe_init       (pe_init),
    .op_filt       (op_filt),
    .op_upd        (op_upd),
    .op_canq       (op_canq),
    .op_canh       (op_canh),
    .op_pw         (op_pw),
    .op_err        (op_err),
    .op_quad       (op_quad),
    .op_first      (op_first),
    .op_index      (op_index),
    .mu_w          (mu_w),
    .mu_c          (mu_c),
    .comb_active   (comb_active),
    .load_y        (load_y),
    .load_y_direct (load_y_direct),
    .load_y_copies (load_y_copies),
    .load_cap      (load_cap),
    .load_m        (load_m),
    .load_e        (load_e),
    .modulus       (modulus),
    .cap_valid     (cap_valid),
    .dn_take       (dn_take),
    .dn_start      (dn_start),
    .pass_through  (pass_through),
    .block_tag     (block_tag),
    .running       (running)
  );

  // Tap line
  logic [95:0] col0;
  logic [95:0] col1;
  logic [95:0] col2;

  tap_line u_tap_line (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (tap_shift),
    .clear   (tap_clear),
    .x_in    (rd_data),
    .col0    (col0),
    .col1    (col1),
    .col2    (col2)
  );

  // Processing elements
  // Each PE takes x(n), x(n-1) and x(n-2) of its own two branches, in the
  // order of its weights.
  logic [PES-1:0][35:0] acc_i;
  logic [PES-1:0][35:0] acc_q;
  logic [31:0]          prod_a;
  logic [31:0]          prod_b;
  logic [PES-1:0][31:0] y_copy;
  logic [PES-1:0][31:0] e_copy;
  logic [15:0]          m_copy;
  logic [47:0]          res_0;
  logic [47:0]          res_1;

  pe #(.INDEX(0)) u_pe0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .active   (pe_active[0]),
    .init     (pe_init[0]),
    .op_filt  (op_filt[0]),
    .op_upd   (op_upd[0]),
    .op_canq  (op_canq[0]),
    .op_canh  (op_canh[0]),
    .op_pw    (op_pw[0]),
    .op_err   (op_err[0]),
    .op_quad  (op_quad[0]),
    .op_first (op_first[0]),
    .op_index (op_index[0]),
    .mu_w     (mu_w[0]),
    .mu_c     (mu_c[0]),
    .x_taps   ({col2[71:48], col1[71:48], col0[71:48], col2[95:72], col1[95:72], col0[95:72]}),
    .y        (y_copy[0]),
    .e        (e_copy[0]),
    .m        (m_copy),
    .acc_i    (acc_i[0]),
    .acc_q    (acc_q[0]),
    .prod_a   (prod_a),
    .prod_b   (prod_b),
    .res      (res_0)
  );

  pe #(.INDEX(1)) u_pe1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .active   (pe_active[1]),
    .init     (pe_init[1]),
    .op_filt  (op_filt[1]),
    .op_upd   (op_upd[1]),
    .op_canq  (op_canq[1]),
    .op_canh  (op_canh[1]),
    .op_pw    (op_pw[1]),
    .op_err   (op_err[1]),
    .op_quad  (op_quad[1]),
    .op_first (op_first[1]),
    .op_index (op_index[1]),
    .mu_w     (mu_w[1]),
    .mu_c     (mu_c[1]),
    .x_taps   ({col2[23:0], col1[23:0], col0[23:0], col2[47:24], col1[47:24], col0[47:24]}),
    .y        (y_copy[1]),
    .e        (e_copy[1]),
    .m        (16'd0),
    .acc_i    (acc_i[1]),
    .acc_q    (acc_q[1]),
    .prod_a   (),
    .prod_b   (),
    .res      (res_1)
  );

  // Combiner
  pe_combine u_combine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .active        (comb_active),
    .acc_i         (acc_i),
    .acc_q         (acc_q),
    .prod_a        (prod_a),
    .prod_b        (prod_b),
    .modulus       (modulus),
    .load_y        (load_y),
    .load_y_direct (load_y_direct),
    .load_y_copies (load_y_copies),
    .load_cap      (load_cap),
    .load_m        (load_m),
    .load_e        (load_e),
    .y_copy        (y_copy),
    .e_copy        (e_copy),
    .m_copy        (m_copy),
    .cap_data      (cap_data)
  );

  // Residual to the next stage
  // A disabled block leaves straight from the read registers, on the same
  // slot as a residual would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_first <= 1'b0;
      dn_data <= 96'd0;
    end
    else begin
      dn_valid <= dn_take;
      dn_first <= dn_take && dn_start;
      if (dn_take) begin
        dn_data <= pass_through ? rd_data : {res_0, res_1};
      end
    end
  end

  // The block tag stays in the sequencer until the next block is taken,
  // which is after the last residual of this one.
  assign dn_tag = block_tag;
  assign busy = running || !bank_idle;

endmodule
