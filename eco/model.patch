--- a/model/cma_model.sv
+++ b/model/cma_model.sv
@@ -57,6 +57,10 @@
     int res_i[MAX_LEN][BRANCHES];
     int res_q[MAX_LEN][BRANCHES];
 
+    // Output values moved from -2048 to -2047, I in 0 and Q in 1
+    bit cap_limited[STAGES][MAX_LEN][2];
+    bit res_limited[MAX_LEN][BRANCHES][2];
+
     // Stage state carried from block to block
     int w_i[STAGES][BRANCHES][TAPS];
     int w_q[STAGES][BRANCHES][TAPS];
@@ -226,6 +230,32 @@
       end
     endfunction
 
+    function int limit_range(int value);
+      return value == -2048 ? -2047 : value;
+    endfunction
+
+    // Move -2048 to -2047 in every captured and residual output value. The
+    // residual is limited only here, after stage 3, because every stage passes
+    // its residual on to the next one unlimited.
+    function void limit_outputs(int length);
+      for (int n = 0; n < length; n++) begin
+        for (int stage = 0; stage < STAGES; stage++) begin
+          if (!cap_on[stage])
+            continue;
+          cap_limited[stage][n][0] = cap_i[stage][n] == -2048;
+          cap_limited[stage][n][1] = cap_q[stage][n] == -2048;
+          cap_i[stage][n] = limit_range(cap_i[stage][n]);
+          cap_q[stage][n] = limit_range(cap_q[stage][n]);
+        end
+        for (int b = 0; b < BRANCHES; b++) begin
+          res_limited[n][b][0] = res_i[n][b] == -2048;
+          res_limited[n][b][1] = res_q[n][b] == -2048;
+          res_i[n][b] = limit_range(res_i[n][b]);
+          res_q[n][b] = limit_range(res_q[n][b]);
+        end
+      end
+    endfunction
+
     // Run one block through all three stages with the settings of its tag
     function void run_block(frame_t frame);
       int length;
@@ -256,6 +286,8 @@
         adapt_pass(stage, length, int'(frame.mu_w[stage]), int'(frame.modulus));
         apply_pass(stage, length, int'(frame.mu_c[stage]));
       end
+
+      limit_outputs(length);
     endfunction
 
   endclass
