ECO trials
==========

Runs of the ECO stage outside ``make``, each from a copy of a routed database
and its route-stage parasitics, at 8 threads. The first two, on the routed
database of run ``fourth_route`` (commit c5518bf), judged two changes to the
ECO stage ahead of the release run of 1.1. ``held_eco`` tried the ECO's
routes with every other net held, and ``eco_extra_pass`` judged the extra
slew passes ahead of the release run of 1.2.

``eco_gate_buffers``: slew
--------------------------

The ECO of commit 54213ef with one change: a logic gate that drives a net
over the slew limit gets an ``sg13g2_buf_8`` beside its output. In run
``fourth_route`` two ``sg13g2_a21oi_2`` outputs (``_59004_``, ``_59000_``)
drove 765 and 756 um of Metal4 and Metal5 round a history bank to wire
buffers 230 um away: the route stage had split their nets with a wire buffer on
the straight line, and the global router took the part from the gate round
the macro. Their slew was 0.40 ns in the placement estimate and 1.16 ns
extracted.

* Pass 1 found 5 drivers over the limit at slow and buffered 5 logic gates;
  pass 2 found none.
* The stage's own check, one session a corner and mode on the final
  extraction: no slew or capacitance violation anywhere; setup 0.492 ns at
  slow in ``func`` and 5.685 ns in ``shift``; hold 0.267 ns at slow and 0.100
  ns at fast; clock check PASS (0.146 ns slew, 0.307 ns skew, 2.16 ns
  insertion).
* ``signoff run --only electrical,slack`` on its final stage: electrical 19 of
  19 items, slack 42 of 42 (setup 0.492 ns, hold 0.100 ns).

Comparison of slews on the routed database before the ECO, placement
estimate against extraction at slow, over the 3,547 pins whose extracted slew
exceeds 0.45 ns: ratio median 0.99, 90th percentile 1.73, 99th 2.54, maximum
4.16; 84% within the 30% margin of the repairs before routing. All 120 pins
over 0.9 ns were estimated under 0.63 ns.

``eco_fixed_trunk``: clock opens
--------------------------------

As ``eco_gate_buffers``, with the wires of the 424 trunk nets set FIXED while
the stage routes and set back to ROUTED before it writes the database.

* Pass 1, first detailed route: 0 open nets (76 clock trunk nets open in the
  same route of run ``fourth_route`` and of ``eco_gate_buffers``, each found
  by the extraction and routed again). Setup 0.488 ns at slow, hold 0.100 ns
  at fast after pass 1.
* Pass 2 rerouted 33 nets; its antenna repair added 5 diodes, and the
  extraction then found one trunk net open
  (``clknet_4_3__leaf_clk_trunk_half_0_1_east_south_out_regs``, which drives
  five leaf buffers). Its wire was destroyed and routed again twice, and it
  stayed open both times; the run was stopped there. The cause was not
  established: that net kept its fixed wire through pass 2, and a diode
  added to it would have needed the wire routed again.

``eco_first_route_fixed``: the trunk fixed for the first route only
-------------------------------------------------------------------

As ``eco_fixed_trunk``, with the trunk's wires written back as ROUTED right
after pass 1's first detailed route, by the same wire rewrite that had fixed
them. The extraction after that route then found all 424 trunk nets open: the
rewrite, shown to give back the original wire on the routed database, broke
the wires that the router had written. The run was stopped while it routed
them again.

The ECO stage of the release therefore keeps the change of
``eco_gate_buffers`` only, with the extraction's open-net check and the
routing of each open net again, as in run ``fourth_route``: the cause of the
opens is known and written down, but no fix served a whole stage.

What the repair after the fact did to the trunk in the release run
``fifth_route``, from the route and final databases
(``runs/eco_trials/trunk_lengths.py``, output in
``runs/eco_trials/trunk_lengths_fifth_route.txt``): 84 of the 424 trunk nets
changed length, from -5.5 um to +14.5 um each (at most +7.6%, on
``clknet_4_4__leaf_clk_gated_0_0_1_out``), 75,915 um in all before and
75,935 um after. Sign-off's routing check found no short or open on the
final layout, the clock check passed (0.146 ns slew, 0.307 ns skew, 2.16 ns
insertion at slow), and the trunk report's failing nets rose from 233 on the
routed database, all on layers (one of them, ``net25676``, also with a
signal wire 0.28 um from its Metal4 via landing, which the ECO's routes
moved), to 238, all on layers.

* Before the change, a detailed route of the unchanged routed database alone,
  with no repair, no held nets and no incremental global route, gave 187
  markers on Metal4 and Metal5 in its first iteration and left the same 76
  trunk nets open with no marker; ``clk_trunk_half_0_1_west_south_out`` kept
  only the via stacks over its two pins and a new 23 um piece between them.
  Fixing the wires of all 1,604 clock nets instead left 8 Metal2 shorts beside
  leaf clock pins that the router never cleared.

``held_eco``: the ECO's routes with every other net held
--------------------------------------------------------

The trunk trial ``held_trunk`` (``trunk_trials.rst``) routed the other nets in
a session of its own from a DEF in which the trunk was held as special
wiring. This trial did the same for the ECO's routes, holding the trunk and
every net that the ECO had not changed, so that the router never rewrites a
trunk wire. It ran on the route and ECO databases of run ``fifth_route``
(release 1.1), by ``runs/eco_trials/held_eco/run.sh`` at 8 threads, outside
``make``; excerpts are in ``runs/eco_trials/held_eco/excerpts.txt``.

1. ``changed.py`` compared each net's DEF entry, connections and wiring,
   between the routed and the ECO database: 1,094 of 62,912 nets differ or
   are new. 423 of them are trunk nets, whose pins the ECO does not touch: its
   detailed routes rewrote their wiring, 76 of them after an open.
2. ``base.py`` took the ECO's DEF with the route stage's wiring put back on
   all 424 trunk nets.
3. ``hold_all.tcl`` removed the wires of the 671 other changed nets and made
   every other routed net special, each segment, via and minimum-area patch a
   special shape, the trunk's Metal4 and Metal5 shapes grown as in
   ``held_trunk``: 61,863 nets, 897,772 shapes and 117,691 patches, in 29 s.
4. ``route_held.tcl`` routed the nets without wires in a new session from that
   DEF. The router cannot move a held neighbour, so markers between a routed
   net and a held one stay; ``widen.py`` then added the held nets that the
   markers name to the nets to route, and the round ran again. A first
   start with no iteration limit stayed at 48 to 51 markers after 17
   iterations and was stopped; the rounds below stop the router after 8, 10,
   16 and 16 iterations.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Markers left
     - Time
   * - 1
     - 671
     - 75 (52 spacing, 23 shorts, each between a routed and a held net or
       an SRAM)
     - 296 s
   * - 2
     - 727
     - 6
     - 423 s
   * - 3
     - 732
     - 1
     - 302 s
   * - 4
     - 733
     - 0
     - 327 s

The 733 nets' wiring put into the base DEF (``splice.py``) gave a layout on
which sign-off's routing check passes 6 of 6 items, with no open or short,
and the trunk report gives 233 of 424 nets failing on layers, the route
stage's own trunk, against 238 after the ECO of run ``fifth_route``. No trunk
net was routed again. Sign-off's antenna check finds 35 nets over the ratio,
since the trial ran no antenna repair; the ECO's own rounds would. No
extraction or timing ran on it.

The trial shows a way to an ECO that never opens a trunk net, with four
rounds of five to seven minutes each, but it was not taken into the flow: the
ECO session would have to read the routed wiring back into its own database
between passes (``read_def -incremental``, tried on the routed database of
``fifth_route``, updated pins and components but read no wiring; the trial
tool of ``trunk_trials.rst``, "Reading wiring back", does it and was tested
alone), and the rounds would have to run in each pass and in its antenna
repair, which was not built.

``eco_extra_pass``: a pass for the slew misses left
-----------------------------------------------------

The ECO of commit 9b1c24d (held routing, up to two passes beyond the planned
two while a slew or capacitance miss is left) on the routed database and
parasitics of run ``sixth_route``, at 8 threads, beside the early stages of
the release run of 1.2. Its first two passes repeated those of
``sixth_route`` exactly (438 and 41 nets routed, 27 and then 9 slew misses at
slow). The third pass ran for the 9 misses: ``repair_design`` found 16 pins
over its 30% margin and resized 2 cells, among them ``fanout26550`` from
sg13g2_buf_2 to sg13g2_buf_4, and 4 nets were routed again.

.. list-table::
   :header-rows: 1

   * - Net ``net26540``
     - Driver
     - Routed length (Metal2, 3, 4, 5), um
     - Worst slew at slow, ns
   * - ``sixth_route``
     - sg13g2_buf_2
     - 1,255.6 (239, 831, 121, 65)
     - 1.102
   * - ``eco_extra_pass``
     - sg13g2_buf_4
     - 1,215.9 (230, 644, 97, 245)
     - 0.667

The stage's own check found no slew or capacitance miss and no open net at any
corner and mode, with setup 0.458 ns at slow and hold 0.269, 0.172 and
0.101 ns at slow, typical and fast, and the clock check passed (0.146 ns
slew, 0.307 ns skew, 2.17 ns insertion). The trunk report on its final
layout passed 424 of 424 (smallest space 0.42 um). ``signoff run --only
electrical,routing,antenna`` on that layout passed all three (19 of 19, 6 of 6,
1 of 1). Stage time 3,575 s, with the release run beside it.
