// Configuration ring

module ring_ctrl
  import cma_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_load,
  output logic        ring_out,
  output logic        load,
  output cfg_t        cfg,
  output logic        clear_status,
  input  logic        start,
  input  logic        done,
  input  logic [19:0] status
);

  localparam int unsigned FRAME_BITS = 64;
  localparam int unsigned REPLAY = 3;
  localparam int unsigned CLEAR_BIT = CFG_BITS;

  logic [FRAME_BITS-1:0] shift_q;
  logic [FRAME_BITS-1:0] shift_next;
  logic [FRAME_BITS-1:0] status_frame;
  cfg_t                  cfg_q;
  logic                  clear_q;
  logic [19:0]           status_q;
  logic                  first_q;
  logic [1:0]            load_seen_q;
  logic [1:0]            shift_seen_q;
  logic [1:0]            in_seen_q;
  logic [REPLAY-1:0]     replay_load;
  logic [REPLAY-1:0]     replay_shift;
  logic [REPLAY-1:0]     replay_in;
  logic [REPLAY-1:0]     replay_top;

  // Record the ring commands of the last two edges, also during reset
  always_ff @(posedge ring_clk) begin
    load_seen_q <= {load_seen_q[0], ring_load};
    shift_seen_q <= {shift_seen_q[0], ring_shift};
    in_seen_q <= {in_seen_q[0], ring_in};
  end

  // The synchronizer holds the ring in reset for two edges after ring_rst_n
  // rises. Replay the commands of those edges on the first free one, where the
  // shift register and status copy are still zero, so only the top bits
  // shifted in after the last load can be set.
  assign replay_load = {load_seen_q[1], load_seen_q[0], ring_load};
  assign replay_shift = {shift_seen_q[1], shift_seen_q[0], ring_shift};
  assign replay_in = {in_seen_q[1], in_seen_q[0], ring_in};

  always_comb begin
    replay_top = '0;
    for (int step = REPLAY - 1; step >= 0; step--) begin
      if (replay_load[step]) begin
        replay_top = '0;
      end else if (replay_shift[step]) begin
        replay_top = {replay_in[step], replay_top[REPLAY-1:1]};
      end
    end
  end

  assign load = first_q ? |replay_load : ring_load;

  // Shift register
  assign status_frame = {{(FRAME_BITS - 20){1'b0}}, status_q};

  always_comb begin
    shift_next = shift_q;
    if (first_q) begin
      shift_next = {replay_top, {(FRAME_BITS - REPLAY){1'b0}}};
    end else if (ring_load) begin
      shift_next = status_frame;
    end else if (ring_shift) begin
      shift_next = {ring_in, shift_q[FRAME_BITS-1:1]};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      first_q <= 1'b1;
      shift_q <= '0;
    end else begin
      first_q <= 1'b0;
      shift_q <= shift_next;
    end
  end

  // Configuration registers, clear_status lasts until its transfer starts
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_q <= CFG_RESET;
      clear_q <= 1'b0;
    end else if (load) begin
      cfg_q <= shift_q[CFG_BITS-1:0];
      clear_q <= shift_q[CLEAR_BIT];
    end else if (start) begin
      clear_q <= 1'b0;
    end
  end

  // Status copy from the last completed transfer
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_q <= '0;
    end else if (done) begin
      status_q <= status;
    end
  end

  assign ring_out = shift_q[0];
  assign cfg = cfg_q;
  assign clear_status = clear_q;

endmodule
