Sixth routed run: held routing
==============================

The route and ECO stages with held routing (``HELD_ROUTE=1``,
``flow/held.tcl``, commits 112fddd and 71cd9fd), run on the clock tree
database of run ``fifth_route`` (release 1.1): synthesis to the clock tree are
that run's, whose inputs no later commit changed. The route and ECO stages
were started by hand with ``HELD_ROUTE=1`` at 8 threads; the final stage ran
by ``make HELD_ROUTE=1 final`` on their databases, with the two stages'
content stamps written for the scripts as committed. The route stage ran with
``flow/held.tcl`` before 71cd9fd, which changes only the release of held nets
named by markers, and its rounds released no supply net; the first ECO start
stopped on exactly that (a marker naming ``VDD``), and the ECO recorded here
ran with 71cd9fd. The machine also ran local CI during the ECO, which slowed
it.

This is not a release: ``make signoff`` did not run, and sign-off ran only the
checks listed below. Release 1.1 (run ``fifth_route``) stays the release.

Route stage
-----------

* The trunk, 424 nets of rule ``clock_trunk``, routed alone on Metal4 and
  Metal5 in a session of its own, with every other net's global routing
  guides cleared, and read back into the stage's database.
* Every other net (61,961) routed in a session of its own from a DEF in which
  the trunk was held as special wiring, its Metal4 and Metal5 shapes grown by
  0.21 um so that other nets keep the rule's 0.42 um: one round, no marker;
  all 61,961 nets read back.
* Antenna rounds: 51 nets over the ratio after the first route; the diodes'
  51 nets routed again with every other net held, 10 markers in the first
  round, none after releasing 8 held nets; then 3 nets, one round; then none.
* Stage time 2,162 s, against 1,963 s in run ``fifth_route``.
* Trunk report on the routed database: PASS, 424 of 424, no wire off Metal4
  and Metal5 beyond the landings, smallest space 0.42 um (233 of 424 failing
  on the routed database of ``fifth_route``).
* Extracted at slow: setup 0.462 ns, hold 0.131 ns, 100 slew misses; fast
  hold 0.007 ns (``fifth_route``: 0.487 ns, 0.136 ns, 127, 0.006 ns).

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets to route (rounds)
     - Markers by round
     - Open nets after extraction
     - Setup / hold slow, hold fast (ns), slew misses at slow
   * - 1
     - 438 rerouted, 184 held nets released (4 rounds), 542 read back;
       antenna: 28 nets (2 rounds), 1 net (2 rounds)
     - 160, 24, 6, 0
     - 0 (76 trunk nets in run ``fifth_route``)
     - 0.458 / 0.269, 0.075; 27
   * - 2
     - 41 rerouted, 46 released (4 rounds), 71 read back; antenna: 3 nets
       (1 round)
     - 28, 15, 1, 0
     - 0
     - 0.458 / 0.269, 0.101; 9

No trunk net was routed again; three leaf clock nets were, as held neighbours
that markers named. Stage time 3,016 s. The stage's own check, one session a
corner and mode on the final extraction:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew, capacitance, open
   * - slow, ``func`` / ``shift``
     - 0.458 / 5.666
     - 0.269 / 0.269
     - 9, 0, 0
   * - typical, ``func`` / ``shift``
     - 1.420 / 6.326
     - 0.172 / 0.172
     - 0, 0, 0
   * - fast, ``func`` / ``shift``
     - 1.707 / 6.675
     - 0.101 / 0.101
     - 0, 0, 0

Clock check: PASS, 0.146 ns slew, 0.307 ns skew, 2.17 ns insertion at slow.

Excerpts of the stage logs and of sign-off are in ``runs/sixth_route/``.

.. image:: sixth_route.jpg

Final layout
------------

Trunk report: **PASS**, 424 of 424 trunk nets on Metal4 and Metal5 at double
width, no run below Metal4 beyond the 1 um landing, smallest space 0.42 um
(between two trunk nets), 120,517 minimum-area patches read.

Sign-off, ``signoff run signoff/privet_ec.toml --only
routing,antenna,slack,electrical,clocks,lvs -j 8`` on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``sixth_route``
     - Release 1.1 (``fifth_route``)
   * - routing
     - 6 of 6
     - 6 of 6
   * - antenna
     - 1 of 1
     - pass
   * - slack
     - 42 of 42: setup 0.458 ns at slow, hold 0.101 ns at fast
     - 42 of 42: setup 0.492 ns, hold 0.100 ns
   * - electrical
     - **17 of 19**: 9 pins over 0.9 ns at slow in ``func`` and ``shift``,
       worst 1.102 ns (``place22017/A``)
     - 19 of 19, worst 0.784 ns
   * - clocks
     - 16 of 16
     - pass
   * - lvs
     - 11 of 11 (the SRAMs black boxes)
     - pass

Verdict of that partial run: ``SIGNOFF FAIL privet_ec (not signed off): 5
passed; failed: electrical``, the other checks not run. Sign-off's DRC (``--only drc``) was started on
the same layout beside it. The release run's DRC took 75 minutes, and this
one had not finished when the run was recorded, so this layout has no DRC
result.

Cause of the slew misses
------------------------

All 9 pins lie on one net, ``net26540``, which the ECO's second pass made. The
net it came from, ``net22018``, runs from a placement buffer above history
bank 0 (``place22018``, at 579, 714) to two placement buffers below it
(``place22017`` and ``place22015``, at y 431 and 457), so it must go round
the macro (702.8 x 137.0 um, from x 189 to 892). Read by
``runs/sixth_route/slew/run.sh`` (timing at slow from each stage's SPEF,
lengths from each stage's DEF; its output is ``runs/sixth_route/slew/report.txt``,
from which the wire capacitance lines below are taken):

.. list-table::
   :header-rows: 1

   * - Stage, run
     - Driver
     - Loads
     - Routed length (Metal2, 3, 4, 5), um
     - Worst slew, ns
   * - route, ``fifth_route``
     - ``place22018`` buf_2
     - 5
     - 1,248.5 (64, 233, 339, 612), round the west end of the strip
     - 0.916
   * - route, ``sixth_route``
     - ``place22018`` buf_2
     - 5
     - 1,222.2 (87, 44, 332, 759), through the middle gap, beside the trunk
     - 0.871
   * - ECO, ``fifth_route``
     - ``place22018`` buf_4
     - 5
     - 1,254.7 (62, 235, 345, 613)
     - 0.527
   * - ECO, ``sixth_route``
     - ``fanout26550`` buf_2, behind ``place22018`` buf_4
     - 8 (4 of them diodes)
     - 1,255.6 (239, 831, 121, 65)
     - 1.102

Held routing did not lengthen the net: at the route stage it was 26 um
shorter than in ``fifth_route`` and its slew lower::

    fifth_route, route stage:  Net net22018  Wire capacitance: 0.258
    sixth_route, route stage:  Net net22018  Wire capacitance: 0.249
    sixth_route, ECO:          Net net26540  Wire capacitance: 0.286
                               fanout26550/X output sg13g2_buf_2 slew 0.943
                               place22017/A input sg13g2_buf_2 slew 1.102

The ECO's first pass
sized ``place22018`` up to buf_4 in both runs, as the route stage's slew
(0.871 ns) was over the repair's 0.63 ns, and routed its net again. In
``sixth_route`` that route had every other net held, and the pass's antenna
rounds then put five diodes on the net (``ANTENNA_169`` to ``ANTENNA_172``
in the first round, ``ANTENNA_225`` in the second; the pass added 70 diodes
in all, against 33 in ``fifth_route``). With 10 loads against the cells'
fanout limit of 8, the second pass's ``repair_design`` found a fanout
violation (one of the 5 it reported) and split the net: a new sg13g2_buf_2,
``fanout26550``, beside the driver took the four far loads and four diodes.
The new net had no wire yet and was judged by the wire load model
(``EST-0027``), so neither ``repair_design`` nor the ECO's own slew repair saw
it as slow. It was routed through the middle gap, where the trunk runs, on
Metal2 and Metal3 in short pieces (1,070 um of its 1,256), and ended at
1.10 ns with no pass left. Its driver and its first four loads read 0.94 to
0.95 ns, the other five pins 1.10 ns.

The ECO now runs up to two passes beyond its planned two while the extracted
wires leave a slew or capacitance miss, and the stage fails if one is left,
as does its one-session-a-corner check (commit 9b1c24d). A further pass sees
``net26540`` on its own wire and sizes ``fanout26550`` up. The fanout
repair on diodes is the tool's: the diodes count as loads under the cells'
limit, and the flow does not override it.

What is left
------------

Sign-off's DRC did not finish on this layout, and ``make signoff`` did not
run with held routing before the release run of 1.2.
