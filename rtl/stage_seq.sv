// Stage sequencer

module stage_seq
  import cma_pkg::*;
#(
  parameter int unsigned STAGE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bank_full,
  input  cfg_t                 bank_tag,
  output logic                 take,
  output logic                 done,
  output logic                 rd_req,
  output logic [7:0]           rd_addr,
  output logic                 tap_shift,
  output logic                 tap_clear,
  output logic [PES-1:0]       pe_active,
  output logic [PES-1:0]       pe_init,
  output logic [PES-1:0]       op_filt,
  output logic [PES-1:0]       op_upd,
  output logic [PES-1:0]       op_canq,
  output logic [PES-1:0]       op_canh,
  output logic [PES-1:0]       op_pw,
  output logic [PES-1:0]       op_err,
  output logic [PES-1:0]       op_quad,
  output logic [PES-1:0]       op_first,
  output logic [PES-1:0][2:0]  op_index,
  output logic [PES-1:0][3:0]  mu_w,
  output logic [PES-1:0][3:0]  mu_c,
  output logic                 comb_active,
  output logic                 load_y,
  output logic                 load_y_direct,
  output logic                 load_y_copies,
  output logic                 load_cap,
  output logic                 load_m,
  output logic                 load_e,
  output logic [15:0]          modulus,
  output logic                 cap_valid,
  output logic                 dn_take,
  output logic                 dn_start,
  output logic                 pass_through,
  output cfg_t                 block_tag,
  output logic                 running
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    PRE   = 3'd1,
    ADAPT = 3'd2,
    APPLY = 3'd3,
    DRAIN = 3'd4
  } phase_t;

  // Schedule positions within the adapt slot
  localparam logic [5:0] A_COMBINE = 6'd14;
  localparam logic [5:0] A_POWER = 6'd15;
  localparam logic [5:0] A_MODULUS = 6'd17;
  localparam logic [5:0] A_ERROR = 6'd18;
  localparam logic [5:0] A_SPREAD = 6'd20;
  localparam logic [5:0] A_UPDATE = 6'd21;
  localparam logic [5:0] A_READ = 6'(ADAPT_SLOT - 4);
  localparam logic [5:0] A_SHIFT = 6'(ADAPT_SLOT - 1);

  // Schedule positions within the apply slot
  localparam logic [5:0] B_COPY = 6'd11;
  localparam logic [5:0] B_CANCEL = 6'd12;
  localparam logic [5:0] B_UPDATE = 6'd16;
  localparam logic [5:0] B_COMBINE = 6'd14;
  localparam logic [5:0] B_CAPTURE = 6'd16;
  localparam logic [5:0] B_READ = 6'(APPLY_SLOT - 5);
  localparam logic [5:0] B_RESIDUAL = 6'(APPLY_SLOT - 2);
  localparam logic [5:0] B_SHIFT = 6'(APPLY_SLOT - 1);

  // The counters run one cycle ahead of the decoded outputs, which are
  // registered, so the positions above are the cycles seen by the PEs.
  phase_t     phase;
  logic [5:0] cyc;
  logic [8:0] slot;
  logic       enabled;
  logic       reinit;
  logic       init_due;
  logic [7:0] len_m1;

  assign len_m1 = block_tag.len_m1;
  assign take = phase == IDLE && bank_full;
  assign done = phase == DRAIN && cyc == 6'd0;

  // Step through the passes of one block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      cyc <= 6'd0;
      slot <= 9'd0;
      block_tag <= CFG_RESET;
      enabled <= 1'b0;
      reinit <= 1'b0;
      init_due <= 1'b0;
      mu_w <= '0;
      mu_c <= '0;
    end
    else begin
      case (phase)
        IDLE: begin
          if (bank_full) begin
            phase <= PRE;
            cyc <= A_READ;
            slot <= 9'd0;
            block_tag <= bank_tag;
            enabled <= bank_tag.enable[STAGE];
            init_due <= bank_tag.enable[STAGE] && reinit;
            reinit <= !bank_tag.enable[STAGE];
            mu_w <= {PES{bank_tag.mu_w[STAGE]}};
          end
        end
        PRE: begin
          if (cyc == A_SHIFT) begin
            phase <= ADAPT;
            cyc <= 6'd0;
          end
          else begin
            cyc <= cyc + 6'd1;
          end
        end
        ADAPT: begin
          if (cyc == A_SHIFT) begin
            cyc <= 6'd0;
            if (slot[7:0] == len_m1) begin
              phase <= APPLY;
              slot <= 9'd0;
              mu_c <= {PES{block_tag.mu_c[STAGE]}};
            end
            else begin
              slot <= slot + 9'd1;
            end
          end
          else begin
            cyc <= cyc + 6'd1;
          end
        end
        APPLY: begin
          if (cyc == B_SHIFT) begin
            cyc <= 6'd0;
            if (slot == {1'b0, len_m1} + 9'd1) begin
              phase <= DRAIN;
            end
            else begin
              slot <= slot + 9'd1;
            end
          end
          else begin
            cyc <= cyc + 6'd1;
          end
        end
        default: begin
          if (cyc == 6'd2) begin
            phase <= IDLE;
            cyc <= 6'd0;
          end
          else begin
            cyc <= cyc + 6'd1;
          end
        end
      endcase
    end
  end

  // Decode the schedule
  logic adapt_last;
  logic apply_filter;
  logic apply_cancel;
  logic in_pre;
  logic in_adapt;
  logic in_apply;
  logic filt_cycle;
  logic upd_cycle;
  logic [3:0] upd_step;
  logic cancel_cycle;
  logic canh_cycle;

  assign adapt_last = slot[7:0] == len_m1;
  assign apply_filter = slot <= {1'b0, len_m1};
  assign apply_cancel = slot != 9'd0;
  assign in_pre = phase == PRE;
  assign in_adapt = phase == ADAPT;
  assign in_apply = phase == APPLY;
  assign filt_cycle = enabled && cyc < 6'd12 && (in_adapt || (in_apply && apply_filter));
  assign upd_step = 4'(cyc - A_UPDATE);
  assign upd_cycle = enabled && in_adapt && cyc >= A_UPDATE && cyc < A_UPDATE + 6'd12;
  assign cancel_cycle = enabled && in_apply && apply_cancel && cyc >= B_CANCEL && cyc < B_UPDATE + 6'd4;
  assign canh_cycle = cyc >= B_UPDATE;

  logic [2:0] index_next;

  assign index_next = upd_cycle ? upd_step[3:1] : (cancel_cycle ? {2'b00, cyc[1]} : cyc[3:1]);

  logic       rd_req_next;
  logic [7:0] rd_addr_next;

  always_comb begin
    rd_req_next = 1'b0;
    rd_addr_next = 8'd0;
    if (in_pre && cyc == A_READ) begin
      rd_req_next = 1'b1;
    end
    if (in_adapt && cyc == A_READ) begin
      rd_req_next = 1'b1;
      rd_addr_next = adapt_last ? 8'd0 : slot[7:0] + 8'd1;
    end
    if (in_apply && cyc == B_READ && enabled && slot < {1'b0, len_m1}) begin
      rd_req_next = 1'b1;
      rd_addr_next = slot[7:0] + 8'd1;
    end
    if (in_apply && cyc == B_READ && !enabled && apply_cancel) begin
      rd_req_next = 1'b1;
      rd_addr_next = slot[7:0] - 8'd1;
    end
  end

  // Register the decoded controls
  // The init strobe is high in reset so that the gated weight and
  // coefficient clocks run and their asynchronous reset also acts in a
  // simulation that starts with the reset already low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_addr <= 8'd0;
      tap_shift <= 1'b0;
      tap_clear <= 1'b0;
      pe_active <= '0;
      pe_init <= '1;
      op_filt <= '0;
      op_upd <= '0;
      op_canq <= '0;
      op_canh <= '0;
      op_pw <= '0;
      op_err <= '0;
      op_quad <= '0;
      op_first <= '0;
      op_index <= '0;
      comb_active <= 1'b0;
      load_y <= 1'b0;
      load_y_direct <= 1'b0;
      load_y_copies <= 1'b0;
      load_cap <= 1'b0;
      load_m <= 1'b0;
      load_e <= 1'b0;
      cap_valid <= 1'b0;
      dn_take <= 1'b0;
      dn_start <= 1'b0;
    end
    else begin
      rd_req <= rd_req_next;
      rd_addr <= rd_addr_next;
      tap_shift <= enabled && ((in_pre && cyc == A_SHIFT) || (in_adapt && cyc == A_SHIFT) || (in_apply && cyc == B_SHIFT && apply_filter));
      tap_clear <= in_pre || (in_adapt && adapt_last);
      pe_active <= {PES{enabled && phase != IDLE}};
      pe_init <= {PES{in_pre && cyc == A_READ && init_due}};

      op_filt <= {PES{filt_cycle}};
      op_upd <= {PES{upd_cycle}};
      op_canq <= {PES{cancel_cycle && !canh_cycle}};
      op_canh <= {PES{cancel_cycle && canh_cycle}};
      op_pw <= {1'b0, enabled && in_adapt && cyc == A_POWER};
      op_err <= {1'b0, enabled && in_adapt && cyc == A_ERROR};
      op_quad <= {PES{upd_cycle ? upd_step[0] : cyc[0]}};
      op_first <= {PES{cyc < 6'd2}};
      op_index <= {PES{index_next}};

      comb_active <= enabled && phase != IDLE;
      load_y <= enabled && cyc == A_COMBINE && (in_adapt || (in_apply && apply_filter));
      load_y_direct <= enabled && in_adapt && cyc == A_COMBINE;
      load_y_copies <= enabled && in_apply && apply_cancel && cyc == B_COPY;
      load_cap <= enabled && in_apply && apply_filter && cyc == B_COMBINE + 6'd1;
      load_m <= enabled && in_adapt && cyc == A_MODULUS;
      load_e <= enabled && in_adapt && cyc == A_SPREAD;
      cap_valid <= enabled && in_apply && apply_filter && cyc == B_CAPTURE;
      dn_take <= in_apply && apply_cancel && cyc == B_RESIDUAL;
      dn_start <= slot == 9'd1;
    end
  end

  assign modulus = block_tag.modulus;
  assign pass_through = !enabled;
  assign running = phase != IDLE;

endmodule
