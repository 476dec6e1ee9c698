Eighth routed run (release 1.3)
===============================

``make signoff`` in a fresh clone of the repository placed beside the locked
limits, so that sign-off's ``lock`` check compares them, with ``build/`` a
link to an empty folder, at 8 threads. The run started on commit 5100abf,
the step floor mend, and built synthesis to the route stage there. Commits
7c705e6 (bench) and 3fa4a27 (documents) were pulled into the clone while the
ECO ran. They change no stage's sources, so no stage was built again for
them. Two ECO faults then stopped the run, and each fix was pulled into the
same clone and ``make signoff`` started again. The content stamps rebuilt
the ECO stage alone each time, from the route stage's database: cd7e21b
after the first stop and d759d21 after the second. The views, the project's
checks and sign-off ran at d759d21. A ``make`` at d759d21 in that folder
rebuilds nothing, since every stage's sources have the content that built
it.

What changed since release 1.2
------------------------------

* 5100abf (RTL and model): ``MU_MIN`` resets to 16, the reset step, instead
  of 1. From reset values the level controller had walked mu down to 1,
  where every tap update rounds to zero, and stopped about 28 dB short of
  what mu 16 held reaches.
* 7c705e6 (bench): the run ``closed_loop`` and the target
  ``closed-loop-fault``.
* cd7e21b and d759d21 (ECO): see "ECO" below.

The RTL change is a reset value, but synthesis, placement, the clock tree and
routing all ran anew from it. The netlist has 51,465 cells against 51,454.

ECO
---

The first ECO run stopped in its first held route: a short between pins A1
and A2 of ``_56517_`` (sg13g2_o21ai_1) stayed through rounds 4 to 6.
Both nets were already being routed, so the marker named no held net to
release, while the held wires of the cells around left the two pins no other
access. A trial of the stuck round, run by hand on the round's own input,
released the 13 signal nets of the cells within 5 um of the marker and ended
with one spacing marker against a held net, and a second trial with that
net released as well ended with none. The ECO's held routes
(``flow/held_widen.tcl``) now make that release whenever a round's markers
name no held net, and have up to eight rounds. In the second ECO run the
first held route released the 13 nets in round 4 and ended in round 6 with
no marker.

The second ECO run then ended its two planned passes with setup at slow
0.060 ns short on one endpoint:

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Slew misses at slow
   * - detailed route, extracted
     - 0.456
     - 0.148 / 0.017
     - 65
   * - ECO pass 1
     - 0.077
     - 0.268 / 0.092
     - 19
   * - ECO pass 2
     - -0.060
     - 0.268 / 0.095
     - 0

The path runs from ``dither.dithered_digits_q[17]`` through four fanout
buffers and 15 gates of the power estimator to
``power_estimator.sum_high[7]``. Its last gate, an sg13g2_xnor2_1, drives
0.037 pF with a 0.507 ns slew, so the flip-flop's setup time reads 0.480 ns::

    _66507_/Y (sg13g2_xnor2_1)   cap 0.037  slew 0.507  delay 0.503  arrival 8.485
    library setup time                                  -0.480  required 8.429
    slack (VIOLATED)                                                     -0.060

Extra passes ran only for slew and capacitance misses, so the stage handed
the miss on. A setup miss within the ECO's reach now gets one of the extra
passes too, with the sizing-only setup repair of the later passes.

In the third ECO run, passes 1 and 2 repeated those of the second exactly.
Pass 3 found the one setup endpoint, sized one cell up and rerouted 6 nets:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Slew misses at slow
     - Time
   * - clock tree and repair (placement estimate)
     - -0.046
     - 0.235 / 0.098
     -
     - 225 s
   * - detailed route, extracted (trunk alone, 427 nets; 62,015 other nets
       in one round with no marker; antenna round of 45 nets)
     - 0.456
     - 0.148 / 0.017
     - 65
     - 2,628 s
   * - ECO pass 1 (383 nets rerouted, 3 logic gates buffered, 48 hold
       buffers; the first held route released 142 nets in 6 rounds, 13 of
       them around a stuck marker; an antenna round released 376 nets around
       a short against ``VDD``)
     - 0.077
     - 0.268 / 0.092
     - 19
     -
   * - ECO pass 2 (38 nets rerouted)
     - -0.060
     - 0.268 / 0.095
     - 0
     -
   * - ECO pass 3, for the setup miss (1 cell sized up, 6 nets rerouted)
     - 0.077
     - 0.268 / 0.100
     - 0
     - about 75 min for the stage

The setup figures of the passes are those of the repair session, with both
corners loaded. The ECO's own check, one session a corner and mode on the
final extraction:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew, capacitance, open
   * - slow, ``func`` / ``shift``
     - 0.186 / 5.644
     - 0.268 / 0.268
     - 0, 0, 0
   * - typical, ``func`` / ``shift``
     - 1.373 / 6.311
     - 0.178 / 0.178
     - 0, 0, 0
   * - fast, ``func`` / ``shift``
     - 1.716 / 6.663
     - 0.092 / 0.092
     - 0, 0, 0

Clock check on the ECO's result: PASS, clock slew 0.169 ns, skew 0.333 ns,
insertion 2.208 ns at slow.

The antenna round's release took in every net of the cells within 5 um of
its marker, the pins of history bank 1 (``history.gen_bank[1].history_bank.memory``) among them, and setup at slow fell from 0.456 ns
after routing to 0.077 ns after the first pass. That pass also buffered
three logic gates and added 48 hold buffers, and this run did not separate
the three causes. Leaving macros out of the widened release is the next
step if the margin is to come back.

Sign-off
--------

``make signoff`` ran the views, the project's checks and their faults beside
``signoff run signoff/privet_ec.toml -j 8 --record``, and exited without
error. ``signoff run signoff/privet_ec.toml --release -j 8`` then ran on the
same build folder, from a new clone at commit e8aaa87 placed beside the
locked limits. The commits from d759d21 to e8aaa87 change only the README,
``doc/`` and ``runs/`` (``runs/signoff.csv`` as the full run's ``--record``
wrote it), and no file that a stage reads, so the build is that of d759d21
(the ECO stage's content stamp, recomputed at e8aaa87, equals the one that
built it). The
``record`` check compared the run's figures with ``runs/signoff.csv`` as the
full run wrote it: 23 of 23 within 2%. Its DRC (3 of 3, 2,084 s) left out the
kit's extra rules, which sign-off skips for a release of over 10,000 cells;
the full run's DRC ran them.

Verdicts::

    make signoff:  SIGNOFF PASS privet_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS privet_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (``seventh_route``)
     - Release 1.3 (``eighth_route``)
   * - slack
     - 42 of 42: setup 0.458 ns at slow, hold 0.101 ns at fast
     - 42 of 42: setup 0.125 ns at slow, hold 0.094 ns at fast
   * - electrical
     - 19 of 19, worst data slew 0.740 ns at slow
     - 19 of 19, worst data slew 0.876 ns at slow
       (``power_estimator.power[474]`` scan input)
   * - routing, antenna
     - 6 of 6, 1 of 1
     - 6 of 6, 1 of 1
   * - DRC
     - 3 of 3, 4,186 s
     - 3 of 3, 5,455 s
   * - LVS
     - 11 of 11
     - 11 of 11
   * - bench, gate-level simulation
     - 14 of 14, 20 of 20
     - 15 of 15, 22 of 22 (the new run ``closed_loop`` in both)
   * - every other check
     - pass
     - pass (design 14, size 2, structure 6, equiv 6, placement 3, grid 7,
       crossings 5, coverage 3, power 4, macros 11, rtl 6, parasitics 3,
       corners 12, constrained 19, exceptions 3, sdc 23, ir 2, mutants 2,
       clocks 16, goals 6)

The project's checks in the same run, each with its verdict line:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - trunk report (views and checks)
     - PASS: 427 trunk nets on Metal4/Metal5 at double width and spacing;
       smallest space 0.42 um
   * - clock tree check
     - PASS: worst clock slew 0.169 ns, skew at slow 0.333 ns, insertion at
       slow 2.208 ns
   * - derate check
     - PASS: cells 1.12 late and 0.95 early, nets 1.05 and 0.95, in every
       mode, macros included; setup at slow 0.186 ns in ``func``, 5.644 ns in
       ``shift``
   * - utilization
     - PASS: 1964.16 x 1353.24 um, 52.87%, aspect 1.451
   * - IR sources
     - PASS: 350 points on ``VDD``, 338 on ``VSS``, every 100 um
   * - scan flush
     - PASS: 9 chains, 7,844 flops, each shifted at its netlist length
   * - four-state reset simulation
     - PASS: 12,512 cycles, no unknown control output
   * - TopMetal2, pin map, views
     - PASS: no TopMetal2 shape; 191 signal pins and 2 supply strap sets
       mapped, the pin map equal to release 1.2's; 11 view checks
   * - port budgets
     - PASS: 6 interfaces at 3 corners of ``func``; receive in 0.125 ns
       setup and 0.094 ns hold
   * - fault demonstrations
     - 19 of 19 checks seen to fail on their broken inputs

The derate check and the ECO's check time ``func`` at slow with the block's
own registers only, 0.186 ns; sign-off's slack includes the port paths, and
its worst is the receive input ``rx_in_subband[0]`` to
``history.pass_select[27]`` at 0.125 ns, through a 0.75 ns hold delay cell
at the port.

Worst paths
-----------

Read from sign-off's timing reports (``runs/clip_trial/worst_paths.py`` for
slack, start and end):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Release 1.3
   * - setup, ``func``, slow
     - 0.458 ns, history bank 0 (SRAM read) to ``history.capture[3]``
     - 0.125 ns, ``rx_in_subband[0]`` to ``history.pass_select[27]``
       through ``hold26597`` (dlygate4sd3), three buffers, ``_50560_``
       (nand2) and ``_50561_`` (nor4)
   * - setup, ``shift``, slow
     - 5.666 ns, ``regs.port_wdata[6]`` to ``level.subband_write_data[6]``
     - 5.644 ns, ``regs.port_addr[5]`` to ``level.subband_write_is_mu``
       through ``place20868`` (buf_2), ``_54994_`` (nand2), ``_54995_``
       (o21ai)
   * - hold, both modes, fast
     - 0.101 ns, ``gen_lane[0].tap_lane.tap_delay[202]`` to
       ``ds_out_subband[3]`` (scan input)
     - 0.094 ns, ``rx_in_subband[1]`` to ``history.pass_subband[1]``

For a path that starts at a port the script lists the capture clock's
buffers as the cells between, so the cells of that row were read from the
report by hand.

Closed loop
-----------

The bench run ``closed_loop`` on the release RTL (``make bench``, seed 11):

.. list-table::
   :header-rows: 1

   * - Subband
     - Closed loop from reset values (dB)
     - Mu 16 held (dB)
     - Closed loop, ``MU_MIN`` reset 1 (dB)
   * - 2
     - 15.0
     - 14.9
     - 43.2
   * - 7
     - 14.4
     - 14.3
     - 43.1
   * - 19
     - 15.3
     - 15.8
     - 43.3
   * - 24
     - 15.4
     - 15.4
     - 42.8

The largest excess over the held step is 0.1 dB against the limit of 6 dB.
The last column is ``make closed-loop-fault``, which fails as it should by
27.4 to 28.8 dB. Residuals are the mean of e_I^2 + e_Q^2 at ``ec_out`` over
each subband's last 300 of 3,000 passes, in units of 1/16 LSB^2.

Rebuild from an empty build folder
----------------------------------

The release's layout was built over three commits (the route stage at
5100abf, the ECO stage again at cd7e21b and d759d21). To show that the
committed files rebuild it in one pass, ``make signoff`` ran again in a
fresh clone at commit cf04a9e placed beside the locked limits, with
``build/`` a link to an empty folder, at 8 threads. Since d759d21 that
commit changes the bench's structure (each test in a process of its own),
CI and documents, and no input of a layout stage.

* It ended after 207 min 58 s without error: SIGNOFF PASS, 29 passed (not
  applicable: frozen, rebuilt, levels, faults, record), every project check
  passing and each of the 19 fault demonstrations failing as it should.
* Every stage repeated its figures. The route stage's and the final
  database (``route/privet_ec.odb``, ``final/privet_ec.odb``) are byte for
  byte those of ``eighth_route``. The GDS has the same 9,234,307 records,
  and the only ones that differ are the dates in its library and 342
  structure headers (a record-by-record comparison of the two files).
* The sign-off's figures equal those of the full run of ``eighth_route``,
  apart from the bench's simulation wall time. ``--record`` rewrote
  ``runs/signoff.csv`` with no change.
* Sign-off's bench took 524 s against 1,942 s, and mutants 1,039 s against
  2,799 s, since the bench now builds in about a sixth of the time. DRC with
  the kit's extra rules took 4,584 s.
* ``signoff run signoff/privet_ec.toml --release -j 8`` then ran on that
  build: SIGNOFF PASS, 30 passed (not applicable: frozen, rebuilt, levels,
  faults), ``record`` 23 of 23, DRC 3 of 3 in 968 s without the extra
  rules, 23 min 19 s in all.

Not checked here: density, which sign-off's DRC does not check, and the
inside of the SRAMs in DRC and LVS (the kit's black boxes).

.. image:: eighth_route.jpg

