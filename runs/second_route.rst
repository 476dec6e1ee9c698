Second routed run: the first full sign-off
==========================================

Run ``make place final views picture`` on commit 5a51fd3 (RTL of commit
befa8ed) from a fresh synthesis, 8 threads, then ``make -k checks faults`` and
``signoff run signoff/privet_ec.toml -j 6 --record`` on its final layout, with
the register-port crossings and the IR feed points of the following commit
(which change no flow input). It is the first run to reach a GDS and views,
and the first full sign-off run: every check has a figure. The picture
``second_route.jpg`` is this run's layout picture (``make picture``, drawn
from the GDS by ``scripts/layout_picture.py``), scaled by ``make run-picture
RUN=second_route``.

What changed since ``first_route``
----------------------------------

* RTL: the history's newest position updates one edge after the write lands,
  from landed registers that the next write and the next pass snapshot read
  directly, so that the landing decision drives one register instead of the
  enables of 32 newest-position registers across the upper band.
* Flow: every SRAM input gets its own delay cell before hold repair (284 at
  the tree, 35 in the ECO), so no hold delay sits on a shared launch;
  sg13g2_buf_1 is kept out of every repair; setup is repaired after the tree
  with a 0.25 ns margin; clock nets over fanout 8 are split (16 buffers);
  trunk nets are clock nets for the global router; the ECO reaches 1.5 ns and
  reroutes nets whose pins were swapped.

Figures
-------

Synthesis: 49,594 cells, 7,768 flip-flops, 1,352,394 um2 with the macros.
Die 1964.16 x 1353.24 um (aspect 1.451), core 1944.00 x 1330.56 um, 52.05%
at the floorplan (``make check-utilization``: PASS).

Placement: WNS -0.19 ns, TNS -0.41 ns (slow, estimated wires), 59,198 cells,
60.9%; global-route estimate 0 overflow.

Clock tree (flow's own figures, placement parasitics): setup +0.257 ns at
slow, hold +0.131 ns slow and +0.100 ns fast; 284 SRAM pin delay cells and 245
hold buffers.

Routing: global route 0 overflow (Metal2 63.1%, Metal3 63.7%, Metal4 25.6%,
Metal5 29.0%), 5.66 m; after repair at global route WNS -0.78 ns; detailed
route 0 violations, 0 antenna violations, 49 minutes.

ECO (extracted): setup -1.197 ns, TNS -10.6 ns at slow before repair; the
repair reported 41 endpoints mended on its estimate, and 3,676 nets were
rerouted (0 violations, 26 minutes).

Sign-off (``signoff run``, full, about 80 minutes at 6 cores), verdict SIGNOFF
FAIL, 26 checks passed, failed drc, slack and electrical. Its figures are in
``runs/signoff.csv``: cell area 1,123,000 um2, die 2,658,000 um2, wire length
4.30 m, power 150.4 mW in the workload, throughput 17.19 Msps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, grid, antenna,
       bench, placement, lvs, routing, coverage, corners, power, macros,
       constrained, clocks, exceptions, sdc, rtl, ir, gatesim, mutants
     - PASS
   * - slack
     - FAIL: setup -1.157 ns at slow in ``func`` (27 of 15,842 endpoints,
       -10.73 ns in all), worst ``power_estimator.latest_select[22]`` to
       ``regs.read_hold[12]``; hold -0.030 ns at fast in both modes (8
       endpoints), ``power_estimator.sum_high[28]`` to
       ``power_estimator.latest_power[4]``
   * - electrical
     - FAIL: slew over 0.9 ns on 105 pins at slow, 30 at typical, 1 at fast
       (worst ``_41329_/A0``, 1.948 ns at slow)
   * - ir
     - PASS at the 350 ``VDD`` and 338 ``VSS`` feed points of the chip
       straps
   * - drc
     - FAIL: 708 M5.b markers (Metal5 space or notch 0.21 um), all in the
       power grid at Metal5 straps; the other three rule groups pass

Project checks (``make -k checks faults``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree
     - FAIL: worst clock slew 0.647 ns at ``clk_trunk_band_1/A`` (slow),
       skew 0.803 ns and insertion 2.623 ns at slow
   * - trunk report
     - FAIL: 22 of 68 trunk nets have routed wire on Metal2 or Metal3, up
       to 47.5 um on one net (82.1 um below Metal4 in all on it)
   * - utilization
     - PASS: 52.05%, aspect 1.451
   * - aging derate
     - FAIL: setup at slow in ``func`` -1.157 ns, TNS -10.735 ns (1.12 on
       cells, SRAMs included; 1.05 on nets); ``shift`` +5.619 ns
   * - TopMetal2
     - PASS: no shape
   * - IR feed points
     - PASS: 350 and 338 points, equal to ``signoff/privet_ec.power.toml``
   * - scan flush
     - PASS: 9 chains, 7,764 flip-flops
   * - four-state
     - PASS: 12,512 cycles, no unknown control output after reset
   * - fault demonstrations
     - each check failed on its planted fault

Diagnosis
---------

Setup. The worst path is the register read of the power estimator: the
select register drives 0.5 pF through one sg13g2_buf_2 (1.04 ns), and the
selected value crosses from the lower band to the register port on the north
edge through seven sg13g2_buf_2 wire buffers (2.4 ns). The ECO repaired it on
its own estimate of the new nets, which it reads as wire-load models, and the
routed wires then read 1.16 ns slower. The next run adds a second ECO round
that repairs by sizing and pin swaps only, on the first round's extracted
parasitics, where no new net hides from the estimate.

Clock. The lane 1 clock gate hung on the centre trunk net about 800 um from
the centre buffer, and that net carried 2.7 mm of wire; the band buffer it also
drives saw 0.466 ns of slew at the routed stage and 0.647 ns after the ECO
rerouted the trunk. The next run feeds each far clock gate through trunk
buffers of its own. Skew grew from 0.41 ns at the tree to 0.68 ns at routing
and 0.80 ns after the ECO; the latest sinks are the correlator's, below its
clock gate.

DRC. Each Metal5 strap of the core grid lay in the middle of its row, 0.18 um
from the 0.62 um tall Metal5 pad of the rail-to-TopMetal1 via stack of its own
net's rail below it, at every TopMetal1 strap of that net. The grid of commit
d180297 moves the strap pair 0.3 um up; a probe of its grid-stage database
gives 0.48 um as the smallest pad-to-strap gap (0.18 um on this run's grid).
Centring the straps on their own rails left rails without a stack
(PDN-0179).

Trunk. The wire below Metal4 is pin access at buffer pins and at the port
(1.4 to 13 um) and, on nets that the ECO rerouted, runs of up to 47.5 um; the
report allows 1 um at a pin. They are listed, not waived. At the routed stage,
before the ECO, 17 of 68 nets broke the rule, with at most 12.9 um.
