--- a/rtl/cma_top.sv
+++ b/rtl/cma_top.sv
@@ -65,6 +65,9 @@
   logic        res_valid_q;
   logic [95:0] res_data_q;
 
+  logic [23:0] cap_data_limited [3];
+  logic [95:0] res_data_limited;
+
   // Reset synchronizers
   reset_sync u_core_rst (
     .clk        (clk),
@@ -213,6 +216,30 @@
     end
   end
 
+  // Move -2048 to -2047 in every output value
+  // The capture block negates what it receives, and -2048 has no positive
+  // counterpart in 12 bits. Only bit 0 changes, so the clamp sits in front of
+  // the bit-0 port registers alone.
+  always_comb begin
+    for (int stage = 0; stage < 3; stage++) begin
+      cap_data_limited[stage] = stage_cap_data[stage];
+      for (int part = 0; part < 2; part++) begin
+        if (stage_cap_data[stage][12 * part +: 12] == 12'h800) begin
+          cap_data_limited[stage][12 * part] = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    res_data_limited = link_data[3];
+    for (int part = 0; part < 8; part++) begin
+      if (link_data[3][12 * part +: 12] == 12'h800) begin
+        res_data_limited[12 * part] = 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       cap_data_q[0] <= '0;
@@ -222,11 +249,11 @@
     end else begin
       for (int stage = 0; stage < 3; stage++) begin
         if (stage_cap_valid[stage]) begin
-          cap_data_q[stage] <= stage_cap_data[stage];
+          cap_data_q[stage] <= cap_data_limited[stage];
         end
       end
       if (link_valid[3]) begin
-        res_data_q <= link_data[3];
+        res_data_q <= res_data_limited;
       end
     end
   end
