diff -ru orig/rtl/pec_correlator.sv new/rtl/pec_correlator.sv
--- a/rtl/pec_correlator.sv	2026-12-26 22:05:34.813028556 +0000
+++ b/rtl/pec_correlator.sv	2026-12-26 22:05:42.524987823 +0000
@@ -14,6 +14,7 @@
   input  logic [13:0]        update_error_i,
   input  logic [13:0]        update_error_q,
   input  logic [8*LANES-1:0] update_signs,
+  input  logic               update_clip,
   output logic               corr_skip_set,
   output logic               event_valid,
   output logic [4:0]         event_subband,
@@ -116,7 +117,8 @@
   assign take = queue_valid & (~engine_busy | engine_finish);
 
   // Decide the due update
-  assign update_due = update_valid & due[update_subband];
+  // A clipped update is dropped: it neither queues nor skips
+  assign update_due = update_valid & due[update_subband] & ~update_clip;
   assign queue_open = ~queue_valid | take;
   assign queue_full = queue_valid & ~take;
   assign queue_load = update_due & queue_open;
@@ -124,14 +126,16 @@
 
   // Toggle the due flag unless skipped
   // A skip leaves a set flag set, so each flag follows from its own value
-  // and the queue alone, without the selected flag of the decision.
+  // and the queue alone, without the selected flag of the decision. A
+  // clipped update toggles the flag as if the queue were free, so the
+  // subband keeps its update phase.
   always_ff @(posedge engine_clock or negedge rst_core_sync_n) begin
     if (!rst_core_sync_n) begin
       due <= 32'h5555_5555;
     end else begin
       for (int s = 0; s < 32; s++) begin
         if (update_valid & (update_subband == 5'(s))) begin
-          due[s] <= ~due[s] | queue_full;
+          due[s] <= ~due[s] | (queue_full & ~update_clip);
         end
       end
     end
diff -ru orig/rtl/pec_pass.sv new/rtl/pec_pass.sv
--- a/rtl/pec_pass.sv	2026-12-26 22:05:34.813557506 +0000
+++ b/rtl/pec_pass.sv	2026-12-26 22:05:42.524608814 +0000
@@ -16,6 +16,7 @@
   output logic [13:0]          ec_out_q,
   output logic                 rx_overrun_set,
   output logic                 rx_repeat_set,
+  output logic                 rx_clip_set,
   input  logic [255:0]         mu_flat,
   input  logic [767:0]         power_flat,
   input  logic [15:0]          p_min,
@@ -37,7 +38,8 @@
   output logic [4:0]           update_subband,
   output logic [13:0]          update_error_i,
   output logic [13:0]          update_error_q,
-  output logic [8*LANES-1:0]   update_signs
+  output logic [8*LANES-1:0]   update_signs,
+  output logic                 update_clip
 );
 
   // Sizes
@@ -66,6 +68,7 @@
   logic        accept;
   logic        sample_load;
   logic        recent_match;
+  logic        port_full_scale;
 
   // Recent passes
   // Samples are at least 8 edges apart, so at most two earlier passes lie
@@ -83,6 +86,7 @@
   logic [23:0] sample_power;
   logic [15:0] sample_p_min;
   logic [7:0]  sample_mu;
+  logic        sample_clip;
   logic [23:0] floor_value;
   logic [4:0]  floor_shift;
   logic [6:0]  floor_index;
@@ -93,6 +97,7 @@
   logic [4:0]      out_floor_shift;
   logic [6:0]      out_floor_index;
   logic [4:0][2:0] out_mu_digits;
+  logic            out_clip;
 
   // Stage tokens
   logic [SAMPLE_STAGES:1] sample_token;
@@ -225,6 +230,12 @@
   end
 
   assign rx_repeat_set = accept && recent_match;
+
+  // Flag a receive sample at either end of its range
+  // The analysis filter bank saturates to these codes on overload, so the
+  // pass of such a sample must not adapt the subband.
+  assign port_full_scale = port_i == 12'h800 || port_i == 12'h7ff || port_q == 12'h800 || port_q == 12'h7ff;
+  assign rx_clip_set = accept && port_full_scale;
   assign pass_start = accept && !recent_match;
   assign pass_subband = port_subband;
   assign pass_select = port_select;
@@ -277,6 +288,7 @@
       sample_power <= 24'd0;
       sample_p_min <= 16'd0;
       sample_mu <= 8'd0;
+      sample_clip <= 1'b0;
     end else if (sample_load) begin
       sample_subband <= port_subband;
       sample_i <= port_i;
@@ -284,7 +296,8 @@
       sample_repeat <= recent_match;
       sample_power <= power_selected;
       sample_p_min <= p_min;
-      sample_mu <= mu_selected;
+      sample_mu <= port_full_scale ? 8'd0 : mu_selected;
+      sample_clip <= port_full_scale;
     end
   end
 
@@ -311,12 +324,14 @@
       out_floor_shift <= 5'd0;
       out_floor_index <= 7'd0;
       out_mu_digits <= '0;
+      out_clip <= 1'b0;
     end else if (sample_token[8]) begin
       out_subband <= sample_subband;
       out_floor <= floor_value;
       out_floor_shift <= floor_shift;
       out_floor_index <= floor_index;
       out_mu_digits <= 15'(booth_digits(18'(sample_mu)));
+      out_clip <= sample_clip;
     end
   end
 
@@ -544,12 +559,14 @@
     if (!rst_n) begin
       update_valid <= 1'b0;
       update_subband <= 5'd0;
+      update_clip <= 1'b0;
       error_i <= 14'd0;
       error_q <= 14'd0;
     end else begin
       update_valid <= pass_token[13];
       if (pass_token[13]) begin
         update_subband <= out_subband;
+        update_clip <= out_clip;
         error_i <= error_next_i;
         error_q <= error_next_q;
       end
diff -ru orig/rtl/pec_regs.sv new/rtl/pec_regs.sv
--- a/rtl/pec_regs.sv	2026-12-26 22:05:34.813714019 +0000
+++ b/rtl/pec_regs.sv	2026-12-26 22:05:42.525286002 +0000
@@ -25,6 +25,7 @@
   input  logic             ds_overrun_set,
   input  logic             rx_overrun_set,
   input  logic             rx_repeat_set,
+  input  logic             rx_clip_set,
   input  logic             corr_skip_set,
   output logic             subband_write_valid,
   output logic             subband_write_is_mu,
@@ -93,9 +94,9 @@
   logic [15:0] read_stage;
   logic [15:0] read_hold;
 
-  logic [4:0]  status;
-  logic [4:0]  status_set;
-  logic [4:0]  status_clear;
+  logic [5:0]  status;
+  logic [5:0]  status_set;
+  logic [5:0]  status_clear;
   logic [15:0] skip_count;
 
   // Register the port pins
@@ -266,7 +267,7 @@
     end
     config_value |= read_index[0] ? 16'hEC10 : 16'd0;
     config_value |= read_index[1] ? {12'd0, ctrl_win, ctrl_auto} : 16'd0;
-    config_value |= read_index[2] ? {11'd0, status} : 16'd0;
+    config_value |= read_index[2] ? {10'd0, status} : 16'd0;
     config_value |= read_index[3] ? skip_count : 16'd0;
     config_value |= read_index[4] ? p_min : 16'd0;
     config_value |= read_index[5] ? p_loud : 16'd0;
@@ -360,12 +361,12 @@
   end
 
   // Set and clear the sticky status bits
-  assign status_set = {corr_skip_set, write_ignored, rx_repeat_set, rx_overrun_set, ds_overrun_set};
-  assign status_clear = (commit_write & (captured_addr == 8'h02)) ? captured_wdata[4:0] : 5'd0;
+  assign status_set = {rx_clip_set, corr_skip_set, write_ignored, rx_repeat_set, rx_overrun_set, ds_overrun_set};
+  assign status_clear = (commit_write & (captured_addr == 8'h02)) ? captured_wdata[5:0] : 6'd0;
 
   always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
     if (!rst_core_sync_n) begin
-      status <= 5'd0;
+      status <= 6'd0;
     end else begin
       status <= (status & ~status_clear) | status_set;
     end
diff -ru orig/rtl/privet_ec.sv new/rtl/privet_ec.sv
--- a/rtl/privet_ec.sv	2026-12-26 22:05:34.814102455 +0000
+++ b/rtl/privet_ec.sv	2026-12-26 22:05:42.525546810 +0000
@@ -46,6 +46,8 @@
   logic       ds_overrun_set;
   logic       rx_overrun_set;
   logic       rx_repeat_set;
+  logic       rx_clip_set;
+  logic       update_clip;
   logic       corr_skip_set;
 
   logic        accepted_valid;
@@ -239,6 +241,7 @@
     .ec_out_q(ec_out_q),
     .rx_overrun_set(rx_overrun_set),
     .rx_repeat_set(rx_repeat_set),
+    .rx_clip_set(rx_clip_set),
     .mu_flat(mu_flat),
     .power_flat(power_flat),
     .p_min(p_min),
@@ -260,7 +263,8 @@
     .update_subband(update_subband),
     .update_error_i(update_error_i),
     .update_error_q(update_error_q),
-    .update_signs(update_signs)
+    .update_signs(update_signs),
+    .update_clip(update_clip)
   );
 
   // Dither correlator
@@ -278,6 +282,7 @@
     .update_error_i(update_error_i),
     .update_error_q(update_error_q),
     .update_signs(update_signs),
+    .update_clip(update_clip),
     .corr_skip_set(corr_skip_set),
     .event_valid(event_valid),
     .event_subband(event_subband),
@@ -337,6 +342,7 @@
     .ds_overrun_set(ds_overrun_set),
     .rx_overrun_set(rx_overrun_set),
     .rx_repeat_set(rx_repeat_set),
+    .rx_clip_set(rx_clip_set),
     .corr_skip_set(corr_skip_set),
     .subband_write_valid(subband_write_valid),
     .subband_write_is_mu(subband_write_is_mu),
