Fourth routed run
=================

Runs ``make place route`` from a clean checkout of commit 442dbc9 with an
empty build folder, at 8 threads. CI then found the supplies of the buffers
that timing-driven placement adds unconnected, and the fix (commit bc09074)
was pulled into the same checkout, so the stages from global placement on
were built again; synthesis and the floorplan stages are those of 442dbc9,
unchanged in content. The ECO, final stage, views, project checks and the
full sign-off then ran by ``make signoff`` on commit c5518bf in the same
checkout. A ``make`` at c5518bf in that folder rebuilds nothing: every stage's
sources have the content that built it. Sign-off ran outside the project's
home folder, so its ``lock`` check found no lock to compare (N/A).

What changed
------------

* RTL: the register read selection is staged over C + 2 and C + 3 (design
  review SR-4).
* Synthesis: every carry of 16 bits or more is a Kogge-Stone prefix of library
  cells (``runs/synthesis_carry.rst``).
* Floorplan: the outline fixed at freeze is placed as it stands, and the clock
  pins stand on Metal4.
* Placement: timing driven, with the signal wire estimate scaled by 1.25
  (``runs/estimate_correlation.rst``).
* Power grid: Metal5 straps 0.3 um off the rail stacks (commit d180297).
* ECO: a stage that reroutes only the nets it touched (see below).

Estimate against extraction
---------------------------

Worst setup slack at slow in ``func`` after each stage, ``clk_core`` paths:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - detailed placement
     - placement estimate, scaled, ideal clocks
     - 0.173
     - -0.36 (before the tree)
   * - clock tree and repair
     - placement estimate, scaled
     - 0.257
     - 0.241 (slow), 0.100 (fast)
   * - global route, before repair
     - global-route estimate
     - 0.13
     - -0.01
   * - global route, after hold repair
     - global-route estimate
     - 0.13
     - 0.10
   * - detailed route
     - extracted
     - 0.487
     - 0.136 (slow), 0.006 (fast)

The third routed run read -0.19 ns after placement and -1.78 ns extracted on
its routed database; this run reads 0.173 ns and 0.487 ns.

The scaled estimate now errs slightly on the safe side: extraction reads
0.3 ns better than the placement estimate on the worst path.

ECO stage
---------

The ECO read the routed database (setup 0.487 ns, hold 0.136 ns at slow and
0.006 ns at fast, 127 slew misses at slow, all on extracted parasitics) and
ran two passes:

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Slew misses at slow
     - Nets rerouted
   * - routed database
     - 0.487
     - 0.136 / 0.006
     - 127
     -
   * - pass 1
     - 0.491
     - 0.267 / 0.095
     - 18
     - 428, then 86 clock nets left open and routed again
   * - pass 2
     - 0.491
     - 0.267 / 0.100
     - 4
     - 35

Its own check (one session a corner and mode) passed every corner and mode
with no open net; the project's clock check on its result read clock slew
0.146 ns, skew 0.307 ns and insertion 2.159 ns at slow. The stage took 25
minutes. The four slew misses are on two nets, driven by ``_59004_`` and
``_59000_`` into long wires, which neither ``repair_design`` (it reads a net
with extracted parasitics as wire-free, EST-0027) nor the stage's size-up of
buffers reaches, since the drivers are logic gates.

Sign-off
--------

``make signoff`` ran the views, the project's checks and their faults beside
``signoff run signoff/privet_ec.toml -j 8 --record``.

Its verdict::

    SIGNOFF FAIL privet_ec (not signed off): 23 passed; failed: gatesim, routing, slack;
    open: drc, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``second_route``)
     - This run
   * - slack
     - setup -1.157 ns at slow, hold -0.030 ns at fast
     - setup 0.491 ns at slow in ``func`` (5.685 ns in ``shift``), hold 0.267,
       0.183 and 0.100 ns at slow, typical and fast; FAIL only because the old
       pending row has nothing under it
   * - electrical
     - 105 slew pins at slow, 30 at typical, 1 at fast
     - 4 pins at slow on two nets (worst 1.092 ns), none at typical or fast
   * - drc
     - 708 M5.b
     - 0 M5.b; 4 M2.b, 54,659 M2.d, 8,847 M3.d, 3,353 M4.d (minimum area, see
       Routing)
   * - routing
     - 6 of 6
     - 5 of 9: 7,695 Metal2, 1,433 Metal3 and 547 Metal4 minimum-area
       markers, 12 Metal2 spacing markers
   * - gatesim
     - 20 of 20
     - 19 of 20: run ``levels`` fails its own stimulus check (6 updates with
       mixed window ends against the 8 it asks for), with no mismatch against
       the model; with the bench of commit b1cb106, which runs that phase in
       spans until the check is met, ``signoff run --only gatesim`` on the
       same netlist passes 20 of 20 (82 events, 16 mixed windows, 2 of 4 spans)
   * - ir
     - pass
     - 0.105% on ``VDD``, 0.09% on ``VSS``
   * - power
     - 150.4 mW
     - 145.5 mW at typical on the workload run
   * - bench, coverage, mutants
     - pass
     - pass: 14 of 14 items, lines 99.84%, branches 99.74%, mutants 28 of 30 and
       19 of 20
   * - equiv, lvs, crossings, antenna, grid, placement, clocks, sdc, corners
     - pass
     - pass

Project checks on the final layout: clock check PASS (clock slew 0.146 ns,
skew 0.307 ns, insertion 2.159 ns at slow, every corner and mode),
utilization PASS (52.87% at the floorplan, +0.87 points from the start),
aging derate PASS (1.12 late on every cell and macro in both modes, setup
0.491 ns at slow in ``func``), TopMetal2 PASS, IR feed points PASS, scan
flush PASS (9 chains, 7,844 flip-flops), four-state PASS; trunk report FAIL
(20 of 91 trunk nets, below). Every fault demonstration failed as it must,
the six view faults included, and every view check passed.

Routing
-------

Sign-off's routing check reads the nets back from DEF and runs the router's
checker over them::

    FAIL  routing      5 of 9 items passed
        fail rules/Metal_Spacing/Metal2: 12
        fail rules/Min_Area/Metal2: 7695
        fail rules/Min_Area/Metal3: 1433
        fail rules/Min_Area/Metal4: 547

The same check on the routed database before the ECO passes (6 of 6, ``signoff
run --only routing`` on ``route/privet_ec.odb``). The routed stage's DEF holds
120,046 minimum-area patches (``RECT`` shapes) and the ECO's DEF 199. Two
sessions on the routed database, each writing a DEF, found the cause:

.. list-table::
   :header-rows: 1

   * - Session on the routed database
     - Patches in its DEF
   * - as read
     - 120,046
   * - incremental global route and a detailed route with nothing to change
     - 119,937
   * - ``extract_parasitics``
     - 199

The ECO extracted its result in its own session to find open nets and to time
its next pass, and then wrote that session's database, so every patch that
the router had added was gone. A first trial that put the lost patches back
from the routed DEF, where the net still had a shape at the patch's point, left
1,934, 1,470 and 577 minimum-area markers on Metal2 to Metal4 (the patches of
the nets that the ECO rerouted, lost the same way) and made three shorts, so
it was not taken into the flow. Commit 54213ef extracts in a session of its own
on a copy of the database instead; on the routed database the patches then
stay (120,046) and the slack is the same. The full ECO with that change is
recorded under "ECO with the extraction fix" below.

Trunk
-----

The clock pins on Metal4 removed the 12.9 um jog at the ``clk_core`` port. 20
of 91 trunk nets keep wire below Metal4 beyond the 1 um landing: 8.64 um on
``net25648``, 6.72 um on ``clk_trunk_half_0_1_east_out`` and
``clk_trunk_half_1_1_east_out``, 6.24 um on the two ``west`` nets of those
halves, 5.76 um on ``clk_trunk_centre_out``, ``clk_trunk_half_1_3_west_out``,
``net25649``, ``net25673`` and ``net25676``, 4.80 um on ``net25658``, 3.84 um
on ``clk_trunk_feed_0_0_out``, ``clk_trunk_half_1_1_west_south_out`` and
``net25663``, 3.36 um on ``net25669``, 2.88 um on ``clk_trunk_root_1_out`` and
``clk_trunk_half_1_3_east_south_out``, 1.89 um on
``clk_trunk_half_1_3_west_south_out``, and 1.44 um on ``clk_trunk_band_0_out``
and ``clk_trunk_half_0_1_out``. The routed database before the ECO had the
same 20 nets. Each is a Metal3 or Metal2 run at default width between a buffer
pin and the first Metal4 track that the detailed router chose; the buffers are
not yet placed with their pins under a free Metal4 track.

Register read
-------------

The staged read paths at slow, extracted, on the routed database: 1.822 ns of
slack into ``regs.power_pick``, 2.498 ns into ``regs.gain_pick``, 2.543 ns
into ``regs.magnitude_pick``, 5.213 ns into ``regs.read_stage`` and 3.864 ns
into ``regs.read_hold``. ``power_estimator.latest_power`` has 3.485 ns.

ECO with the extraction fix
---------------------------

After the release run, the ECO stage of commit 54213ef and the final stage
were run by hand on a copy of this run's routed database (``FLOW_DIR`` set to a
scratch folder, 8 threads, 25 minutes for the ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (c5518bf)
     - ECO of 54213ef
   * - setup WNS at slow, ``func`` / ``shift`` (ns)
     - 0.491 / 5.685
     - 0.491 / 5.685
   * - hold WNS at slow / typical / fast (ns)
     - 0.267 / 0.183 / 0.100
     - 0.267 / 0.183 / 0.100
   * - slew misses at slow
     - 4
     - 4
   * - clock check: slew, skew, insertion at slow (ns)
     - 0.146, 0.307, 2.159
     - 0.146, 0.307, 2.159
   * - minimum-area patches in the ECO's DEF
     - 199
     - 119,858
   * - sign-off routing check
     - 5 of 9 (9,699 markers)
     - 6 of 6

The detailed router still left clock nets open after its first pass in each
round, which the stage found and routed again, so that behaviour does not come
from the extraction. Sign-off's DRC and the rest of the full sign-off have not
run on this layout.
