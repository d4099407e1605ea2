--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -5,6 +5,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        up_valid,
   input  logic        up_first,
   input  cfg_t        up_tag,
@@ -76,38 +77,27 @@
   assign write_addr = up_first ? 8'd0 : write_index;
   assign last_sample = continue_block && write_index == fill_len_m1;
 
-  // Track bank states and the tag of each block
+  // Track bank states
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state_a <= EMPTY;
       state_b <= EMPTY;
-      tag_a <= CFG_RESET;
-      tag_b <= CFG_RESET;
       last_written <= 1'b1;
       proc_bank <= 1'b0;
-      write_index <= 8'd0;
-      discard_left <= 8'd0;
       drop <= 1'b0;
       overrun <= 1'b0;
     end
     else begin
       if (start_block) begin
         last_written <= target;
-        write_index <= 8'd1;
         if (target) begin
           state_b <= FILLING;
-          tag_b <= up_tag;
         end
         else begin
           state_a <= FILLING;
-          tag_a <= up_tag;
         end
       end
 
-      if (continue_block) begin
-        write_index <= write_index + 8'd1;
-      end
-
       if (last_sample && last_written) begin
         state_b <= FULL;
       end
@@ -132,19 +122,67 @@
         end
       end
 
-      // Discard a whole block when its first sample finds no empty bank
-      if (reject_block) begin
-        discard_left <= up_tag.len_m1;
-      end
-      else if (discard_sample) begin
-        discard_left <= discard_left - 8'd1;
-      end
-
       drop <= reject_block || discard_sample;
       overrun <= reject_block;
     end
   end
 
+  // Gate the tag, write index and discard count by their loads
+  // Each gate also opens in reset, so that the asynchronous reset of its
+  // registers acts in a simulation that starts with the reset already low.
+  logic tag_a_clk;
+  logic tag_b_clk;
+  logic index_clk;
+  logic discard_clk;
+
+  clock_gate u_cg_tag_a (.clk(clk), .enable((start_block && !target) || !rst_n), .scan_en(scan_en), .gclk(tag_a_clk));
+  clock_gate u_cg_tag_b (.clk(clk), .enable((start_block && target) || !rst_n), .scan_en(scan_en), .gclk(tag_b_clk));
+  clock_gate u_cg_index (.clk(clk), .enable(write_now || !rst_n), .scan_en(scan_en), .gclk(index_clk));
+  clock_gate u_cg_discard (.clk(clk), .enable(reject_block || discard_sample || !rst_n), .scan_en(scan_en), .gclk(discard_clk));
+
+  always_ff @(posedge tag_a_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tag_a <= CFG_RESET;
+    end
+    else begin
+      tag_a <= up_tag;
+    end
+  end
+
+  always_ff @(posedge tag_b_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tag_b <= CFG_RESET;
+    end
+    else begin
+      tag_b <= up_tag;
+    end
+  end
+
+  always_ff @(posedge index_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_index <= 8'd0;
+    end
+    else if (start_block) begin
+      write_index <= 8'd1;
+    end
+    else begin
+      write_index <= write_index + 8'd1;
+    end
+  end
+
+  // Discard a whole block when its first sample finds no empty bank
+  always_ff @(posedge discard_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      discard_left <= 8'd0;
+    end
+    else if (reject_block) begin
+      discard_left <= up_tag.len_m1;
+    end
+    else begin
+      discard_left <= discard_left - 8'd1;
+    end
+  end
+
   assign full = (proc_bank ? state_b : state_a) == FULL;
   assign full_tag = proc_bank ? tag_b : tag_a;
   assign idle = state_a == EMPTY && state_b == EMPTY && discard_left == 8'd0;
@@ -179,22 +217,25 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (a_write) begin
-      a_addr <= write_addr;
-    end
-    else if (a_read) begin
-      a_addr <= rd_addr;
-    end
-    if (b_write) begin
-      b_addr <= write_addr;
-    end
-    else if (b_read) begin
-      b_addr <= rd_addr;
-    end
-    if (write_now) begin
-      din <= up_data;
-    end
+  // Gate the address and write data registers by their loads
+  logic addr_a_clk;
+  logic addr_b_clk;
+  logic din_clk;
+
+  clock_gate u_cg_addr_a (.clk(clk), .enable(a_write || a_read), .scan_en(scan_en), .gclk(addr_a_clk));
+  clock_gate u_cg_addr_b (.clk(clk), .enable(b_write || b_read), .scan_en(scan_en), .gclk(addr_b_clk));
+  clock_gate u_cg_din (.clk(clk), .enable(write_now), .scan_en(scan_en), .gclk(din_clk));
+
+  always_ff @(posedge addr_a_clk) begin
+    a_addr <= a_write ? write_addr : rd_addr;
+  end
+
+  always_ff @(posedge addr_b_clk) begin
+    b_addr <= b_write ? write_addr : rd_addr;
+  end
+
+  always_ff @(posedge din_clk) begin
+    din <= up_data;
   end
 
   // Capture read data with no logic in front of the registers
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -3,6 +3,8 @@
 module cfg_sync
   import cma_pkg::*;
 (
+  input  logic        scan_en,
+
   input  logic        ring_clk,
   input  logic        ring_rst_n,
   input  logic        ring_load,
@@ -71,11 +73,13 @@
   end
 
   // Held words have no reset, so a ring reset during a transfer leaves them intact
-  always_ff @(posedge ring_clk) begin
-    if (ring_start) begin
-      held_cfg_q <= ring_cfg;
-      held_clear_q <= ring_clear;
-    end
+  logic held_clk;
+
+  clock_gate u_cg_held (.clk(ring_clk), .enable(ring_start), .scan_en(scan_en), .gclk(held_clk));
+
+  always_ff @(posedge held_clk) begin
+    held_cfg_q <= ring_cfg;
+    held_clear_q <= ring_clear;
   end
 
   assign ring_status = snapshot_q;
@@ -102,16 +106,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       capture_q <= 1'b0;
-      clear_q <= 1'b0;
       ack_q <= 1'b0;
       refresh_q <= 1'b1;
-      pending_cfg_q <= CFG_RESET;
     end else begin
       capture_q <= capture;
-      if (capture) begin
-        clear_q <= held_clear_q;
-        pending_cfg_q <= held_clamped;
-      end
       if (capture_q) begin
         ack_q <= 1'b1;
         refresh_q <= 1'b0;
@@ -121,13 +119,32 @@
     end
   end
 
-  // Snapshot stays put until the next capture, which waits for the ring to take it
-  always_ff @(posedge clk) begin
-    if (capture_q) begin
-      snapshot_q <= status;
+  // Gate the captured words by the capture
+  // The gate also opens in reset, so that the asynchronous reset of its
+  // registers acts in a simulation that starts with the reset already low.
+  logic pending_clk;
+
+  clock_gate u_cg_pending (.clk(clk), .enable(capture || !rst_n), .scan_en(scan_en), .gclk(pending_clk));
+
+  always_ff @(posedge pending_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_q <= 1'b0;
+      pending_cfg_q <= CFG_RESET;
+    end else begin
+      clear_q <= held_clear_q;
+      pending_cfg_q <= held_clamped;
     end
   end
 
+  // Snapshot stays put until the next capture, which waits for the ring to take it
+  logic snapshot_clk;
+
+  clock_gate u_cg_snapshot (.clk(clk), .enable(capture_q), .scan_en(scan_en), .gclk(snapshot_clk));
+
+  always_ff @(posedge snapshot_clk) begin
+    snapshot_q <= status;
+  end
+
   assign status_clear = capture_q & clear_q;
   assign pending_cfg = pending_cfg_q;
   assign cfg_ready = !refresh_q;
--- a/rtl/cma_stage.sv
+++ b/rtl/cma_stage.sv
@@ -47,6 +47,7 @@
   bank_ctrl u_bank_ctrl (
     .clk      (clk),
     .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .up_valid (up_valid),
     .up_first (up_first),
     .up_tag   (up_tag),
@@ -112,6 +113,7 @@
   stage_seq #(.STAGE(STAGE)) u_seq (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .bank_full     (bank_full),
     .bank_tag      (bank_tag),
     .take          (take),
@@ -260,18 +262,29 @@
   // Residual to the next stage
   // A disabled block leaves straight from the read registers, on the same
   // slot as a residual would.
+  // The data register's gate also opens in reset, so that its asynchronous
+  // reset acts in a simulation that starts with the reset already low.
+  logic dn_clk;
+
+  clock_gate u_cg_dn (.clk(clk), .enable(dn_take || !rst_n), .scan_en(scan_en), .gclk(dn_clk));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dn_valid <= 1'b0;
       dn_first <= 1'b0;
-      dn_data <= 96'd0;
     end
     else begin
       dn_valid <= dn_take;
       dn_first <= dn_take && dn_start;
-      if (dn_take) begin
-        dn_data <= pass_through ? rd_data : {res_0, res_1};
-      end
+    end
+  end
+
+  always_ff @(posedge dn_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dn_data <= 96'd0;
+    end
+    else begin
+      dn_data <= pass_through ? rd_data : {res_0, res_1};
     end
   end
 
--- a/rtl/cma_top.sv
+++ b/rtl/cma_top.sv
@@ -92,6 +92,7 @@
   ring_ctrl u_ring (
     .ring_clk     (ring_clk),
     .ring_rst_n   (ring_sync_rst_n),
+    .scan_en      (scan_en),
     .ring_in      (ring_in),
     .ring_shift   (ring_shift),
     .ring_load    (ring_load),
@@ -105,6 +106,7 @@
   );
 
   cfg_sync u_cfg_sync (
+    .scan_en      (scan_en),
     .ring_clk     (ring_clk),
     .ring_rst_n   (ring_sync_rst_n),
     .ring_load    (ring_load_take),
@@ -125,6 +127,7 @@
   frame_ctrl u_frame (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
     .strobe        (in_strobe_q),
     .pending_cfg   (pending_cfg),
     .cfg_ready     (cfg_ready),
@@ -236,21 +239,32 @@
     end
   end
 
-  always_ff @(posedge clk or negedge core_rst_n) begin
+  // Gate the output data registers by their valids
+  // Each gate also opens while the core is in reset, so that the
+  // asynchronous reset of its registers acts in a simulation that starts
+  // with the reset already low.
+  logic [2:0] cap_clk;
+  logic       res_clk;
+
+  for (genvar stage = 0; stage < 3; stage++) begin : g_cap
+    clock_gate u_cg_cap (.clk(clk), .enable(stage_cap_valid[stage] || !core_rst_n), .scan_en(scan_en), .gclk(cap_clk[stage]));
+
+    always_ff @(posedge cap_clk[stage] or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        cap_data_q[stage] <= '0;
+      end else begin
+        cap_data_q[stage] <= cap_data_limited[stage];
+      end
+    end
+  end
+
+  clock_gate u_cg_res (.clk(clk), .enable(link_valid[3] || !core_rst_n), .scan_en(scan_en), .gclk(res_clk));
+
+  always_ff @(posedge res_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      cap_data_q[0] <= '0;
-      cap_data_q[1] <= '0;
-      cap_data_q[2] <= '0;
       res_data_q <= '0;
     end else begin
-      for (int stage = 0; stage < 3; stage++) begin
-        if (stage_cap_valid[stage]) begin
-          cap_data_q[stage] <= cap_data_limited[stage];
-        end
-      end
-      if (link_valid[3]) begin
-        res_data_q <= res_data_limited;
-      end
+      res_data_q <= res_data_limited;
     end
   end
 
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -5,6 +5,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        strobe,
   input  cfg_t        pending_cfg,
   input  logic        cfg_ready,
@@ -51,29 +52,49 @@
   // Block counter and restart
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      remaining_q <= 8'd0;
-      last_len_m1_q <= MIN_LEN_M1;
       restart_q <= 1'b0;
       idle_q <= 1'b0;
     end else begin
       idle_q <= !(|stage_busy) & !accept;
-      if (accept) begin
-        if (block_open) begin
-          remaining_q <= remaining_q - 8'd1;
-        end else begin
-          remaining_q <= pending_cfg.len_m1;
-          last_len_m1_q <= pending_cfg.len_m1;
-        end
-      end
       if (begin_restart) begin
         restart_q <= 1'b1;
       end else if (restart_q && idle_q) begin
         restart_q <= 1'b0;
-        last_len_m1_q <= MIN_LEN_M1;
       end
     end
   end
 
+  // Gate the sample count and the last block length by their loads
+  // A strobe is never accepted during a restart, so the length takes a new
+  // block's length or, at the restart's end, the shortest one. Each gate
+  // also opens in reset, so that the asynchronous reset of its registers
+  // acts in a simulation that starts with the reset already low.
+  logic remaining_clk;
+  logic length_clk;
+
+  clock_gate u_cg_remaining (.clk(clk), .enable(accept || !rst_n), .scan_en(scan_en), .gclk(remaining_clk));
+  clock_gate u_cg_length (.clk(clk), .enable((accept && !block_open) || (restart_q && idle_q) || !rst_n), .scan_en(scan_en), .gclk(length_clk));
+
+  always_ff @(posedge remaining_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      remaining_q <= 8'd0;
+    end else if (block_open) begin
+      remaining_q <= remaining_q - 8'd1;
+    end else begin
+      remaining_q <= pending_cfg.len_m1;
+    end
+  end
+
+  always_ff @(posedge length_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_len_m1_q <= MIN_LEN_M1;
+    end else if (restart_q) begin
+      last_len_m1_q <= MIN_LEN_M1;
+    end else begin
+      last_len_m1_q <= pending_cfg.len_m1;
+    end
+  end
+
   // Count the strobes of the blocks that an overrun discards at stage 1.
   // Strobes ignored before the post-reset configuration is captured, the
   // strobe of the first cycle after reset and strobes discarded during a
--- a/rtl/pe.sv
+++ b/rtl/pe.sv
@@ -244,13 +244,21 @@
   assign acc_base = (filt_2 && !first_2) ? (quad_2 ? acc_q : acc_i) : 36'sd0;
   assign acc_next = acc_base + 36'(term);
 
-  always_ff @(posedge data_clk) begin
-    if ((filt_2 || upd_2 || canh_2) && !quad_2) begin
-      acc_i <= acc_next;
-    end
-    if ((filt_2 || upd_2 || canh_2) && quad_2) begin
-      acc_q <= acc_next;
-    end
+  logic acc_load;
+  logic acc_i_clk;
+  logic acc_q_clk;
+
+  assign acc_load = active && (filt_2 || upd_2 || canh_2);
+
+  clock_gate u_cg_acc_i (.clk(clk), .enable(acc_load && !quad_2), .scan_en(scan_en), .gclk(acc_i_clk));
+  clock_gate u_cg_acc_q (.clk(clk), .enable(acc_load && quad_2), .scan_en(scan_en), .gclk(acc_q_clk));
+
+  always_ff @(posedge acc_i_clk) begin
+    acc_i <= acc_next;
+  end
+
+  always_ff @(posedge acc_q_clk) begin
+    acc_q <= acc_next;
   end
 
   // Residual of an owned branch, from x(n-1) of the tap line
@@ -270,14 +278,24 @@
   assign difference = 17'(x_part) - 17'(replica);
   assign residual = (difference > 17'sd2047) ? 12'sd2047 : ((difference < -17'sd2048) ? -12'sd2048 : difference[11:0]);
 
-  always_ff @(posedge data_clk) begin
-    for (int j = 0; j < 2; j++) begin
-      if (canq_2 && res_index_2 == j[0:0] && !quad_2) begin
-        r_i[j] <= residual;
-      end
-      if (canq_2 && res_index_2 == j[0:0] && quad_2) begin
-        r_q[j] <= residual;
-      end
+  // One gate for each residual register
+  logic [1:0] res_i_clk;
+  logic [1:0] res_q_clk;
+
+  for (genvar j = 0; j < 2; j++) begin : g_res
+    logic res_load;
+
+    assign res_load = active && canq_2 && res_index_2 == 1'(j);
+
+    clock_gate u_cg_res_i (.clk(clk), .enable(res_load && !quad_2), .scan_en(scan_en), .gclk(res_i_clk[j]));
+    clock_gate u_cg_res_q (.clk(clk), .enable(res_load && quad_2), .scan_en(scan_en), .gclk(res_q_clk[j]));
+
+    always_ff @(posedge res_i_clk[j]) begin
+      r_i[j] <= residual;
+    end
+
+    always_ff @(posedge res_q_clk[j]) begin
+      r_q[j] <= residual;
     end
   end
 
@@ -319,10 +337,12 @@
   assign coef_write = canh_3 || init;
   assign weight_init = {160'd0, (INDEX == 0) ? UNIT : 16'sd0, 16'sd0};
 
-  always_ff @(posedge data_clk) begin
-    if (upd_3 && !quad_3) begin
-      upd_hold <= clamped;
-    end
+  logic hold_clk;
+
+  clock_gate u_cg_hold (.clk(clk), .enable(active && upd_3 && !quad_3), .scan_en(scan_en), .gclk(hold_clk));
+
+  always_ff @(posedge hold_clk) begin
+    upd_hold <= clamped;
   end
 
   always_ff @(posedge weight_clk or negedge rst_n) begin
--- a/rtl/pe_combine.sv
+++ b/rtl/pe_combine.sv
@@ -24,10 +24,6 @@
   output logic [23:0]           cap_data
 );
 
-  logic gclk;
-
-  clock_gate u_cg_comb (.clk(clk), .enable(active), .scan_en(scan_en), .gclk(gclk));
-
   // Sum the partial results into y
   logic signed [35:0] sum_i;
   logic signed [35:0] sum_q;
@@ -69,32 +65,53 @@
   assign cap_i = clamp12(14'(cap_sum_i >>> 3));
   assign cap_q = clamp12(14'(cap_sum_q >>> 3));
 
+  // Gate each register group by its load
+  // The captured sample's gate also opens in reset, so that its asynchronous
+  // reset acts in a simulation that starts with the reset already low.
+  logic hold_clk;
+  logic direct_clk;
+  logic copy_clk;
+  logic error_clk;
+  logic modulus_clk;
+  logic cap_clk;
+
+  clock_gate u_cg_hold (.clk(clk), .enable(active && load_y), .scan_en(scan_en), .gclk(hold_clk));
+  clock_gate u_cg_direct (.clk(clk), .enable(active && (load_y_direct || load_y_copies)), .scan_en(scan_en), .gclk(direct_clk));
+  clock_gate u_cg_copy (.clk(clk), .enable(active && load_y_copies), .scan_en(scan_en), .gclk(copy_clk));
+  clock_gate u_cg_error (.clk(clk), .enable(active && load_e), .scan_en(scan_en), .gclk(error_clk));
+  clock_gate u_cg_modulus (.clk(clk), .enable(active && load_m), .scan_en(scan_en), .gclk(modulus_clk));
+  clock_gate u_cg_cap (.clk(clk), .enable(load_cap || !rst_n), .scan_en(scan_en), .gclk(cap_clk));
+
   // Registers and copies for each PE
-  always_ff @(posedge gclk) begin
-    if (load_y) begin
-      y_hold <= {y_i, y_q};
-    end
-    if (load_y_direct) begin
-      y_copy[0] <= {y_i, y_q};
+  always_ff @(posedge hold_clk) begin
+    y_hold <= {y_i, y_q};
+  end
+
+  always_ff @(posedge direct_clk) begin
+    y_copy[0] <= load_y_copies ? y_hold : {y_i, y_q};
+  end
+
+  always_ff @(posedge copy_clk) begin
+    for (int k = 1; k < PES; k++) begin
+      y_copy[k] <= y_hold;
     end
+  end
+
+  always_ff @(posedge error_clk) begin
     for (int k = 0; k < PES; k++) begin
-      if (load_y_copies) begin
-        y_copy[k] <= y_hold;
-      end
-      if (load_e) begin
-        e_copy[k] <= {e_i, e_q};
-      end
-    end
-    if (load_m) begin
-      m_copy <= m_next;
+      e_copy[k] <= {e_i, e_q};
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge modulus_clk) begin
+    m_copy <= m_next;
+  end
+
+  always_ff @(posedge cap_clk or negedge rst_n) begin
     if (!rst_n) begin
       cap_data <= 24'd0;
     end
-    else if (load_cap) begin
+    else begin
       cap_data <= {cap_i, cap_q};
     end
   end
--- a/rtl/ring_ctrl.sv
+++ b/rtl/ring_ctrl.sv
@@ -5,6 +5,7 @@
 (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
+  input  logic        scan_en,
   input  logic        ring_in,
   input  logic        ring_shift,
   input  logic        ring_load,
@@ -72,12 +73,11 @@
   assign status_frame = {{(FRAME_BITS - 24){1'b0}}, REVISION, status_q};
 
   always_comb begin
-    shift_next = shift_q;
     if (first_q) begin
       shift_next = {replay_top, {(FRAME_BITS - REPLAY){1'b0}}};
     end else if (ring_load) begin
       shift_next = status_frame;
-    end else if (ring_shift) begin
+    end else begin
       shift_next = {ring_in, shift_q[FRAME_BITS-1:1]};
     end
   end
@@ -85,20 +85,43 @@
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       first_q <= 1'b1;
-      shift_q <= '0;
     end else begin
       first_q <= 1'b0;
+    end
+  end
+
+  // Gate the shift register, configuration and status copy by their loads
+  // Each gate also opens in reset, so that the asynchronous reset of its
+  // registers acts in a simulation that starts with the reset already low.
+  logic shift_clk;
+  logic cfg_clk;
+  logic status_clk;
+
+  clock_gate u_cg_shift (.clk(ring_clk), .enable(first_q || ring_load || ring_shift || !ring_rst_n), .scan_en(scan_en), .gclk(shift_clk));
+  clock_gate u_cg_cfg (.clk(ring_clk), .enable(load || !ring_rst_n), .scan_en(scan_en), .gclk(cfg_clk));
+  clock_gate u_cg_status (.clk(ring_clk), .enable(done || !ring_rst_n), .scan_en(scan_en), .gclk(status_clk));
+
+  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      shift_q <= '0;
+    end else begin
       shift_q <= shift_next;
     end
   end
 
   // Configuration registers, clear_status lasts until its transfer starts
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+  always_ff @(posedge cfg_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       cfg_q <= CFG_RESET;
+    end else begin
+      cfg_q <= shift_q[CFG_BITS-1:0];
+    end
+  end
+
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
       clear_q <= 1'b0;
     end else if (load) begin
-      cfg_q <= shift_q[CFG_BITS-1:0];
       clear_q <= shift_q[CLEAR_BIT];
     end else if (start) begin
       clear_q <= 1'b0;
@@ -106,10 +129,10 @@
   end
 
   // Status copy from the last completed transfer
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+  always_ff @(posedge status_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       status_q <= '0;
-    end else if (done) begin
+    end else begin
       status_q <= status;
     end
   end
--- a/rtl/stage_seq.sv
+++ b/rtl/stage_seq.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
   input  logic                 bank_full,
   input  cfg_t                 bank_tag,
   output logic                 take,
@@ -91,13 +92,6 @@
     if (!rst_n) begin
       phase <= IDLE;
       cyc <= 6'd0;
-      slot <= 9'd0;
-      block_tag <= CFG_RESET;
-      enabled <= 1'b0;
-      reinit <= 1'b0;
-      init_due <= 1'b0;
-      mu_w <= '0;
-      mu_c <= '0;
     end
     else begin
       case (phase)
@@ -105,12 +99,6 @@
           if (bank_full) begin
             phase <= PRE;
             cyc <= A_READ;
-            slot <= 9'd0;
-            block_tag <= bank_tag;
-            enabled <= bank_tag.enable[STAGE];
-            init_due <= bank_tag.enable[STAGE] && reinit;
-            reinit <= !bank_tag.enable[STAGE];
-            mu_w <= {PES{bank_tag.mu_w[STAGE]}};
           end
         end
         PRE: begin
@@ -127,11 +115,6 @@
             cyc <= 6'd0;
             if (slot[7:0] == len_m1) begin
               phase <= APPLY;
-              slot <= 9'd0;
-              mu_c <= {PES{block_tag.mu_c[STAGE]}};
-            end
-            else begin
-              slot <= slot + 9'd1;
             end
           end
           else begin
@@ -144,9 +127,6 @@
             if (slot == {1'b0, len_m1} + 9'd1) begin
               phase <= DRAIN;
             end
-            else begin
-              slot <= slot + 9'd1;
-            end
           end
           else begin
             cyc <= cyc + 6'd1;
@@ -190,6 +170,61 @@
   assign cancel_cycle = enabled && in_apply && apply_cancel && cyc >= B_CANCEL && cyc < B_UPDATE + 6'd4;
   assign canh_cycle = cyc >= B_UPDATE;
 
+  // Block settings, sample slot and canceller steps, each behind the gate
+  // of its load
+  // Each gate also opens in reset, so that the asynchronous reset of its
+  // registers acts in a simulation that starts with the reset already low.
+  logic adapt_end;
+  logic slot_step;
+  logic block_clk;
+  logic slot_clk;
+  logic mu_c_clk;
+
+  assign adapt_end = in_adapt && cyc == A_SHIFT && adapt_last;
+  assign slot_step = take || (in_adapt && cyc == A_SHIFT) || (in_apply && cyc == B_SHIFT && slot != {1'b0, len_m1} + 9'd1);
+
+  clock_gate u_cg_block (.clk(clk), .enable(take || !rst_n), .scan_en(scan_en), .gclk(block_clk));
+  clock_gate u_cg_slot (.clk(clk), .enable(slot_step || !rst_n), .scan_en(scan_en), .gclk(slot_clk));
+  clock_gate u_cg_mu_c (.clk(clk), .enable(adapt_end || !rst_n), .scan_en(scan_en), .gclk(mu_c_clk));
+
+  always_ff @(posedge block_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_tag <= CFG_RESET;
+      enabled <= 1'b0;
+      reinit <= 1'b0;
+      init_due <= 1'b0;
+      mu_w <= '0;
+    end
+    else begin
+      block_tag <= bank_tag;
+      enabled <= bank_tag.enable[STAGE];
+      init_due <= bank_tag.enable[STAGE] && reinit;
+      reinit <= !bank_tag.enable[STAGE];
+      mu_w <= {PES{bank_tag.mu_w[STAGE]}};
+    end
+  end
+
+  always_ff @(posedge slot_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot <= 9'd0;
+    end
+    else if (take || adapt_end) begin
+      slot <= 9'd0;
+    end
+    else begin
+      slot <= slot + 9'd1;
+    end
+  end
+
+  always_ff @(posedge mu_c_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mu_c <= '0;
+    end
+    else begin
+      mu_c <= {PES{block_tag.mu_c[STAGE]}};
+    end
+  end
+
   logic [2:0] index_next;
 
   assign index_next = upd_cycle ? upd_step[3:1] : (cancel_cycle ? {2'b00, cyc[1]} : cyc[3:1]);
--- a/stubs.v
+++ b/stubs.v
@@ -0,0 +1,7 @@
+module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
+  reg en;
+  always @(CLK or GATE or SCE) if (!CLK) en = GATE | SCE;
+  assign GCLK = CLK & en;
+endmodule
+module RM_IHPSG13_1P_256x48_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [47:0] A_DIN, input A_DLY, output [47:0] A_DOUT, input [47:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR, input [47:0] A_BIST_DIN, input [47:0] A_BIST_BM);
+endmodule
