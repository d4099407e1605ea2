// Interference canceller top level

module cma_top
  import cma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_strobe,
  input  logic [95:0] in_sample,
  output logic        cap1_valid,
  output logic [23:0] cap1_data,
  output logic        cap2_valid,
  output logic [23:0] cap2_data,
  output logic        cap3_valid,
  output logic [23:0] cap3_data,
  output logic        res_valid,
  output logic [95:0] res_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_load,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic        core_rst_n;
  logic        ring_sync_rst_n;

  logic        in_strobe_q;
  logic        in_strobe_early_q;
  logic [95:0] in_sample_q;

  logic        ring_load_take;
  cfg_t        ring_cfg;
  logic        ring_clear;
  logic        ring_start;
  logic        ring_done;
  logic [19:0] ring_status;

  logic [19:0] status;
  logic        status_clear;
  cfg_t        pending_cfg;
  logic        cfg_ready;

  logic        up_valid;
  logic        up_first;
  cfg_t        up_tag;

  logic [3:0]  link_valid;
  logic [3:0]  link_first;
  cfg_t        link_tag [4];
  logic [95:0] link_data [4];
  logic [2:0]  stage_cap_valid;
  logic [23:0] stage_cap_data [3];
  logic [2:0]  stage_busy;
  logic [2:0]  stage_drop;
  logic [2:0]  stage_overrun;

  logic [2:0]  cap_valid_q;
  logic [23:0] cap_data_q [3];
  logic        res_valid_q;
  logic [95:0] res_data_q;

  // Reset synchronizers
  reset_sync u_core_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_ring_rst (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // Input port registers. They run without reset so that the strobes of
  // the reset release are still seen and counted.
  always_ff @(posedge clk) begin
    in_strobe_q <= in_strobe;
    in_strobe_early_q <= in_strobe_q;
    in_sample_q <= in_sample;
  end

  // Configuration ring
  ring_ctrl u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_out     (ring_out),
    .load         (ring_load_take),
    .cfg          (ring_cfg),
    .clear_status (ring_clear),
    .start        (ring_start),
    .done         (ring_done),
    .status       (ring_status)
  );

  cfg_sync u_cfg_sync (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .ring_load    (ring_load_take),
    .ring_cfg     (ring_cfg),
    .ring_clear   (ring_clear),
    .ring_start   (ring_start),
    .ring_done    (ring_done),
    .ring_status  (ring_status),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .status       (status),
    .status_clear (status_clear),
    .pending_cfg  (pending_cfg),
    .cfg_ready    (cfg_ready)
  );

  // Block framing and status
  frame_ctrl u_frame (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .strobe        (in_strobe_q),
    .strobe_early  (in_strobe_early_q),
    .pending_cfg   (pending_cfg),
    .cfg_ready     (cfg_ready),
    .status_clear  (status_clear),
    .stage_busy    (stage_busy),
    .stage1_drop   (stage_drop[0]),
    .stage_overrun (stage_overrun),
    .up_valid      (up_valid),
    .up_first      (up_first),
    .up_tag        (up_tag),
    .status        (status)
  );

  assign link_valid[0] = up_valid;
  assign link_first[0] = up_first;
  assign link_tag[0] = up_tag;
  assign link_data[0] = in_sample_q;

  // Stages
  cma_stage #(.STAGE(0)) u_stage1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .up_valid  (link_valid[0]),
    .up_first  (link_first[0]),
    .up_tag    (link_tag[0]),
    .up_data   (link_data[0]),
    .dn_valid  (link_valid[1]),
    .dn_first  (link_first[1]),
    .dn_tag    (link_tag[1]),
    .dn_data   (link_data[1]),
    .cap_valid (stage_cap_valid[0]),
    .cap_data  (stage_cap_data[0]),
    .busy      (stage_busy[0]),
    .drop      (stage_drop[0]),
    .overrun   (stage_overrun[0])
  );

  cma_stage #(.STAGE(1)) u_stage2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .up_valid  (link_valid[1]),
    .up_first  (link_first[1]),
    .up_tag    (link_tag[1]),
    .up_data   (link_data[1]),
    .dn_valid  (link_valid[2]),
    .dn_first  (link_first[2]),
    .dn_tag    (link_tag[2]),
    .dn_data   (link_data[2]),
    .cap_valid (stage_cap_valid[1]),
    .cap_data  (stage_cap_data[1]),
    .busy      (stage_busy[1]),
    .drop      (stage_drop[1]),
    .overrun   (stage_overrun[1])
  );

  cma_stage #(.STAGE(2)) u_stage3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .up_valid  (link_valid[2]),
    .up_first  (link_first[2]),
    .up_tag    (link_tag[2]),
    .up_data   (link_data[2]),
    .dn_valid  (link_valid[3]),
    .dn_first  (link_first[3]),
    .dn_tag    (link_tag[3]),
    .dn_data   (link_data[3]),
    .cap_valid (stage_cap_valid[2]),
    .cap_data  (stage_cap_data[2]),
    .busy      (stage_busy[2]),
    .drop      (stage_drop[2]),
    .overrun   (stage_overrun[2])
  );

  // Output port registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_valid_q <= '0;
      res_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= stage_cap_valid;
      res_valid_q <= link_valid[3];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_data_q[0] <= '0;
      cap_data_q[1] <= '0;
      cap_data_q[2] <= '0;
      res_data_q <= '0;
    end else begin
      for (int stage = 0; stage < 3; stage++) begin
        if (stage_cap_valid[stage]) begin
          cap_data_q[stage] <= stage_cap_data[stage];
        end
      end
      if (link_valid[3]) begin
        res_data_q <= link_data[3];
      end
    end
  end

  assign cap1_valid = cap_valid_q[0];
  assign cap1_data = cap_data_q[0];
  assign cap2_valid = cap_valid_q[1];
  assign cap2_data = cap_data_q[1];
  assign cap3_valid = cap_valid_q[2];
  assign cap3_data = cap_data_q[2];
  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
