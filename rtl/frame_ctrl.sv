// Input framing and status

module frame_ctrl
  import cma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic        strobe_early,
  input  cfg_t        pending_cfg,
  input  logic        cfg_ready,
  input  logic        status_clear,
  input  logic [2:0]  stage_busy,
  input  logic        stage1_drop,
  input  logic [2:0]  stage_overrun,
  output logic        up_valid,
  output logic        up_first,
  output cfg_t        up_tag,
  output logic [19:0] status
);

  localparam logic [15:0] DROPPED_MAX = 16'hffff;

  logic        first_q;
  logic [7:0]  remaining_q;
  logic [7:0]  last_len_m1_q;
  logic        restart_q;
  logic        idle_q;
  logic [2:0]  overrun_q;
  logic        restarted_q;
  logic [15:0] dropped_q;

  logic        block_open;
  logic        shorter;
  logic        take;
  logic        begin_restart;
  logic        accept;
  logic [1:0]  drop_count;
  logic [15:0] dropped_base;
  logic [16:0] dropped_sum;

  // Accept a strobe once configured and outside a restart
  assign block_open = remaining_q != 8'd0;
  assign shorter = pending_cfg.len_m1 < last_len_m1_q;
  assign take = strobe & cfg_ready & !restart_q;
  assign begin_restart = take & !block_open & shorter;
  assign accept = take & !begin_restart;

  assign up_valid = accept;
  assign up_first = !block_open;
  assign up_tag = pending_cfg;

  // Block counter and restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      remaining_q <= 8'd0;
      last_len_m1_q <= MIN_LEN_M1;
      restart_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      first_q <= 1'b0;
      idle_q <= !(|stage_busy) & !accept;
      if (accept) begin
        if (block_open) begin
          remaining_q <= remaining_q - 8'd1;
        end else begin
          remaining_q <= pending_cfg.len_m1;
          last_len_m1_q <= pending_cfg.len_m1;
        end
      end
      if (begin_restart) begin
        restart_q <= 1'b1;
      end else if (restart_q && idle_q) begin
        restart_q <= 1'b0;
        last_len_m1_q <= MIN_LEN_M1;
      end
    end
  end

  // Count discarded strobes. In the first cycle out of reset the strobe of the
  // cycle before counts too, since rst_n had already risen when it came.
  assign drop_count = {1'b0, strobe & !accept} + {1'b0, first_q & strobe_early} + {1'b0, stage1_drop};
  assign dropped_base = status_clear ? 16'd0 : dropped_q;
  assign dropped_sum = {1'b0, dropped_base} + {15'd0, drop_count};

  // Sticky flags and saturating count, cleared after a snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= '0;
      restarted_q <= 1'b0;
      dropped_q <= '0;
    end else begin
      overrun_q <= (status_clear ? 3'b000 : overrun_q) | stage_overrun;
      restarted_q <= (status_clear ? 1'b0 : restarted_q) | begin_restart;
      dropped_q <= dropped_sum[16] ? DROPPED_MAX : dropped_sum[15:0];
    end
  end

  assign status = {dropped_q, restarted_q, overrun_q};

endmodule
