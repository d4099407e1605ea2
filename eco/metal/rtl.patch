--- a/rtl/cma_top.sv
+++ b/rtl/cma_top.sv
@@ -31,7 +31,6 @@
   logic        ring_sync_rst_n;
 
   logic        in_strobe_q;
-  logic        in_strobe_early_q;
   logic [95:0] in_sample_q;
 
   logic        ring_load_take;
@@ -83,11 +82,9 @@
     .rst_sync_n (ring_sync_rst_n)
   );
 
-  // Input port registers. They run without reset so that the strobes of
-  // the reset release are still seen and counted.
+  // Input port registers. They run without reset.
   always_ff @(posedge clk) begin
     in_strobe_q <= in_strobe;
-    in_strobe_early_q <= in_strobe_q;
     in_sample_q <= in_sample;
   end
 
@@ -129,7 +126,6 @@
     .clk           (clk),
     .rst_n         (core_rst_n),
     .strobe        (in_strobe_q),
-    .strobe_early  (in_strobe_early_q),
     .pending_cfg   (pending_cfg),
     .cfg_ready     (cfg_ready),
     .status_clear  (status_clear),
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -6,7 +6,6 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        strobe,
-  input  logic        strobe_early,
   input  cfg_t        pending_cfg,
   input  logic        cfg_ready,
   input  logic        status_clear,
@@ -21,7 +20,6 @@
 
   localparam logic [15:0] DROPPED_MAX = 16'hffff;
 
-  logic        first_q;
   logic [7:0]  remaining_q;
   logic [7:0]  last_len_m1_q;
   logic        restart_q;
@@ -53,13 +51,11 @@
   // Block counter and restart
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      first_q <= 1'b1;
       remaining_q <= 8'd0;
       last_len_m1_q <= MIN_LEN_M1;
       restart_q <= 1'b0;
       idle_q <= 1'b0;
     end else begin
-      first_q <= 1'b0;
       idle_q <= !(|stage_busy) & !accept;
       if (accept) begin
         if (block_open) begin
@@ -78,9 +74,11 @@
     end
   end
 
-  // Count discarded strobes. In the first cycle out of reset the strobe of the
-  // cycle before counts too, since rst_n had already risen when it came.
-  assign drop_count = {1'b0, strobe & !accept} + {1'b0, first_q & strobe_early} + {1'b0, stage1_drop};
+  // Count the strobes of the blocks that an overrun discards at stage 1.
+  // Strobes ignored before the post-reset configuration is captured, the
+  // strobe of the first cycle after reset and strobes discarded during a
+  // restart are not counted (release 1.3); the restart flag reports a restart.
+  assign drop_count = {1'b0, stage1_drop};
   assign dropped_base = status_clear ? 16'd0 : dropped_q;
   assign dropped_sum = {1'b0, dropped_base} + {15'd0, drop_count};
 
--- a/rtl/ring_ctrl.sv
+++ b/rtl/ring_ctrl.sv
@@ -65,7 +65,11 @@
   assign load = first_q ? |replay_load : ring_load;
 
   // Shift register
-  assign status_frame = {{(FRAME_BITS - 20){1'b0}}, status_q};
+  // Bits 23:20 of the status frame are the read-only revision field, 4'd1
+  // from release 1.3 on. The frame replayed on the first free edge after a
+  // ring reset is all zeros, the revision field included.
+  localparam logic [3:0] REVISION = 4'd1;
+  assign status_frame = {{(FRAME_BITS - 24){1'b0}}, REVISION, status_q};
 
   always_comb begin
     shift_next = shift_q;
