// Configuration and status crossing

module cfg_sync
  import cma_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_load,
  input  cfg_t        ring_cfg,
  input  logic        ring_clear,
  output logic        ring_start,
  output logic        ring_done,
  output logic [19:0] ring_status,

  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] status,
  output logic        status_clear,
  output cfg_t        pending_cfg,
  output logic        cfg_ready
);

  logic  pending_q;
  logic  req_q;
  cfg_t  held_cfg_q;
  logic  held_clear_q;
  logic  ack_sync;
  logic  refresh_sync;

  logic  req_sync;
  logic  capture;
  logic  capture_q;
  logic  clear_q;
  logic  ack_q;
  logic  refresh_q;
  cfg_t  held_clamped;
  cfg_t  pending_cfg_q;
  logic [19:0] snapshot_q;

  // Ring side: acknowledge and refresh request from the core
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  sync_2ff u_refresh_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (refresh_q),
    .q     (refresh_sync)
  );

  // Start a transfer only with request and acknowledge both low
  assign ring_start = (pending_q | refresh_sync) & !req_q & !ack_sync;
  assign ring_done = req_q & ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      pending_q <= ring_load | (pending_q & !ring_start);
      if (ring_start) begin
        req_q <= 1'b1;
      end else if (ring_done) begin
        req_q <= 1'b0;
      end
    end
  end

  // Held words have no reset, so a ring reset during a transfer leaves them intact
  always_ff @(posedge ring_clk) begin
    if (ring_start) begin
      held_cfg_q <= ring_cfg;
      held_clear_q <= ring_clear;
    end
  end

  assign ring_status = snapshot_q;

  // Core side: request from the ring
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // Clamp the block length
  always_comb begin
    held_clamped = held_cfg_q;
    if (held_cfg_q.len_m1 < MIN_LEN_M1) begin
      held_clamped.len_m1 = MIN_LEN_M1;
    end
  end

  // Capture the held words, then snapshot the status and acknowledge a cycle later
  assign capture = req_sync & !ack_q & !capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      clear_q <= 1'b0;
      ack_q <= 1'b0;
      refresh_q <= 1'b1;
      pending_cfg_q <= CFG_RESET;
    end else begin
      capture_q <= capture;
      if (capture) begin
        clear_q <= held_clear_q;
        pending_cfg_q <= held_clamped;
      end
      if (capture_q) begin
        ack_q <= 1'b1;
        refresh_q <= 1'b0;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Snapshot stays put until the next capture, which waits for the ring to take it
  always_ff @(posedge clk) begin
    if (capture_q) begin
      snapshot_q <= status;
    end
  end

  assign status_clear = capture_q & clear_q;
  assign pending_cfg = pending_cfg_q;
  assign cfg_ready = !refresh_q;

endmodule
