Fifth routed run (release 1.1)
==============================

``make signoff`` on commit 4c787f7, in a fresh clone of the repository placed
beside the locked limits, so that sign-off's ``lock`` check compares them,
with ``build/`` a link to an empty folder, at 8 threads. ``signoff run
--release`` was started beside the full sign-off once the final layout was
written, in a folder of its own (``--out``).

Four earlier starts of this release were stopped and their build folders
emptied or left aside: two at commit a74528a (the first stopped by mistake in
its route stage; the second, whose route stage routed the trunk alone first,
stopped in the slow signal route after it), one at fe19469 (stopped before
its route stage for the same reason) and one at bea0246 (stopped in its route
stage when a trial showed that its ECO's wire rewrite broke the trunk). The
trials behind those changes, and why they were dropped, are in
``trunk_trials.rst`` and ``eco_trials.rst``.

What changed since release 1.0
------------------------------

Build-changing commits after c5518bf:

* b1cb106 (bench): the ``levels`` run's traffic runs in spans until its
  stimulus check is met.
* 54213ef (ECO): the ECO extracts parasitics in a session of its own, which
  keeps the router's minimum-area patches.
* 7397ab6 and 4c787f7 (ECO): a logic gate that drives a net over the slew
  limit gets a buffer beside its output; only its net is routed again.
* 40dd445 (trunk report): every trunk net of both clocks, with layers,
  widths and spacing.
* 13dc9f8 (views): scan shift timing models per corner, the port budget
  table from sign-off.
* 86d345f and 0902835 (proofs): mutant 28 proved equivalent; the proofs'
  stand-ins give free read data.

Synthesis, floorplan, placement, the clock tree and the route stage are those
of release 1.0: the routed DEF of this run is byte for byte that of run
``fourth_route``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Slew misses at slow
     - Time
   * - clock tree and repair (placement estimate)
     - 0.257
     - 0.241 / 0.100
     -
     - 200 s
   * - detailed route, extracted
     - 0.487
     - 0.136 / 0.006
     - 127
     - 1,963 s
   * - ECO pass 1 (435 nets rerouted, 5 logic gates buffered; 76 trunk nets
       open after the first route and routed again)
     - 0.492
     - 0.267 / 0.095
     - 14
     -
   * - ECO pass 2 (37 nets rerouted, no net open)
     - 0.492
     - 0.267 / 0.100
     - 0
     - 2,199 s for the stage

The ECO's own check, one session a corner and mode on the final extraction:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew, capacitance, open
   * - slow, ``func`` / ``shift``
     - 0.492 / 5.685
     - 0.267 / 0.267
     - 0, 0, 0
   * - typical, ``func`` / ``shift``
     - 1.415 / 6.336
     - 0.182 / 0.182
     - 0, 0, 0
   * - fast, ``func`` / ``shift``
     - 1.707 / 6.681
     - 0.100 / 0.100
     - 0, 0, 0

Clock check on the ECO's result: PASS, clock slew 0.146 ns, skew 0.307 ns,
insertion 2.16 ns at slow.

Sign-off
--------

``make signoff`` ran the views, the project's checks and their faults beside
``signoff run signoff/privet_ec.toml -j 8 --record``, and ``signoff run
signoff/privet_ec.toml --release -j 8`` ran beside both on the same build.

Verdicts::

    make signoff:  SIGNOFF PASS privet_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS privet_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (``fourth_route``)
     - Release 1.1 (``fifth_route``)
   * - lock
     - N/A (checkout outside the project's home)
     - 2 of 2
   * - slack
     - setup 0.491 ns, hold 0.100 ns; FAIL on a stale pending row
     - 42 of 42: setup 0.492 ns at slow, hold 0.100 ns at fast
   * - electrical
     - 4 pins at slow over 0.9 ns (worst 1.092 ns)
     - 19 of 19: no pin over at any corner; worst 0.784 ns at slow
       (``_54070_/B1``)
   * - routing
     - 5 of 9: 9,687 minimum-area and 12 spacing markers
     - 6 of 6
   * - drc
     - 54,659 M2.d, 8,847 M3.d, 3,353 M4.d, 4 M2.b
     - 3 of 3, no marker
   * - gatesim
     - 19 of 20 (``levels`` stimulus check)
     - 20 of 20
   * - bench, coverage, mutants
     - pass
     - 14 of 14; lines 99.84%, branches 99.74%; mutants 28 of 30 (93.3%) and
       19 of 20 (95%)
   * - ir
     - 0.105% ``VDD``, 0.09% ``VSS``
     - 0.105% ``VDD``, 0.09% ``VSS``
   * - power
     - 145.5 mW
     - 145.5 mW at typical on the workload run
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     - pass
   * - equiv, lvs, crossings, antenna, grid, placement, macros, rtl, size,
       structure, design, goals, record
     - pass
     - pass

``make signoff`` itself exits with an error, because the project's trunk
report fails (below); every other part passed.

Project checks on the final layout: clock check PASS (0.146 ns, 0.307 ns,
2.16 ns), utilization PASS (52.87%), aging derate PASS (setup 0.492 ns at slow
in ``func``), TopMetal2 PASS, IR feed points PASS, scan flush PASS (9 chains,
7,844 flip-flops), four-state PASS; trunk report FAIL, 238 of 424 trunk nets
(below). Every fault demonstration failed as it must, and every view check
passed, the three shift models included (1,654 values of 574 arcs each).

Trunk
-----

The trunk report now walks every trunk net of both clocks (424: 421 of
``clk_core``, 3 of ``clk_reg``). 238 keep runs below Metal4 beyond the 1 um
landing, the longest 72.00 um on ``clk_gated_2_2_2_out``; none is narrower
than the rule, none is closer than the rule's 0.42 um to another shape on
Metal4 or Metal5 (smallest 0.44 um, ``clk_trunk_half_1_3_out`` to
``clk_trunk_half_1_3_east_out``), and every one carries the rule. The figure
equals run ``fourth_route``'s under the new report, since the routed database
is the same. ``trunk_trials.rst`` gives the three trials.

Port budgets
------------

``make port-budgets`` on the sign-off of this run, worst over the ``func``
corners, each port group's delay as the specification budgets it:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget (ns)
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - west in
     - ``ds_in_*``
     - 4.7
     - 0.802 (slow)
     - 0.201 (fast)
   * - west out
     - ``ds_out_*``
     - 4.7
     - 1.363 (slow)
     - 0.150 (fast)
   * - receive in
     - ``rx_in_*``
     - 3.3
     - 1.145 (slow)
     - 0.113 (fast)
   * - cancelled out
     - ``ec_out_*``
     - 2.9
     - 2.901 (slow)
     - 0.141 (fast)
   * - register port in (``clk_reg``)
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 20
     - 17.414 (slow)
     - 0.102 (fast)
   * - register port out (``clk_reg``)
     - ``reg_ack``, ``reg_rdata``
     - 20
     - 17.535 (slow)
     - 0.175 (fast)

Each figure is the worst of the port paths in sign-off's per-endpoint timing
tables (the integration notes say what that leaves out).
