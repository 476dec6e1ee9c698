--- a/tb/privet_ec_tb.sv	2026-12-27 16:53:44.086412638 +0000
+++ b/tb/privet_ec_tb.sv	2026-12-27 16:53:44.394876046 +0000
@@ -22,6 +22,16 @@
   localparam int RECEIVE_SWEEP = 4;
   localparam int RECEIVE_SUBBAND = 5;
 
+  // Kinds of injected receive clips: full scale on I alone (-2048, +2047), on Q alone, on both, and
+  // one step inside full scale, which must not count as a clip
+  localparam int CLIP_I_LOW = 0;
+  localparam int CLIP_I_HIGH = 1;
+  localparam int CLIP_Q_LOW = 2;
+  localparam int CLIP_Q_HIGH = 3;
+  localparam int CLIP_BOTH = 4;
+  localparam int CLIP_NEAR = 5;
+  localparam int CLIP_KINDS = 6;
+
   // Register addresses
   localparam int ADDR_ID = 8'h00;
   localparam int ADDR_CTRL = 8'h01;
@@ -151,6 +161,7 @@
   longint ds_accept_edges[$];
   longint rx_accept_edges[$];
   real rx_accept_power[$];
+  bit rx_accept_clipped[$];
   int max_ds_latency;
   int max_rx_latency;
   longint ec_count;
@@ -188,6 +199,13 @@
   int subband_rx_q[32];
   sample_t script_ds[$];
   sample_t script_rx[$];
+  int clip_percent;
+  int clip_kinds;
+  int clip_next_kind;
+  int clip_accepted[CLIP_KINDS];
+  int ec_last_i[32];
+  int ec_last_q[32];
+  longint clip_last_edge;
 
   // Echo channel and observed downstream
   real echo_i[32][16];
@@ -319,9 +337,29 @@
     if (model.rx_accepted) begin
       rx_accept_edges.push_back(model.edge_count);
       rx_accept_power.push_back(real'($signed(rx_in_i)) ** 2 + real'($signed(rx_in_q)) ** 2);
+      rx_accept_clipped.push_back(is_full_scale($signed(rx_in_i), $signed(rx_in_q)));
+      if (is_full_scale($signed(rx_in_i), $signed(rx_in_q)))
+        clip_last_edge = model.edge_count;
+      count_clip_kind($signed(rx_in_i), $signed(rx_in_q));
     end
   end
 
+  // Count accepted receive samples by clip kind
+  function automatic void count_clip_kind(int i, int q);
+    bit i_full;
+    bit q_full;
+    i_full = (i == 2047 || i == -2048);
+    q_full = (q == 2047 || q == -2048);
+    if (i_full && q_full)
+      clip_accepted[CLIP_BOTH]++;
+    else if (i_full)
+      clip_accepted[i < 0 ? CLIP_I_LOW : CLIP_I_HIGH]++;
+    else if (q_full)
+      clip_accepted[q < 0 ? CLIP_Q_LOW : CLIP_Q_HIGH]++;
+    else if (i == 2046 || i == -2047 || q == 2046 || q == -2047)
+      clip_accepted[CLIP_NEAR]++;
+  endfunction
+
   always @(posedge clk_reg)
     model.reg_edge(rst_reg_n, test_mode, reg_req, reg_we, reg_addr, reg_wdata);
 
@@ -331,6 +369,7 @@
     ds_accept_edges.delete();
     rx_accept_edges.delete();
     rx_accept_power.delete();
+    rx_accept_clipped.delete();
     for (int s = 0; s < 32; s++) begin
       observed_newest[s] = 0;
       for (int k = 0; k < 16; k++) begin
@@ -390,6 +429,7 @@
     int latency;
     real rx_power;
     real residual_power;
+    bit clipped;
     if (ds_out_valid === 1'b1) begin
       s = ds_out_subband;
       observed_newest[s] = (observed_newest[s] + 1) % 16;
@@ -403,14 +443,20 @@
     end
     if (ec_out_valid === 1'b1) begin
       rx_power = 0.0;
+      clipped = 0;
       if (rx_accept_edges.size() > 0) begin
         latency = int'(model.edge_count - rx_accept_edges.pop_front());
         rx_power = rx_accept_power.pop_front();
+        clipped = rx_accept_clipped.pop_front();
         if (latency > max_rx_latency)
           max_rx_latency = latency;
       end
+      ec_last_i[ec_out_subband] = $signed(ec_out_i);
+      ec_last_q[ec_out_subband] = $signed(ec_out_q);
       residual_power = (real'($signed(ec_out_i)) / 4.0) ** 2 + (real'($signed(ec_out_q)) / 4.0) ** 2;
-      if (window_open) begin
+
+      // Leave full-scale samples out of the echo measurement, since their echo is not known
+      if (window_open && !clipped) begin
         window_rx_power += rx_power;
         window_residual_power += residual_power;
         window_samples++;
@@ -577,8 +623,8 @@
       sample.q = 12'($urandom);
     end
     else if (receive_source == RECEIVE_CONSTANT) begin
-      sample.i = 12'd2047;
-      sample.q = 12'd2047;
+      sample.i = 12'd2046;
+      sample.q = 12'd2046;
     end
     else if (receive_source == RECEIVE_SWEEP) begin
       sample.i = 12'(sweep_residual());
@@ -599,9 +645,40 @@
       sample.i = 12'(clip12(sum_i + random_range(-noise_amplitude, noise_amplitude)));
       sample.q = 12'(clip12(sum_q + random_range(-noise_amplitude, noise_amplitude)));
     end
+    if (clip_percent > 0 && random_range(1, 100) <= clip_percent)
+      inject_clip(sample);
     return sample;
   endfunction
 
+  // Move one receive sample to full scale, or one step inside it, taking the kinds in turn
+  function automatic void inject_clip(ref sample_t sample);
+    int i;
+    int q;
+    i = $signed(sample.i);
+    q = $signed(sample.q);
+
+    // Keep the other part one step inside full scale at most
+    i = (i > 2046) ? 2046 : (i < -2047) ? -2047 : i;
+    q = (q > 2046) ? 2046 : (q < -2047) ? -2047 : q;
+    case (clip_next_kind)
+      CLIP_I_LOW: i = -2048;
+      CLIP_I_HIGH: i = 2047;
+      CLIP_Q_LOW: q = -2048;
+      CLIP_Q_HIGH: q = 2047;
+      CLIP_BOTH: begin
+        i = ($urandom % 2 == 0) ? 2047 : -2048;
+        q = ($urandom % 2 == 0) ? 2047 : -2048;
+      end
+      default: begin
+        i = ($urandom % 2 == 0) ? 2046 : -2047;
+        q = ($urandom % 2 == 0) ? 2046 : -2047;
+      end
+    endcase
+    clip_next_kind = (clip_next_kind + 1) % clip_kinds;
+    sample.i = 12'(i);
+    sample.q = 12'(q);
+  endfunction
+
   // Draw an echo channel per subband
   function automatic void draw_echo(real strength, real decay);
     real angle;
@@ -889,6 +966,9 @@
              model.saturated_dither, model.saturated_magnitudes);
     $display("%s: correlator updates %0d, skipped %0d, level events %0d, repeats %0d",
              test_name, model.correlator_updates, model.skipped_updates, model.level_events, model.repeats);
+    $display("%s: full-scale samples %0d, passes with step size 0 %0d, updates dropped %0d (queue full %0d), not due %0d, repeats %0d",
+             test_name, model.clipped_samples, model.clipped_passes, model.clipped_due, model.clipped_queue_full,
+             model.clipped_not_due, model.clipped_repeats);
   endfunction
 
   // Set every gain and step size in manual mode
@@ -916,6 +996,11 @@
     noise_amplitude = 2;
     receive_source = RECEIVE_ECHO;
     rx_offset = 5;
+
+    // Clip 2% of the receive samples. Samples one step inside full scale are left out here, since they
+    // adapt the taps like any other and would spoil the echo figure.
+    clip_percent = 2;
+    clip_kinds = CLIP_NEAR;
     start_traffic(TRAFFIC_ROUND_ROBIN);
     traffic_start_ns = $realtime;
     measure_throughput = 1;
@@ -947,6 +1032,8 @@
       fail($sformatf("echo not cancelled: %0.1f dB at start, %0.1f dB at end", start_db, final_db));
     if (model.level_events == 0)
       fail("the level controller never acted");
+    if (model.clipped_passes == 0 || model.clipped_due == 0 || model.clipped_not_due == 0)
+      fail("the workload carried no full-scale pass on a due and a not-due update");
   endtask
 
   // Sweep the offset between the streams
@@ -1058,7 +1145,8 @@
       fail($sformatf("residual not bounded after quiet then loud: %0.1f dB", loud_db));
 
     // Saturate MAG: steer every downstream sample with dither sign 1 to subband 12, so that its
-    // 16 integrators all add the same constant residual over windows of 128 updates
+    // 16 integrators all add the same constant residual over windows of 128 updates. The constant
+    // stays one step inside full scale, where the clip hold would drop every update.
     register_write(ADDR_CTRL, 16'h000e);
     register_write(ADDR_MU + 12, 0);
     register_write(ADDR_GAIN + 12, 100);
@@ -1417,7 +1505,7 @@
 
     // Drop a downstream sample at C - 1 to C + 3
     for (int offset = -1; offset <= 3; offset++) begin
-      register_write(ADDR_STATUS, 16'h001f);
+      register_write(ADDR_STATUS, 16'h003f);
       plan_access(raise_at, capture);
       core_cycles(1);
       first_edge = model.edge_count + 1;
@@ -1431,7 +1519,7 @@
       if (value != ((offset <= 0) ? 1 : 0))
         fail($sformatf("STATUS read 0x%04h with a drop at C + %0d", value, offset));
     end
-    register_write(ADDR_STATUS, 16'h001f);
+    register_write(ADDR_STATUS, 16'h003f);
 
     // Accept a loud downstream sample at C - 5 to C - 1
     for (int offset = -5; offset <= -1; offset++) begin
@@ -1486,7 +1574,7 @@
       script_at(0, gap, 4, 200, -200);
       run_script();
       register_expect(ADDR_STATUS, gap < 8 ? 16'h0001 : 16'h0000);
-      register_write(ADDR_STATUS, 16'h001f);
+      register_write(ADDR_STATUS, 16'h003f);
     end
     $display("hazards: downstream overrun done");
 
@@ -1496,7 +1584,7 @@
       script_at(1, gap, 6, 200, -200);
       run_script();
       register_expect(ADDR_STATUS, gap < 8 ? 16'h0002 : 16'h0000);
-      register_write(ADDR_STATUS, 16'h001f);
+      register_write(ADDR_STATUS, 16'h003f);
     end
     $display("hazards: receive overrun done");
 
@@ -1507,7 +1595,7 @@
       script_at(1, gap + 21, 7, 5, 6);
       run_script();
       register_expect(ADDR_STATUS, gap <= 20 ? 16'h0004 : 16'h0000);
-      register_write(ADDR_STATUS, 16'h001f);
+      register_write(ADDR_STATUS, 16'h003f);
     end
     $display("hazards: repeats done, %0d repeats", model.repeats);
 
@@ -1532,7 +1620,7 @@
     register_access(0, ADDR_STATUS, 0, value);
     if (value[WRITE_IGNORED])
       fail("a manual mode write was flagged as ignored");
-    register_write(ADDR_STATUS, 16'h001f);
+    register_write(ADDR_STATUS, 16'h003f);
     register_write(ADDR_GAIN + 31, 16'hff00);
     register_expect(ADDR_GAIN + 31, 16'h0000);
     traffic_mode = TRAFFIC_OFF;
@@ -1542,11 +1630,11 @@
     // Clear status while the same bit sets at the commit edge, or one edge before
     for (int margin = 2; margin <= 3; margin++) begin
       fork
-        register_write(ADDR_STATUS, 16'h001f);
+        register_write(ADDR_STATUS, 16'h003f);
         drop_after_capture(margin);
       join
       register_expect(ADDR_STATUS, margin == 3 ? 16'h0001 : 16'h0000);
-      register_write(ADDR_STATUS, 16'h001f);
+      register_write(ADDR_STATUS, 16'h003f);
     end
     $display("hazards: status clear against a set at the same edge done, %0d clears met a set", model.status_meetings);
 
@@ -1851,6 +1939,10 @@
       seen_one[s] = 0;
       seen_zero[s] = 0;
     end
+
+    // Keep subband 0 one step inside full scale, where the clip hold would drop every update
+    subband_rx_i[0] = 2046;
+    subband_rx_q[0] = -2047;
     receive_source = RECEIVE_SUBBAND;
     rx_enabled = 1;
     spanned = 0;
@@ -1953,6 +2045,273 @@
     print_saturations();
   endtask
 
+  // Send one receive sample alone and wait until its update has acted
+  task automatic send_receive(int s, int i, int q);
+    script_at(1, 0, s, i, q);
+    run_script();
+  endtask
+
+  // Read MAG of a subband and check that it is zero or not
+  task automatic expect_magnitude(int s, bit nonzero, string step, output int value);
+    register_access(0, ADDR_MAG + s, 0, value);
+    if ((value != 0) != nonzero)
+      fail($sformatf("clip: MAG[%0d] read 0x%04h after %s", s, value, step));
+  endtask
+
+  // Check the cancelled sample last seen for a subband
+  function automatic void expect_cancelled(int s, int i, int q, string step);
+    if (ec_last_i[s] != i || ec_last_q[s] != q)
+      fail($sformatf("clip: subband %0d sent (%0d, %0d) after %s, expected (%0d, %0d)", s, ec_last_i[s],
+                     ec_last_q[s], step, i, q));
+  endfunction
+
+  // Send a full-scale receive sample so that its status bit sets at a given edge after the next capture
+  task automatic clip_after_capture(int margin);
+    do
+      core_cycles(1);
+    while (!model.captured);
+    script_at(1, margin - 1, 9, 2047, 0);
+    traffic_mode = TRAFFIC_SCRIPT;
+  endtask
+
+  // Fill a few history samples of every subband, then hold the histories
+  task automatic fill_histories();
+    start_traffic(TRAFFIC_ROUND_ROBIN);
+    rx_enabled = 0;
+    core_cycles(256 * 4);
+    traffic_mode = TRAFFIC_OFF;
+    core_cycles(40);
+  endtask
+
+  // Send subbands 0, 2, 4 and 6 after a core reset, so that the due pass of 4 meets a full queue
+  task automatic fill_queue(bit clip_fourth);
+    pulse_reset(RESET_CORE, 0.0);
+    wait_ready();
+    register_write(ADDR_CTRL, 16'h0002);
+    for (int n = 0; n < 4; n++) begin
+      if (n == 2 && clip_fourth)
+        script_at(1, 8 * n, 2 * n, 2047, 10);
+      else
+        script_at(1, 8 * n, 2 * n, 200 + n, -100);
+    end
+    run_script();
+  endtask
+
+  // Receive clip hold: every clip kind at the full rate, the due schedule, repeats, the full queue,
+  // status clears and a core reset
+  task automatic test_clip();
+    int value;
+    int first;
+    int saved_i;
+    int saved_q;
+    int acks_before;
+    watchdog_ns = 3.0e6;
+    draw_echo(0.5, 0.8);
+    ds_amplitude = 1000;
+    noise_amplitude = 4;
+    receive_source = RECEIVE_ECHO;
+
+    // Round robin at the full rate with every clip kind, AUTO at 1 and windows of two updates
+    register_write(ADDR_CTRL, 16'h0003);
+    clip_percent = 15;
+    rx_offset = 5;
+    start_traffic(TRAFFIC_ROUND_ROBIN);
+    reads_during(256 * 8);
+    $display("clip: round robin with AUTO at 1 done, %0d level events", model.level_events);
+
+    // Continue with AUTO at 0 and steps set by the port
+    register_write(ADDR_CTRL, 16'h0002);
+    set_all_gains(24, 96);
+    reads_during(256 * 8);
+    traffic_mode = TRAFFIC_OFF;
+    clip_percent = 0;
+    core_cycles(60);
+    $display("clip: accepted I at -2048 %0d, I at +2047 %0d, Q at -2048 %0d, Q at +2047 %0d, both %0d, one step inside %0d",
+             clip_accepted[CLIP_I_LOW], clip_accepted[CLIP_I_HIGH], clip_accepted[CLIP_Q_LOW],
+             clip_accepted[CLIP_Q_HIGH], clip_accepted[CLIP_BOTH], clip_accepted[CLIP_NEAR]);
+    for (int k = 0; k < CLIP_KINDS; k++)
+      if (clip_accepted[k] < 4)
+        fail($sformatf("clip: kind %0d accepted only %0d times in round robin", k, clip_accepted[k]));
+    if (model.clipped_due == 0 || model.clipped_not_due == 0 || model.skipped_updates != 0 || model.repeats != 0)
+      fail("clip: round robin missed a due or a not-due full-scale pass, or skipped or repeated");
+    register_expect(ADDR_SKIP_COUNT, 0);
+    register_expect(ADDR_STATUS, 16'h0020);
+
+    // Clear RX_CLIP only by a write of 1 to its bit
+    register_write(ADDR_STATUS, 16'h001f);
+    register_expect(ADDR_STATUS, 16'h0020);
+    register_write(ADDR_STATUS, 16'h0020);
+    register_expect(ADDR_STATUS, 16'h0000);
+    $display("clip: status cleared only by a write of 1");
+
+    // Clear RX_CLIP while a full-scale sample sets it at the commit edge, or one edge before
+    for (int margin = 2; margin <= 3; margin++) begin
+      fork
+        register_write(ADDR_STATUS, 16'h0020);
+        clip_after_capture(margin);
+      join
+      run_script();
+      register_expect(ADDR_STATUS, margin == 3 ? 16'h0020 : 16'h0000);
+      register_write(ADDR_STATUS, 16'h003f);
+    end
+    $display("clip: status clear against a set at the same edge done, %0d clears met a set", model.status_meetings);
+
+    // Start the schedule from a core reset: even subbands due, odd ones not, windows of two updates
+    pulse_reset(RESET_CORE, 0.0);
+    wait_ready();
+    register_write(ADDR_CTRL, 16'h0002);
+    ds_amplitude = 600;
+    fill_histories();
+
+    // Drop the due update of subband 2 twice, around its first update, and count the window on
+    send_receive(2, 2047, 100);
+    expect_magnitude(2, 0, "a full-scale due pass", value);
+    send_receive(2, 300, -200);
+    expect_magnitude(2, 0, "the pass after a dropped update", value);
+    send_receive(2, 300, -200);
+    expect_magnitude(2, 1, "the first update", first);
+    send_receive(2, -2048, 50);
+    expect_magnitude(2, 1, "a full-scale pass not due", value);
+    if (value != first)
+      fail("clip: a full-scale pass that was not due changed MAG");
+    send_receive(2, 120, 2047);
+    expect_magnitude(2, 1, "a second full-scale due pass", value);
+    if (value != first)
+      fail("clip: a full-scale due pass changed MAG");
+    send_receive(2, 250, 100);
+    send_receive(2, 250, 100);
+    expect_magnitude(2, 1, "the second update", value);
+    send_receive(2, -40, 70);
+    send_receive(2, -40, 70);
+    expect_magnitude(2, 1, "the third update", value);
+    $display("clip: due subband 2 schedule done");
+
+    // Make subband 3 due with a full-scale pass that was not due
+    send_receive(3, 10, -2048);
+    expect_magnitude(3, 0, "a full-scale pass not due", value);
+    send_receive(3, 400, 300);
+    expect_magnitude(3, 1, "the update after a full-scale pass not due", value);
+    $display("clip: not-due subband 3 schedule done");
+
+    // Hold the taps of subband 5 across full-scale passes
+    send_receive(5, 700, -400);
+    send_receive(5, 100, -2048);
+    saved_i = ec_last_i[5];
+    saved_q = ec_last_q[5];
+    send_receive(5, 100, -2048);
+    expect_cancelled(5, saved_i, saved_q, "a second full-scale pass");
+    send_receive(5, 100, -2048);
+    expect_cancelled(5, saved_i, saved_q, "a third full-scale pass");
+    expect_magnitude(5, 0, "two full-scale due passes", value);
+
+    // The same taps give the same estimate one step inside full scale, where Q does not saturate
+    send_receive(5, 100, -2047);
+    expect_cancelled(5, saved_i, (saved_q == -8192) ? ec_last_q[5] : saved_q + 4, "a pass one step inside full scale");
+    saved_i = ec_last_i[5];
+    send_receive(5, 100, -2047);
+    if (ec_last_i[5] == saved_i)
+      fail("clip: a pass inside full scale did not move the taps");
+    expect_magnitude(5, 1, "an update inside full scale", value);
+    $display("clip: taps held across full-scale passes");
+
+    // Send a full-scale repeat, then the update that subband 7 still owes
+    register_write(ADDR_STATUS, 16'h003f);
+    script_at(1, 0, 7, 500, 200);
+    script_at(1, 12, 7, 2047, -3);
+    run_script();
+    expect_cancelled(7, 4 * 2047, -12, "a full-scale repeat");
+    register_expect(ADDR_STATUS, 16'h0024);
+    register_write(ADDR_STATUS, 16'h003f);
+    expect_magnitude(7, 0, "a full-scale repeat", value);
+    send_receive(7, -600, 90);
+    expect_magnitude(7, 1, "the update after a full-scale repeat", value);
+    if (model.clipped_repeats == 0)
+      fail("clip: no full-scale repeat");
+    $display("clip: full-scale repeat done");
+
+    // Drop a full-scale sample as an overrun, which sets only RX_OVERRUN
+    script_at(1, 0, 11, 300, 300);
+    script_at(1, 3, 12, 2047, -2048);
+    run_script();
+    register_expect(ADDR_STATUS, 16'h0002);
+    register_write(ADDR_STATUS, 16'h003f);
+    $display("clip: full-scale overrun done");
+
+    // Meet a full queue with a full-scale due pass, then with a normal one
+    fill_queue(1);
+    register_expect(ADDR_SKIP_COUNT, 0);
+    register_expect(ADDR_STATUS, 16'h0020);
+    send_receive(4, 300, 300);
+    expect_magnitude(4, 0, "a full-scale pass met by a full queue", value);
+    send_receive(4, 300, 300);
+    expect_magnitude(4, 1, "the update after a full-scale pass met by a full queue", value);
+    if (model.clipped_queue_full == 0)
+      fail("clip: no full-scale due pass met a full queue");
+    fill_queue(0);
+    register_expect(ADDR_SKIP_COUNT, 1);
+    register_expect(ADDR_STATUS, 16'h0010);
+    send_receive(4, 300, 300);
+    expect_magnitude(4, 1, "the update after a skip", value);
+    $display("clip: full queue done");
+
+    // Reset the core alone with full-scale samples in flight, then read STATUS in the first cycle
+    for (int round = 0; round < 2; round++) begin
+      receive_source = RECEIVE_ECHO;
+      clip_percent = 40;
+      start_traffic(TRAFFIC_ROUND_ROBIN);
+      rx_offset = 3 + round;
+      register_traffic = 1;
+      register_traffic_done = 0;
+      fork
+        background_registers();
+      join_none
+      core_cycles(random_range(600, 1200));
+      register_traffic = 0;
+      while (register_traffic_done == 0)
+        @(negedge clk_reg);
+      do
+        core_cycles(1);
+      while (model.edge_count - clip_last_edge > 4 + 2 * round);
+      pulse_reset(RESET_CORE, 0.0);
+
+      // Offer full-scale samples at the first edges after readiness
+      traffic_mode = TRAFFIC_OFF;
+      acks_before = agent_acks;
+      fork
+        register_access(0, ADDR_STATUS, 0, value);
+      join_none
+      while (!(model.clear_word >= 253 || model.ready))
+        core_cycles(1);
+      for (int n = 0; n < 5; n++) begin
+        script_ds.push_back(downstream_sample(random_range(0, 31)));
+        script_at(1, script_rx.size(), random_range(0, 31), (n % 2 == 0) ? 2047 : 5, -2048);
+      end
+      traffic_mode = TRAFFIC_SCRIPT;
+      wait_ready();
+      core_cycles(8);
+      while (agent_acks == acks_before)
+        @(negedge clk_reg);
+      value = agent_rdata;
+      if (model.first_capture_edge != model.ready_edge + 1)
+        fail($sformatf("clip: STATUS read pending at readiness captured at edge %0d, ready at %0d",
+                       model.first_capture_edge, model.ready_edge));
+      if (first_cycle_samples != 3)
+        fail("clip: samples offered at the first edge after readiness were not both accepted");
+      if (value != 16'h0020)
+        fail($sformatf("clip: STATUS read 0x%04h in the first cycle after the core reset", value));
+      register_expect(ADDR_STATUS, 16'h0023);
+      register_write(ADDR_STATUS, 16'h003f);
+      clip_percent = 10;
+      start_traffic(TRAFFIC_ROUND_ROBIN);
+      reads_during(256 * 2);
+      traffic_mode = TRAFFIC_OFF;
+      core_cycles(40);
+      $display("clip: core reset %0d with full-scale samples in flight done", round);
+    end
+    clip_percent = 0;
+    print_saturations();
+  endtask
+
   // Enter a mode under both resets and release them at their minimum lengths
   task automatic reset_into_mode(bit mode);
     wait_clear_of_edges();
@@ -1997,7 +2356,7 @@
     if (first_cycle_samples != 3)
       fail($sformatf("%s: samples offered at the first edge after readiness were not both accepted", name));
     register_expect(ADDR_STATUS, 16'h0003);
-    register_write(ADDR_STATUS, 16'h001f);
+    register_write(ADDR_STATUS, 16'h003f);
     $display("test mode: %s, release at edge %0d, ready at edge %0d", name, model.release_edge, model.ready_edge);
   endtask
 
@@ -2288,7 +2647,15 @@
     readiness_value = 0;
     readiness_read_done = 0;
     first_cycle_samples = 0;
+    clip_percent = 0;
+    clip_kinds = CLIP_KINDS;
+    clip_next_kind = 0;
+    clip_last_edge = 0;
+    for (int k = 0; k < CLIP_KINDS; k++)
+      clip_accepted[k] = 0;
     for (int s = 0; s < 32; s++) begin
+      ec_last_i[s] = 0;
+      ec_last_q[s] = 0;
       quiet[s] = 0;
       rx_full_scale[s] = 0;
       subband_rx_i[s] = 0;
@@ -2406,6 +2773,12 @@
     finish_run();
   end
 
+  initial if (run_selected("clip")) begin
+    begin_run();
+    test_clip();
+    finish_run();
+  end
+
   initial if (!run_selected("workload") &&
                !run_selected("offsets") &&
                !run_selected("saturation") &&
@@ -2416,7 +2789,8 @@
                !run_selected("normalization") &&
                !run_selected("levels") &&
                !run_selected("test_mode") &&
-               !run_selected("closed_loop")) begin
+               !run_selected("closed_loop") &&
+               !run_selected("clip")) begin
     begin_run();
     fail($sformatf("unknown test %s", test_name));
     finish_run();
