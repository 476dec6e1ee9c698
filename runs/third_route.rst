Third routed run: clock-gate feeds, stopped in the ECO
======================================================

Run ``make final views picture`` on commit 845b0f8 (RTL of commit befa8ed),
8 threads, continuing the placed database of run ``second_route`` (the
placement stages' scripts did not change, so their results were kept). It
tests the two fixes that ``second_route`` called for: feed buffers for clock
gates far from their trunk net, and a second ECO round by sizing only. It
reached a routed, extracted database; both attempts at the first ECO round
stopped, so there is no final layout and no sign-off run from it.

Figures
-------

Clock tree (flow's own figures, placement parasitics): the lane 1 clock gate
is fed through 3 trunk buffers from the centre net; skew 0.277 ns, insertion
2.157 ns, worst slew 0.153 ns; setup +0.205 ns at slow, hold +0.131 ns slow
and +0.100 ns fast; 300 SRAM pin delay cells.

Routing: global route 0 overflow (Metal2 63.0%, Metal3 64.0%, Metal4 25.7%,
Metal5 28.9%), 5.66 m; WNS -2.46 ns at the global-route estimate before repair
and -1.42 ns (TNS -8.44 ns) after it; detailed route 0 violations, 42 minutes.

Project clock check on the routed database with its extracted parasitics,
every corner and both modes (``scripts/clock_tree_check.tcl`` run by hand on
``route/``): PASS, worst clock slew 0.169 ns, skew 0.360 ns and insertion
2.284 ns at slow. In ``second_route`` the same check on the routed database
gave 0.466 ns, 0.677 ns and 2.464 ns, and 0.647 ns, 0.803 ns and 2.623 ns
after the ECO had rerouted the trunk.

Trunk report on the routed database: 22 of 96 trunk nets have wire below
Metal4 beyond a 1 um pin landing, at most 12.9 um (the ``clk_core`` port).

ECO, extracted before repair: setup -1.780 ns (TNS -12.5 ns) at slow, hold
+0.049 ns at fast; 182 slew violations. The setup miss is beyond the round's
reach of 1.5 ns, so the round repaired slew and hold only. Worst path:
``power_estimator.sum_high[0]`` through the 24-bit sum (a ripple of 17
gates, 5.9 ns) and 2.0 ns of wire buffers to ``latest_power[23]``, which the
placer put far from its adder, by its loads.

The round stopped twice on its own full global route over the routed
database, with 3,857 nets taken up: first on GRT-0116 (congestion), and, with
congestion allowed (commit 8865fcc, run by hand), after a clean detailed
route, on DRT-0352 (congested guides) in the antenna round.

A trial by hand, with a copy of the ECO script outside the repository, routed
the round incrementally instead (``global_route -start_incremental`` before
the repairs, ``-end_incremental`` after, trunk wires kept): global route
passed, detailed routing and two antenna rounds ended with 0 violations and
0 antenna violations (25 minutes). But the detailed router had taken up some
trunk nets and left them without wires: on its extracted database the clock
check found no parasitics on the nets of ``clk_trunk_centre``,
``clk_trunk_band_0`` and others (1,554 failures), and the trunk report 26 of
96 nets off Metal4/Metal5. The derate check read setup -1.331 ns at slow
(TNS -6.9 ns). The trial was not taken into the flow.

Next
----

* The ECO must route its changed nets incrementally instead of globally
  routing the whole database again, and still give every trunk net that the
  detailed router takes up a route; rerouting the whole trunk in
  ``second_route`` raised skew from 0.68 to 0.80 ns.
* The power estimator's 24-bit sum needs a prefix adder kept through
  synthesis, as the other wide adders have; the register read of the power
  estimator (``second_route``'s worst path) needs its select net buffered
  strongly. Both are RTL or placement changes with this report as their
  reason.
