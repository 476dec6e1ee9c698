diff -ruN a/formal/README.rst b/formal/README.rst
--- a/formal/README.rst	2026-12-26 22:17:01.009511802 +0000
+++ b/formal/README.rst	2026-12-26 22:17:01.043507986 +0000
@@ -8,6 +8,32 @@
 samples arrive in round-robin order at full rate. It runs on SymbiYosys with
 the smtbmc engine and z3.
 
+Release 1.3 adds the clip flag ``update_clip`` to the correlator. A clipped
+update queues nothing and never skips, and its due flag toggles as if the
+queue were free. The proof runs in two settings:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Tasks
+     - Clip flag
+     - What they prove
+   * - ``bmc``, ``prove``
+     - held at 0
+     - every property below, with the engine and the queue in exactly the
+       state that the round-robin schedule gives
+   * - ``cover``
+     - held at 0
+     - back-to-back updates and finished sums are reached
+   * - ``clip_bmc``, ``clip_prove``
+     - free in every cycle
+     - every property below, with the engine and the queue holding at most
+       the work of the exact schedule
+   * - ``clip_cover``
+     - free in every cycle
+     - clipped due updates reach both the busy and the idle engine, and the
+       engine idles where the exact schedule has it busy
+
 What is proved
 --------------
 
@@ -22,7 +48,8 @@
        this on the macro inputs.
      - macro stand-in, on its own pins
    * - ``corr_skip_set`` never rises when updates arrive every 8 cycles in
-       the order 0, 1, ..., 31, 0, ... after the memory clear.
+       the order 0, 1, ..., 31, 0, ... after the memory clear, whether or
+       not each update is clipped.
      - property module
    * - The engine is idle while the memory clear owns the port, so the clear
        and an update never share a cycle.
@@ -51,6 +78,12 @@
   cycle and checks the access order on its pins;
 * the clock gate, which passes the clock through.
 
+The harness ties the clip flag to 0 unless the script defines ``CLIP_FREE``,
+which only the clip tasks do. It then connects the flag to a harness input,
+which SBY makes free in every cycle. Left free in the exact tasks, the flag
+fails the exact queue assertion in step 3, since a clipped first update of
+subband 0 leaves the queue empty where the schedule has it full.
+
 The stand-in marks its read data ``(* anyseq *)``. read_slang keeps the
 mark but leaves the wire undriven, and ``prep`` then ties it to a constant x
 and folds comparisons of it, so an assertion that both lanes read the same
@@ -84,6 +117,20 @@
   one edge after each odd sample;
 * the environment's own counters are consistent with reset and the clear.
 
+With the clip flag free, the due flags keep the invariant above, because a
+clipped update toggles its flag as a queued one does. The engine and the
+queue, however, fall behind the exact schedule whenever a due update is
+dropped, so the clip tasks replace the exact engine and queue invariant by a
+bound on the work left. You count the work left in cycles as the steps left
+in the engine (16 minus the step while busy) plus 16 for a queued update, or
+17 if the engine is idle, because the take is registered. At each edge the
+work W becomes max(W + 15, 17) with a due update and max(W - 1, 0) without
+one. Both grow with W, and a clipped update only removes a due update, so
+the work starts equal to that of the exact schedule after reset and never
+exceeds it. A skip needs 18 or more at a due update, and the exact schedule
+holds at most 17 there. The clip tasks also assert that an idle engine
+stands at step 0. Without the bound the clip induction is undecided.
+
 Running it
 ----------
 
@@ -91,12 +138,21 @@
 
     make -f formal/formal.mk formal
     make -f formal/formal.mk formal-fault
+    make -f formal/formal.mk formal-clip-fault
 
-``formal`` runs the bounded check, the induction and the cover task, and fails
-unless each reports PASS. An undecided induction counts as a failure.
+``formal`` runs the six tasks of ``FORMAL_TASKS`` in turn and fails unless
+each reports PASS. An undecided or unknown result counts as a failure.
 ``formal-fault`` applies ``tests/faults/correlator_early_write.patch``, which
 writes each word one cycle after its read, and passes only if the bounded
-check then fails. Logs and traces go to ``build/formal/``.
+check then fails. ``formal-clip-fault`` runs ``clip_bmc`` on two broken
+variants of the clip handling and passes only if both fail:
+
+* ``tests/faults/correlator_clip_phase.patch`` leaves the due flag of a
+  clipped update set, so the subband loses its update phase;
+* ``tests/faults/correlator_clip_load.patch`` queues a clipped update whether
+  or not its subband is due.
+
+Logs and traces go to ``build/formal/``.
 
 The bounded check comes first and the induction second, as described in
 "Formal Verification with Yosys-SMTBMC" (Clifford Wolf), in the sections
@@ -107,8 +163,9 @@
 Results
 -------
 
-The figures come from ``make formal`` and ``make formal-fault`` with the
-``setundef`` line in the script.
+The figures come from ``make formal``, ``make formal-fault`` and
+``make formal-clip-fault`` on the copy with the receive clip hold applied,
+with the ``setundef`` line in the script.
 
 .. list-table::
    :header-rows: 1
@@ -120,7 +177,7 @@
    * - bmc
      - 48 cycles
      - PASS
-     - 74 s
+     - 62 s
    * - prove
      - 8 cycles, induction succeeded at length 3
      - PASS
@@ -129,10 +186,45 @@
      - 40 cycles
      - back-to-back take reached at cycle 19, finished sum at cycle 20
      - 1 s
+   * - clip_bmc
+     - 24 cycles
+     - PASS
+     - 8 s
+   * - clip_prove
+     - 8 cycles, induction succeeded at length 3
+     - PASS
+     - under 1 s
+   * - clip_cover
+     - 40 cycles
+     - clipped due update with the engine idle reached at cycle 2, engine
+       idle where the exact schedule has it busy at cycle 4, clipped due
+       update with the engine busy at cycle 18, back-to-back take at cycle
+       19, finished sum at cycle 20
+     - 1 s
    * - bmc with the early-write patch
      - 48 cycles
      - FAIL at cycle 5, write-back check in the macro stand-in
      - under 1 s
+   * - clip_bmc with the clip phase patch
+     - 24 cycles
+     - FAIL at cycle 3, due flag invariant
+     - under 1 s
+   * - clip_bmc with the clip load patch
+     - 24 cycles
+     - FAIL at cycle 11, work bound
+     - under 1 s
+
+The whole ``formal`` target took 76 s, and the three fault targets 2 s more.
+The clip bounded check is 24 cycles deep to keep that time close to that of
+the exact tasks alone. It covers the first three updates, and the clip
+induction covers every later cycle. A separate run at 48 cycles also passed,
+in 109 s.
+
+In round-robin order the queue is never full at a due update, with or
+without clipped updates, so these proofs do not exercise the clip gate on
+the due flag (``queue_full & ~update_clip``) or the skip of a clipped update
+with a full queue. With that gate removed, ``clip_prove`` still passes. The
+proof says nothing about skip and due decisions outside round-robin order.
 
 The proof covers the default of two lanes. The datapath values (integrator
 sums and magnitudes) are not part of the proof. The testbench compares them
diff -ruN a/formal/formal.mk b/formal/formal.mk
--- a/formal/formal.mk	2026-12-26 22:17:01.009559311 +0000
+++ b/formal/formal.mk	2026-12-26 22:17:01.043760839 +0000
@@ -1,6 +1,13 @@
 # Schedule proof of the dither correlator
 
-FORMAL_TASKS := bmc prove cover
+# Tasks, each of which must end PASS
+# bmc, prove and cover hold the clip flag at 0 and check the exact schedule:
+# the bounded check and the induction prove the read/write exclusion of the
+# integrator macros, no skip in round-robin order, the clear exclusion and the
+# clock gate, and cover reaches back-to-back updates. clip_bmc and clip_prove
+# prove the same with the clip flag free in every cycle, and clip_cover shows
+# that clipped due updates reach the busy and the idle engine.
+FORMAL_TASKS := bmc prove cover clip_bmc clip_prove clip_cover
 FORMAL_OUT := build/formal
 FORMAL_FAULT := tests/faults/correlator_early_write.patch
 
@@ -31,6 +38,28 @@
 	grep -h "failed assertion" $(FORMAL_OUT)/fault/run.log || true; \
 	test "$$status" = FAIL
 
+# Clip schedule proof on deliberately broken clip handling
+CLIP_FAULTS := tests/faults/correlator_clip_phase.patch tests/faults/correlator_clip_load.patch
+
+.PHONY: formal-clip-fault
+
+# Run the clip bounded check on each broken variant, which must fail
+formal-clip-fault:
+	@for fault in $(CLIP_FAULTS); do \
+	  name=$$(basename $$fault .patch); \
+	  echo "formal: pec_correlator with $$fault, expecting FAIL"; \
+	  rm -rf $(FORMAL_OUT)/$$name; \
+	  mkdir -p $(FORMAL_OUT)/$$name/rtl $(FORMAL_OUT)/$$name/formal; \
+	  cp rtl/pec_correlator.sv $(FORMAL_OUT)/$$name/rtl/; \
+	  cp formal/*.sv formal/pec_correlator.sby $(FORMAL_OUT)/$$name/formal/; \
+	  patch -s -d $(FORMAL_OUT)/$$name -p1 < $$fault || exit 1; \
+	  (cd $(FORMAL_OUT)/$$name/formal && TMPDIR=/tmp sby -f -d ../run pec_correlator.sby clip_bmc > ../run.log 2>&1); \
+	  status=$$(cut -d' ' -f1 $(FORMAL_OUT)/$$name/run/status 2>/dev/null); \
+	  echo "formal: $$name $${status:-ERROR}"; \
+	  grep -h "failed assertion" $(FORMAL_OUT)/$$name/run.log; \
+	  test "$$status" = FAIL || exit 1; \
+	done
+
 # Equivalence of mutant 99
 EVENT_SUBBAND_FAULT := tests/faults/event_subband_queue.patch
 
diff -ruN a/formal/pec_correlator.sby b/formal/pec_correlator.sby
--- a/formal/pec_correlator.sby	2026-12-26 22:17:01.009624433 +0000
+++ b/formal/pec_correlator.sby	2026-12-26 22:17:01.043416875 +0000
@@ -4,26 +4,32 @@
 # induction, run in that order as "Formal Verification with Yosys-SMTBMC"
 # (Clifford Wolf) lays out in its sections "Bounded Model Check (BMC)",
 # "Temporal Induction" and "Typical Workflow". The cover task shows that the
-# constrained inputs reach back-to-back updates.
+# constrained inputs reach back-to-back updates. The exact tasks hold the
+# clip flag at 0, and the clip tasks leave it free in every cycle.
 
 [tasks]
-bmc
-prove
-cover
+bmc: bounded exact
+prove: induction exact
+cover: reach exact
+clip_bmc: bounded clip
+clip_prove: induction clip
+clip_cover: reach clip
 
 [options]
-bmc: mode bmc
+bounded: mode bmc
 bmc: depth 48
-prove: mode prove
-prove: depth 8
-cover: mode cover
-cover: depth 40
+clip_bmc: depth 24
+induction: mode prove
+induction: depth 8
+reach: mode cover
+reach: depth 40
 
 [engines]
 smtbmc z3
 
 [script]
-read_slang --top pec_correlator_formal pec_correlator_formal.sv pec_correlator.sv pec_sram_1p_256x48_stub.sv pec_clock_gate_stub.sv pec_correlator_props.sv
+exact: read_slang --top pec_correlator_formal pec_correlator_formal.sv pec_correlator.sv pec_sram_1p_256x48_stub.sv pec_clock_gate_stub.sv pec_correlator_props.sv
+clip: read_slang -D CLIP_FREE --top pec_correlator_formal pec_correlator_formal.sv pec_correlator.sv pec_sram_1p_256x48_stub.sv pec_clock_gate_stub.sv pec_correlator_props.sv
 # Drive the anyseq stand-ins before prep folds them
 # read_slang leaves a wire marked anyseq undriven, and prep would tie it to a
 # constant x and fold comparisons of it, so the read data would not be free.
diff -ruN a/formal/pec_correlator_formal.sv b/formal/pec_correlator_formal.sv
--- a/formal/pec_correlator_formal.sv	2026-12-26 22:17:01.009657966 +0000
+++ b/formal/pec_correlator_formal.sv	2026-12-26 22:17:01.043613233 +0000
@@ -11,9 +11,21 @@
   input logic [4:0]  update_subband,
   input logic [13:0] update_error_i,
   input logic [13:0] update_error_q,
-  input logic [15:0] update_signs
+  input logic [15:0] update_signs,
+  input logic        update_clip
 );
 
+  logic clip;
+
+  // Hold the clip flag at 0 for the exact schedule
+  // The exact-schedule invariants count every due update as queued, so only
+  // the clip tasks leave the flag free in each cycle.
+`ifdef CLIP_FREE
+  assign clip = update_clip;
+`else
+  assign clip = 1'b0;
+`endif
+
   // Leave the event outputs open, so the proof drops the magnitude datapath
   // that no property observes.
   pec_correlator correlator (
@@ -28,6 +40,7 @@
     .update_error_i(update_error_i),
     .update_error_q(update_error_q),
     .update_signs(update_signs),
+    .update_clip(clip),
     .corr_skip_set(),
     .event_valid(),
     .event_subband(),
diff -ruN a/formal/pec_correlator_props.sv b/formal/pec_correlator_props.sv
--- a/formal/pec_correlator_props.sv	2026-12-26 22:17:01.009687732 +0000
+++ b/formal/pec_correlator_props.sv	2026-12-26 22:17:01.043660201 +0000
@@ -6,6 +6,7 @@
   input logic             clear_active,
   input logic             update_valid,
   input logic [4:0]       update_subband,
+  input logic             update_clip,
   input logic             corr_skip_set,
   input logic             gate_enable,
   input logic [31:0]      due,
@@ -33,6 +34,8 @@
   logic [3:0] expected_step;
   logic       expected_queue;
   logic [31:0] expected_due;
+  logic [5:0]  work;
+  logic [5:0]  expected_work;
 
   // State one edge ago, for the clock gate check
   logic             checked = 1'b0;
@@ -44,6 +47,19 @@
   logic             summing_before;
   logic             summing_last_before;
 
+  // Count the cycles of engine work left
+  // A queued update waits one edge longer when the engine is idle, because
+  // the take is registered.
+  function automatic logic [5:0] work_left(input logic busy, input logic [3:0] step, input logic queued);
+    work_left = 6'd0;
+    if (busy) begin
+      work_left = 6'd16 - 6'(step);
+    end
+    if (queued) begin
+      work_left = work_left + (busy ? 6'd16 : 6'd17);
+    end
+  endfunction
+
   // Track the receive order
   always @(posedge clk) begin
     reset_done <= 1'b1;
@@ -171,10 +187,30 @@
       expected_step = expected_busy ? steady_step : 4'd0;
       expected_queue = gap == 3'd0;
     end
+  end
+
+`ifndef CLIP_FREE
+  // Hold the engine and queue to the exact schedule
+  always_comb begin
     assert (engine_busy == expected_busy);
     assert (engine_step == expected_step);
     assert (queue_valid == expected_queue);
   end
+`else
+  // Bound the engine and queue by the exact schedule
+  // A clipped update drops out, so the engine and the queue never hold more
+  // work than the exact schedule. The work left after an edge follows from
+  // the work before it and the due update alone, and never falls when either
+  // grows, so the bound carries from edge to edge. A skip needs more work
+  // than the exact schedule ever holds at a due update.
+  assign work = work_left(engine_busy, engine_step, queue_valid);
+  assign expected_work = work_left(expected_busy, expected_step, expected_queue);
+
+  always_comb begin
+    assert (engine_busy || (engine_step == 4'd0));
+    assert (work <= expected_work);
+  end
+`endif
 
   // Show that back-to-back updates and finished sums are reached
   always_comb begin
@@ -182,6 +218,15 @@
     cover (summing_last);
   end
 
+`ifdef CLIP_FREE
+  // Show that clipped due updates reach the busy and the idle engine
+  always_comb begin
+    cover (update_valid && due[update_subband] && update_clip && engine_busy);
+    cover (update_valid && due[update_subband] && update_clip && !engine_busy);
+    cover (expected_busy && !engine_busy);
+  end
+`endif
+
 endmodule
 
 // Attach the properties to every correlator
@@ -191,6 +236,7 @@
   .clear_active(clear_active),
   .update_valid(update_valid),
   .update_subband(update_subband),
+  .update_clip(update_clip),
   .corr_skip_set(corr_skip_set),
   .gate_enable(gate_enable),
   .due(due),
diff -ruN a/tests/faults/correlator_clip_load.patch b/tests/faults/correlator_clip_load.patch
--- a/tests/faults/correlator_clip_load.patch	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/faults/correlator_clip_load.patch	2026-12-26 22:17:01.048115721 +0000
@@ -0,0 +1,15 @@
+deliberate test bug: a clipped update is queued whether its subband is due
+or not, so the engine takes more work than the round-robin schedule allows.
+The clip schedule proof (make formal-clip-fault) must fail on this patch.
+
+--- a/rtl/pec_correlator.sv
++++ b/rtl/pec_correlator.sv
+@@ -118,7 +118,7 @@
+ 
+   // Decide the due update
+   // A clipped update is dropped: it neither queues nor skips
+-  assign update_due = update_valid & due[update_subband] & ~update_clip;
++  assign update_due = update_valid & (due[update_subband] | update_clip);
+   assign queue_open = ~queue_valid | take;
+   assign queue_full = queue_valid & ~take;
+   assign queue_load = update_due & queue_open;
diff -ruN a/tests/faults/correlator_clip_phase.patch b/tests/faults/correlator_clip_phase.patch
--- a/tests/faults/correlator_clip_phase.patch	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/faults/correlator_clip_phase.patch	2026-12-26 22:17:01.048085474 +0000
@@ -0,0 +1,15 @@
+deliberate test bug: a clipped update leaves the due flag of its subband set,
+so the subband loses its update phase.
+The clip schedule proof (make formal-clip-fault) must fail on this patch.
+
+--- a/rtl/pec_correlator.sv
++++ b/rtl/pec_correlator.sv
+@@ -135,7 +135,7 @@
+     end else begin
+       for (int s = 0; s < 32; s++) begin
+         if (update_valid & (update_subband == 5'(s))) begin
+-          due[s] <= ~due[s] | (queue_full & ~update_clip);
++          due[s] <= ~due[s] | queue_full | update_clip;
+         end
+       end
+     end
