Design review
=============

The design review of the plan found DR-1 to DR-9, each shown on a concrete
case. A second reading of the plan and the requirements added three cases
(SR-1 to SR-3), and the review of the staged register read after RTL freeze
added SR-4. The review of engineering change 1, the receive clip hold,
found EC-1 to EC-5, and the work on its ECO added EC-6. Each row gives the failing case, its severity, the fix, and
the test or run that covers it, with the state after run ``seventh_route``
(release 1.2) where a layout run decides it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One correlator update is 8 reads and 8 writes on a single-port macro, 16 cycles. At full rate the port is fully booked, and an update tied to its own pass slot skips about 3% of updates and makes one subband per round wait three samples.
     - serious
     - A one-entry queue holds a due update (subband, residual, 16 signs). Updates run back to back. A due update that finds the queue full is skipped, counted and stays due.
     - SBY proof of ``pec_correlator`` (``make formal``); bench run ``workload`` against the model
   * - DR-2
     - ``ds_in`` and ``rx_in`` of one subband in the same cycle: a newest-first pass reads the new sample in place of the one 15 older, for 7 of 8 stream offsets near alignment.
     - serious
     - The pass latches the newest position at its start and reads oldest first. The only remaining meeting, a write to the oldest word in the pass's first read cycle, is held one cycle.
     - bench run ``offsets`` (downstream-to-receive offset 0 to 15 cycles)
   * - DR-3
     - A reset of one domain during a register transfer completes a read with 0x0000 from a core in reset, or a write with part of its address and data.
     - serious
     - Superseded by SR-1: each side is reset only by its own reset, the core commits four cycles after capture if the request is still high, and the read data is held without reset.
     - bench run ``register_resets``
   * - DR-4
     - A quiet subband's power falls to about 2. A full-scale residual then drives a tap past full scale in one update, and the estimate wraps the 14-bit output.
     - serious
     - Divide by max(P, 256 ``P_MIN``, E/16, 1). Saturate taps to 16 bits and the cancelled sample to 14 bits.
     - bench run ``saturation`` (idle subband, full-scale case)
   * - DR-5
     - P = 6144 normalized by shift and mantissa gives a step 2.25 times too large.
     - minor
     - Multiply by the reciprocal of the mantissa from a 128-entry table.
     - the model's normalization check, run at the start of every bench run
   * - DR-6
     - The west in-block margin of 2.57 ns ignores 0.218 ns of uncertainty and about 0.25 ns of clock derate.
     - minor
     - The specification derives 2.1 ns. West port flip-flops stand next to their pins.
     - placed timing at slow, port paths listed in the run record
   * - DR-7
     - A 0.35 ns SRAM clock advance with 0.3 ns of flop spread exceeds the 0.6 ns skew.
     - minor
     - No planned advance. SRAM input hold is met with delay cells, one or more at each SRAM input pin, placed before any other hold repair.
     - skew and insertion script over every sink (after clock tree synthesis). ``seventh_route``: 229 delay cells at SRAM pins after the tree, 45 at global route and 55 in the ECO; SRAM hold met at every corner (sign-off slack); skew 0.307 ns at slow on the final layout (met)
   * - DR-8
     - A literal "Metal4 and Metal5 only" fails on every trunk net, whose cell pins are on Metal1.
     - minor
     - The rule holds for routed wire. The trunk report lists via stacks and landing shapes below Metal4 per net.
     - trunk report on the final layout. ``seventh_route``: the trunk routed alone on Metal4 and Metal5 and held while the other nets route; 424 of 424 trunk nets with no run below Metal4 beyond the 1 um landing, smallest space 0.42 um (met). With one shared route, release 1.1 left 238 of 424 with Metal2 or Metal3 runs of up to 72 um
   * - DR-9
     - The stock tree builder over 2 mm gives more than 3.5 ns of insertion against 2.7 ns.
     - minor
     - A hand-built buf_16 trunk to the die centre and an H-tree, with the builder for the leaves.
     - skew and insertion script (after clock tree synthesis). ``seventh_route``: insertion 2.17 ns at slow on the final layout (met)
   * - SR-1
     - A reset of ``clk_reg`` alone, through the ANDed handshake reset, clears the core's write enable asynchronously inside the setup window of 16 register flip-flops, so a write can land in part. A reset of ``clk_core`` alone drops ``reg_ack`` at any phase of ``clk_reg``.
     - serious
     - Each side is reset only by its own reset, and learns of the other's through the request or acknowledge synchronizers. The core commits four cycles after capture only while the synchronized request stays high. The held read data has no reset.
     - bench run ``register_resets``; four-state reset simulation
   * - SR-2
     - A converged subband goes quiet, P falls to ``P_MIN``, then loud samples return. With a leak of 1/16 or slower, step x energy / P exceeds 2 for many samples, and NLMS diverges. A model written from the plan diverges identically.
     - serious
     - The normalization also takes the pass's regressor energy E: D = max(P, 256 ``P_MIN``, E/16, 1), which bounds the normalized loop gain below 1.
     - bench run ``saturation`` (its quiet-then-loud case)
   * - SR-3
     - The only listed aging check shows that the SDC holds the 1.12 derate, not that the routed paths meet it. A path that misses by 0.3 ns aged shows positive slack at 1.05.
     - serious
     - A script of ``make signoff`` times setup on the extracted layout at slow with 1.12 on cells and 1.05 on nets, confirms the derates are in force, and fails on negative slack.
     - ``scripts/derate_check.tcl`` in ``make signoff``. ``seventh_route``: derates confirmed in force, macros included; setup 0.458 ns at slow in ``func`` and 5.666 ns in ``shift`` (met)
   * - SR-4
     - The register read selected across the die in its commit cycle, from the power estimator's bypass registers into the held read data, and missed setup by 1.16 ns at slow (``second_route``). The change registers the selection at C + 2 and C + 3, so a read returns the value after edge C + 1, and ``POWER[s]`` the stored power, which is new at d + 5. Worked through: each read is one register's value at one edge. A write commits at the edge that raises its acknowledge, and no later transfer is captured before the core sees that request fall, so no acknowledged write is missed. A core reset before C + 4 ends the transfer without a commit, and the stage registers need no reset because every commit takes them three edges after its own capture. Test mode does not change them, and the held read data and its crossing into ``clk_reg`` are as before. The interface description gives a wrong reason for the write order (a requester that drives the sample ports does see core edges), and its register table still gives ``POWER[s]`` as P[s], one edge newer than a read returns.
     - serious (the setup miss), minor (the interface text)
     - The RTL stands. The interface description gives the order from the acknowledge and ``POWER[s]`` as the stored power, and the specification names the stage registers beside the held read data as not reset. The path from the stored powers into the first stage still crosses the die in one cycle; its timing is in the run record of the release run.
     - bench runs ``hazards`` (``STATUS`` changed at C - 1 to C + 3, ``POWER[s]`` at C - 5 to C - 1) and ``levels`` (``MAG``, ``GAIN``, ``MU`` with the read edge at T + 15 to T + 19), which fail unless their reads tell C + 1 from C, C + 2, C + 3 and C + 4; ``make read-timing-fault`` (``tests/faults/read_commit_value.patch`` returns the value at C + 4, and ``hazards`` fails)
   * - EC-1
     - Fill is placed in the route stage and replaced after every ECO pass, and the final stage only writes out the ECO stage's database, so no routed database without fill exists. An ECO started from the route stage would lose the release ECO's buffers, SRAM delay cells, diodes and rerouted nets (100 slew misses at slow in ``seventh_route``) and count them against the change.
     - serious
     - The change starts from the release ECO stage's database (``build/flow/eco``), works in ``build/clip/flow`` so that the start is never overwritten, removes only the fill under the sites that it takes, refills what is left over, and lists the removed fill cells in the ``[frozen]`` table's except list.
     - sign-off's frozen check (placement, ``cells_moved`` 0) and the goals of ``signoff/privet_ec_clip.toml``
   * - EC-3
     - The clip flag is a new correlator input that the proof harness leaves open. Free, the exact-schedule assertion fails within four steps (a clipped first update leaves the queue empty where the schedule expects it full). Tied off, the single-port exclusion of release 1.3 is unproved.
     - serious
     - The proof patch ties the input to 0 in the exact-schedule tasks, and adds ``clip_bmc``, ``clip_prove`` and ``clip_cover`` with it free, which assert the read/write exclusion, no skip and a bound on the engine's remaining work, on smtbmc with z3.
     - ``make clip-formal`` in CI (six tasks; ``formal-clip-fault`` fails on a clipped update that keeps its due flag and on one that is queued)
   * - EC-4
     - With the document change inside the patch, the interface description would still list ``STATUS`` bits 0 to 4 and unused bits as 0, so a testbench written from it fails at the first ``STATUS`` read after a clipped sample (0x0020).
     - serious
     - Documents are not frozen. The interface description and the specification describe the clip hold in place, with ``STATUS`` bit 5, and say which releases lack it. Only RTL, model, testbench, run list and proofs are patches.
     - bench run ``clip`` of the patched copy, written from the interface description (each full-scale code on I and Q alone at full rate, due and not-due passes with the schedule after them, a repeat, a due pass on a full queue, ``RX_CLIP`` set and cleared at one edge, a core reset in traffic, ``AUTO`` 0 and 1); it and five other runs fail on the release 1.2 RTL
   * - EC-5
     - Minor items: the window still holds 2^WIN updates and closes one update later; the goals need numbers; the except list needs one reason that covers every entry; the change's configuration cannot include the release one; the requests that meet need rows for a clipped repeat and a clipped due pass on a full queue.
     - minor
     - The specification ("Receive clip hold") states the window rule and the estimates with goals at twice them. ``signoff/privet_ec_clip.toml`` repeats the release configuration's modes, macros, scan insertion and crossings, with one reason for its except list. The interface description has the two rows.
     - bench run ``clip`` (window through ``MAG`` reads against the model); sign-off's goals and frozen check on the change
   * - EC-6
     - The plan expected tens of cells. In the release netlist the correlator's full-queue term reaches the 32 due flags through gates that it shares with the queue's load enables, so one gate on that term would also change the queue's loads, and a due flag cannot be gated without its subband decode.
     - minor
     - Each due flag keeps its old data cone and gets a two-cell override, fed by a two-group decode of the subband with the clipped update: 82 of the change's 135 logic cells. A second review worked the gates, the merged register names and the timing margins through against the patched resynthesis and found no fault.
     - sign-off's equivalence check of the change's netlist against the patched resynthesis; the frozen check's figures against the goals
