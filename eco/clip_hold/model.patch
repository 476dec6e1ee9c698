--- a/model/pec_model.sv	2026-12-26 23:09:10.487078665 +0000
+++ b/model/pec_model.sv	2026-12-26 23:09:10.489772828 +0000
@@ -23,6 +23,16 @@
   localparam int RX_REPEAT = 2;
   localparam int WRITE_IGNORED = 3;
   localparam int CORR_SKIP = 4;
+  localparam int RX_CLIP = 5;
+
+  // Receive full scale, where the analysis filter bank saturates
+  localparam int FULL_SCALE_HIGH = 2047;
+  localparam int FULL_SCALE_LOW = -2048;
+
+  // Tell a full-scale receive sample
+  function automatic bit is_full_scale(int i, int q);
+    return i == FULL_SCALE_HIGH || i == FULL_SCALE_LOW || q == FULL_SCALE_HIGH || q == FULL_SCALE_LOW;
+  endfunction
 
   // Limit to an N-bit signed range
   function automatic longint saturate(longint value, int width);
@@ -141,6 +151,7 @@
     int ds_pending_q;
     bit rx_pending;
     bit rx_pending_repeat;
+    bit rx_pending_clip;
     int rx_pending_subband;
     int rx_pending_i;
     int rx_pending_q;
@@ -228,6 +239,7 @@
     int slot_due_error_i[SLOTS];
     int slot_due_error_q[SLOTS];
     bit slot_due_sign[SLOTS][TAPS];
+    bit slot_due_clip[SLOTS];
     bit slot_level_valid[SLOTS];
     int slot_level_subband[SLOTS];
     int slot_level_mag[SLOTS];
@@ -277,6 +289,12 @@
     int level_events;
     int repeats;
     int mixed_windows;
+    int clipped_samples;
+    int clipped_repeats;
+    int clipped_passes;
+    int clipped_due;
+    int clipped_not_due;
+    int clipped_queue_full;
 
     // Reads that tell the read edge C + 1 from edges C to C + 4, for the bench
     int reads_delivered;
@@ -307,6 +325,12 @@
       level_events = 0;
       repeats = 0;
       mixed_windows = 0;
+      clipped_samples = 0;
+      clipped_repeats = 0;
+      clipped_passes = 0;
+      clipped_due = 0;
+      clipped_not_due = 0;
+      clipped_queue_full = 0;
       reads_delivered = 0;
       for (int k = 0; k < 5; k++) begin
         reads_telling[k] = 0;
@@ -348,6 +372,7 @@
       ds_pending_q = 0;
       rx_pending = 0;
       rx_pending_repeat = 0;
+      rx_pending_clip = 0;
       rx_pending_subband = 0;
       rx_pending_i = 0;
       rx_pending_q = 0;
@@ -417,6 +442,7 @@
         slot_power_valid[slot] = 0;
         slot_ec_valid[slot] = 0;
         slot_due_valid[slot] = 0;
+        slot_due_clip[slot] = 0;
         slot_level_valid[slot] = 0;
       end
       ds_out_valid = 0;
@@ -505,7 +531,7 @@
           auto_mode = data[0];
           window_log = (data >> 1) & 7;
         end
-        8'h02: status_clear = data & 5'h1f;
+        8'h02: status_clear = data & 6'h3f;
         8'h03: skip_clear = 1;
         8'h04: p_min = data;
         8'h05: p_loud = data;
@@ -604,6 +630,7 @@
       longint delta_q;
       longint updated;
       int slot;
+      int step_size;
       s = rx_pending_subband;
       accumulator_i = 0;
       accumulator_q = 0;
@@ -626,7 +653,10 @@
       residual_i = saturate(residual_i, 14);
       residual_q = saturate(residual_q, 14);
 
-      // Normalize the step size
+      // Normalize the step size. A full-scale sample adapts nothing, so its pass runs with a step size of 0.
+      step_size = rx_pending_clip ? 0 : mu[s];
+      if (rx_pending_clip)
+        clipped_passes++;
       divisor = power[s];
       if (256 * longint'(p_min) > divisor)
         divisor = 256 * longint'(p_min);
@@ -635,15 +665,15 @@
       if (divisor < 1)
         divisor = 1;
       normalize(divisor, shift, index);
-      if (energy != 0)
+      if (energy != 0 && !rx_pending_clip)
         count_divisor(divisor, energy, power[s]);
-      raw = (longint'(mu[s]) * residual_i * reciprocal(index) + (longint'(1) <<< (shift + 2))) >>> (shift + 3);
+      raw = (longint'(step_size) * residual_i * reciprocal(index) + (longint'(1) <<< (shift + 2))) >>> (shift + 3);
       step_i = saturate(raw, 18);
       if (step_i != raw)
         saturated_steps++;
       if (energy != 0)
         count_step(shift, residual_i, raw, step_i);
-      raw = (longint'(mu[s]) * residual_q * reciprocal(index) + (longint'(1) <<< (shift + 2))) >>> (shift + 3);
+      raw = (longint'(step_size) * residual_q * reciprocal(index) + (longint'(1) <<< (shift + 2))) >>> (shift + 3);
       step_q = saturate(raw, 18);
       if (step_q != raw)
         saturated_steps++;
@@ -675,6 +705,7 @@
       slot_due_subband[slot] = s;
       slot_due_error_i[slot] = int'(residual_i);
       slot_due_error_q[slot] = int'(residual_q);
+      slot_due_clip[slot] = rx_pending_clip;
       for (int k = 0; k < TAPS; k++)
         slot_due_sign[slot][k] = sign[k];
     endfunction
@@ -916,6 +947,17 @@
         s = slot_due_subband[slot];
         if (!due[s]) begin
           due[s] = 1;
+          if (slot_due_clip[slot])
+            clipped_not_due++;
+        end
+
+        // Drop the update of a full-scale sample: clear the flag as if it were queued, with no skip.
+        // The window counter counts only updates that the engine takes, so it does not count this one.
+        else if (slot_due_clip[slot]) begin
+          due[s] = 0;
+          clipped_due++;
+          if (queue_valid)
+            clipped_queue_full++;
         end
         else if (!queue_valid) begin
           queue_valid = 1;
@@ -976,10 +1018,17 @@
           rx_last_valid = 1;
           rx_last_edge = edge_count;
           rx_accepted = 1;
+          rx_pending_clip = is_full_scale(rx_i, rx_q);
+          if (rx_pending_clip) begin
+            next_pending |= (1 << RX_CLIP);
+            clipped_samples++;
+          end
           rx_pending_repeat = pass_valid[rx_subband] && edge_count - pass_edge[rx_subband] <= 20;
           if (rx_pending_repeat) begin
             next_pending |= (1 << RX_REPEAT);
             repeats++;
+            if (rx_pending_clip)
+              clipped_repeats++;
           end
           else begin
             pass_valid[rx_subband] = 1;
