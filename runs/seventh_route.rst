Seventh routed run (release 1.2)
================================

``make signoff`` on commit 9b1c24d, in a fresh clone of the repository placed
beside the locked limits, so that sign-off's ``lock`` check compares them,
with ``build/`` a link to an empty folder, at 8 threads. It is the first
release run with held routing, the flow's default since that commit: the
trunk routed alone on Metal4 and Metal5 and held as special wiring while
every other net routes in a session of its own, in the route stage, its
antenna rounds and the ECO's routes.

What changed since release 1.1
------------------------------

Build-changing commits after 4c787f7:

* 112fddd and 71cd9fd (route and ECO): held routing (``flow/held.tcl``),
  then an option.
* 9b1c24d (route and ECO): held routing by default; the ECO runs up to two
  passes beyond its planned two while its extracted wires leave a slew or
  capacitance miss, and fails if one is left, as does its check of each
  corner and mode.
* ff69d53 (trunk report): the router's minimum-area patches are read from
  the final DEF and counted for spacing.
* ac0aa98 (CI): Yices is installed, which the square digits proof uses.

Synthesis, floorplan, placement and the clock tree are those of release 1.1:
the clock tree database of this run is byte for byte that of run
``fifth_route``. The route stage's DEF equals that of run ``sixth_route``,
and the ECO's DEF that of trial ``eco_extra_pass`` (``eco_trials.rst``).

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
     - 194 s
   * - detailed route, extracted (trunk alone, 424 nets; 61,961 other nets in
       one round with no marker; antenna rounds 51 and 3 nets)
     - 0.462
     - 0.131 / 0.007
     - 100
     - 2,138 s
   * - ECO pass 1 (438 nets rerouted, 8 logic gates buffered, 54 delay cells
       at SRAM pins; 184 held nets released in 4 rounds; 70 diodes)
     - 0.458
     - 0.269 / 0.075
     - 27
     -
   * - ECO pass 2 (41 nets rerouted, 46 held nets released; 6 diodes)
     - 0.458
     - 0.269 / 0.101
     - 9
     -
   * - ECO pass 3, for the slew misses (2 cells resized, 4 nets rerouted, 9
       held nets released)
     - 0.458
     - 0.269 / 0.101
     - 0
     - 3,367 s for the stage

No net was open after extraction in any pass, against 76 trunk nets in the
first route of release 1.1's ECO, and no trunk net was routed again; three
leaf clock nets were, as held neighbours that markers named. The ECO's own
check, one session a corner and mode on the final extraction:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew, capacitance, open
   * - slow, ``func`` / ``shift``
     - 0.458 / 5.666
     - 0.269 / 0.269
     - 0, 0, 0
   * - typical, ``func`` / ``shift``
     - 1.420 / 6.326
     - 0.172 / 0.172
     - 0, 0, 0
   * - fast, ``func`` / ``shift``
     - 1.707 / 6.675
     - 0.101 / 0.101
     - 0, 0, 0

Clock check on the ECO's result: PASS, clock slew 0.146 ns, skew 0.307 ns,
insertion 2.17 ns at slow.

The net of the 9 slew pins of run ``sixth_route`` (``net26540``, cause in
``sixth_route.rst``) ends at 0.667 ns at slow, its driver sized from
sg13g2_buf_2 to sg13g2_buf_4 in the third pass.

Sign-off
--------

``make signoff`` ran the views, the project's checks and their faults beside
``signoff run signoff/privet_ec.toml -j 8 --record``, and exited without
error. Once it had ended, ``signoff run signoff/privet_ec.toml --release -j 8``
ran on the same build, in a folder of its own.

Verdicts::

    make signoff:  SIGNOFF PASS privet_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS privet_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (``fifth_route``)
     - Release 1.2 (``seventh_route``)
   * - lock
     - 2 of 2
     - 2 of 2
   * - slack
     - 42 of 42: setup 0.492 ns at slow, hold 0.100 ns at fast
     - 42 of 42: setup 0.458 ns at slow, hold 0.101 ns at fast
   * - electrical
     - 19 of 19, worst data slew 0.784 ns at slow
     - 19 of 19, worst data slew 0.740 ns at slow (``place23051/A``)
   * - routing
     - 6 of 6
     - 6 of 6
   * - antenna
     - 1 of 1
     - 1 of 1
   * - DRC
     - 3 of 3, 4,534 s
     - 3 of 3, 4,186 s
   * - LVS
     - 11 of 11
     - 11 of 11
   * - clocks
     - 16 of 16
     - 16 of 16
   * - every other check
     - pass
     - pass (design 14, size 2, structure 6, equiv 6, placement 3, grid 7,
       bench 14, crossings 5, coverage 3, power 4, macros 11, rtl 6,
       parasitics 3, corners 12, gatesim 20, constrained 19, exceptions 3,
       sdc 23, ir 2, mutants 2, goals 6)

The project's checks in the same run, each with its verdict line:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - trunk report (views and checks)
     - PASS: 424 trunk nets on Metal4/Metal5 at double width and spacing;
       smallest space 0.42 um
   * - clock tree check
     - PASS: worst clock slew 0.146 ns, skew at slow 0.307 ns, insertion at
       slow 2.17 ns
   * - derate check
     - PASS: cells 1.12 late and 0.95 early, nets 1.05 and 0.95, in every
       mode, macros included; setup at slow 0.458 ns in ``func``, 5.666 ns in
       ``shift``
   * - utilization
     - PASS: 1964.16 x 1353.24 um, 52.87%, aspect 1.451
   * - IR sources
     - PASS: 350 points on ``VDD``, 338 on ``VSS``, every 100 um
   * - scan flush
     - PASS: 9 chains, 7,844 flops, each shifted at its netlist length
   * - TopMetal2, pin map, views
     - PASS: no TopMetal2 shape; 191 signal pins and 2 supply strap sets
       mapped; 11 view checks
   * - port budgets
     - PASS: 6 interfaces at 3 corners of ``func``
   * - fault demonstrations
     - 19 of 19 checks seen to fail on their broken inputs

The worst data slew was read by ``runs/seventh_route/worst_slew.tcl`` (an
STA session on the final database and its slow parasitics, every pin), not
by sign-off, whose electrical report lists only violators and the worst
slack.

The ``--release`` run's ``record`` check compared its figures with
``signoff.csv`` as the full run had written it (22 of 22). Its DRC passed 3 of
3 in 1,173 s without the kit's extra rules, which sign-off leaves out of a
release of over 10,000 cells; the full run's DRC ran them and passed.

Not checked here: density, which sign-off's DRC does not check, and the
inside of the SRAMs in DRC and LVS (the kit's black boxes).

.. image:: seventh_route.jpg
