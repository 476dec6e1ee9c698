Receive clip hold, trial on the release layout
==============================================

``make signoff-clip`` in the working build folder, whose release 1.2 stages
are those of run ``seventh_route`` (commit 9b1c24d), at 8 threads. The make
target took the release ECO stage's database as it stood, so only the
change's own steps ran: the patched copy and its synthesis, the ECO script
(``eco/clip_hold/clip_eco.tcl`` as it stood before the fixes below), the
final and view stages on ``build/clip/flow``, every project check and fault
demonstration on the change's layout, and ``signoff run
signoff/privet_ec_clip.toml --record``. It is a trial: the release run of
1.3 is ``make signoff-clip`` in a fresh clone with an empty build folder.

.. image:: clip_trial.jpg
   :alt: Final layout of the receive clip hold trial

The ECO
-------

The patched copy synthesizes to 51,471 cells against 51,454, with the four
new registers and no other register added or lost. The ECO script added the
135 logic cells of the plan (specification, "Receive clip hold"). Its first
form placed each cell on fill at the centre of its pins, which put the due
flag decode near the update's registers, 450 um from the due flags: the
extracted wires gave 103 slew misses at slow, up to 3.03 ns on
``clip_sample_load/Y``, and setup fell to 0.113 ns through
``clip_due_low_0`` (a ``sg13g2_nor3_1`` driving 8 loads across the
correlator). The script now spreads the new cells between their placed
neighbours, repairs the new and changed nets on the placement estimate with
every other net and cell held (39 buffers), and places all of them on fill
afterwards. A changed net can also route shorter than before: the rerouted
``regs.request_seen`` net took 0.04 ns off a scan path into
``gen_lane[0].tap_lane.tap_delay[170]``, and hold at fast fell to 0.073 ns.
A hold repair of the change alone to the release ECO's margin of 0.10 ns,
after extraction, added one delay cell and routed two nets again.

::

    clip: the repair added 39 cells; 433 old cells on changed nets kept their sizes, 0 taken back
    clip: hold at fast 0.073 ns, setup 1.706 ns after routing
    clip: the repair added 1 cells; 869 old cells on changed nets kept their sizes, 0 taken back
    clip: 176 cells and 136 fill cells added, 759 fill cells removed, 433 nets routed
    corner mode    setup_wns  setup_tns   hold_wns   hold_tns   slew    cap   open
    slow   func        0.458      0.000      0.269      0.000      0      0      0
    fast   func        1.707      0.000      0.101      0.000      0      0      0
    eco check: PASS clock_tree_check: worst clock slew 0.146 ns (limit 0.45), skew at slow 0.307 ns (limit 0.6), insertion at slow 2.17 ns (limit 2.7)

The fill count of that log line counts eight fill cells that the script laid
and a later cell removed again; the script now counts them out.

Sign-off of the trial
---------------------

SIGNOFF FAIL: 28 passed; failed: frozen, electrical; not applicable:
rebuilt, levels, faults, record. Equivalence of the ECO netlist with the
patched resynthesis passed (6 of 6), as did DRC (3 of 3), LVS, routing,
antenna, gate-level simulation (22 of 22), coverage, mutants and the goals
(10 of 10).

::

    FAIL  frozen       5 of 6 items passed, 213 s
            fail listed: 751 frozen.except names that match no change: FILLER_101_1912, FILLER_101_1914, ...
    FAIL  electrical   13 of 19 items passed, 1636 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_leaf_40_clk_trunk_half_0_1_east_south_out_regs/X 9 (at most 8), ...

* Frozen: the placement item passed, since sign-off does not count the fill
  cells that new cells replace, so an except list of the 751 removed fill
  cells named no change. The configuration now has no except list.
* Electrical: the new registers took their neighbours' leaf clock nets, and
  three of those already had 8 sinks, the kit's fanout limit. The script now
  takes, for the clock, the reset and the scan enable, the neighbour's net if
  it has a load to spare, and otherwise the nearest buffered copy of the same
  signal that has one.

The project's checks on the change's layout all passed, each fault
demonstration failed as it should, and the patched RTL's four-state reset
simulation passed:

::

    PASS trunk_report: 424 trunk nets on Metal4/Metal5 at double width and spacing
    PASS clock_tree_check: worst clock slew 0.146 ns (limit 0.45), skew at slow 0.307 ns (limit 0.6), insertion at slow 2.17 ns (limit 2.7)
    PASS utilization: die 1964.16 x 1353.24 um (fixed 1964.16 x 1353.24), utilization 52.87% (+0.87 points from the 52.0% start, allowed 51.0 to 60.0), aspect 1.451 (target 1.45 +/- 0.02)
    PASS derate_check: cells 1.12 late and 0.95 early, nets 1.05 late and 0.95 early in every mode, macros included; setup at slow func WNS 0.458 ns TNS 0.000 ns, shift WNS 5.667 ns TNS 0.000 ns
    PASS gds_topmetal2: 0 TopMetal2 shapes, 0 lines wider than 5.0 um, 0 TM2.bR violations (space 5.0 um over runs above 50.0 um)
    PASS ir_sources: VDD 350 points, VSS 338 points every 100.0 um, written to build/clip/checks/ir_sources.toml
    PASS scan_flush: 9 chains, 7848 flops, each shifted at its netlist length at 50.0 ns
    PASS pin_map: 191 signal pins and 2 supply strap sets mapped
    FOUR-STATE PASS

The utilization check judges the floorplan database, which the change does
not touch; sign-off gives the final layout's utilization as 62.98%. The
port budgets were read from this sign-off run by ``make port-budgets``.

ECO figures against the plan
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Goal
     - Trial (sign-off's frozen check)
   * - cells added
     - 235 (135 logic cells and about 100 fill cells)
     - 470
     - 175 (sign-off counts no fill cell; the script added 176 cells and 128 fill cells)
   * - cells removed
     - 450 (fill cells)
     - 900
     - 0 (751 fill cells removed, which sign-off does not count)
   * - cells resized, moved
     - 0
     - moved 0
     - 0, 0
   * - nets rerouted
     - 280
     - 560
     - 428 (433 routed by the script)

The plan's count of logic cells held. It did not foresee the repair's 39
buffers and the hold delay cell, nor the held nets that the router released
around the new cells' pins (110), which gave the nets over the estimate.

Worst paths
-----------

Read from sign-off's timing reports by ``runs/clip_trial/worst_paths.py``,
the same for release 1.2 (run ``seventh_route``) and for the trial:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Trial
   * - setup, ``func``, slow
     - 0.458 ns, ``history.gen_bank[0].history_bank.memory`` (SRAM read) to
       ``history.capture[3]``, no cell between
     - the same path, 0.458 ns
   * - setup, ``shift``, slow
     - 5.666 ns, ``regs.port_wdata[6]`` to ``level.subband_write_data[6]``
       through ``place20793`` (buf_2), ``_56648_`` (nand2), ``_56649_`` (o21ai)
     - the same path, 5.667 ns
   * - hold, both modes, fast
     - 0.101 ns, ``gen_lane[0].tap_lane.tap_delay[202]`` to
       ``ds_out_subband[3]`` (scan input), no cell between
     - the same path, 0.101 ns

No margin was given away against release 1.2: setup 0.458 ns at slow, hold
0.269, 0.172 and 0.101 ns at slow, typical and fast, clock slew, skew and
insertion the same.

Second ECO run
--------------

The fixed script ran again in ``build/clip_rerun`` on the same start.

::

    clip: register pass.sample_clip on clknet_4_2__leaf_clk_trunk_half_0_3_west_south_out_regs, ahead of pass.sample_mu[0] in its chain
    clip: register pass.out_clip on clknet_4_3__leaf_clk_trunk_half_0_3_west_south_out_regs, ahead of pass.out_subband[0] in its chain
    clip: register correlator.update_clip on clknet_leaf_12_clk_trunk_half_1_1_east_north_out, ahead of correlator.update_subband[0] in its chain
    clip: register regs.status\[5\] on clknet_leaf_30_clk_trunk_half_0_1_east_south_out_regs, ahead of regs.status[4] in its chain
    clip: the repair added 36 cells; 441 old cells on changed nets kept their sizes, 0 taken back
    clip: 173 cells and 116 fill cells added, 740 fill cells removed, 430 nets routed
    slow   func        0.458      0.000      0.269      0.000      0      0      0
    fast   func        1.707      0.000      0.101      0.000      0      0      0
    eco check: every corner and mode timed, no open net, no slew or capacitance miss, clock check passed

After ``make final`` on that folder, nine sign-off checks ran on its layout
(``signoff run --only frozen,electrical,slack,parasitics,placement,routing,antenna,equiv,lvs``,
with a scratch copy of the change's configuration that named the second
run's files) and passed:

::

    PASS  placement    3 of 3 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  frozen       5 of 5 items passed, 193 s
    PASS  routing      6 of 6 items passed, 283 s
    PASS  lvs          11 of 11 items passed, 614 s

Its frozen figures: 172 cells added, 0 removed, 0 resized, 0 moved, 425 nets
rerouted, all within the goals. Setup at slow is 0.458 ns and hold at fast
0.101 ns.

Not run on the second ECO run: the views, the project checks, DRC and the
rest of sign-off, which the release run of 1.3 makes in full.
