Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) in ``func``, with the 1.12 late cell derate, 1.05 on
nets and 0.218 ns of setup uncertainty. Before the clock tree, clocks are
ideal and parasitics are estimated from the placement. Areas count standard
cells only; the six macros add 526,766 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``trial_synthesis``
     - 1d1f23a
     - synthesis, LANES 2 and 3
     -
     -
     -
     -
     -
     - 892,721
   * - ``first_placement``
     - 1d1f23a
     - detailed placement
     - -5.59
     - -2782.7
     - -0.53
     - 0
     -
     - 1,083,034
   * - ``timing_placement``
     - 9aafda8
     - detailed placement
     - -0.29
     - -3.54
     - -0.40
     - 0
     -
     - 1,026,999
   * - ``first_route`` (clock tree)
     - 9aafda8
     - clock tree and repair
     - 0.023
     - 0.0
     - 0.099 (fast)
     -
     -
     - 1,086,465
   * - ``first_route``
     - 9aafda8
     - detailed route, extracted
     - -2.13
     - -295.1
     - -0.045 (fast)
     - 0
     - 0
     - 1,086,465 before fill

   * - ``second_route`` (placement)
     - befa8ed
     - detailed placement
     - -0.19
     - -0.41
     - -0.44
     - 0
     -
     - 1,047,872
   * - ``second_route`` (clock tree)
     - befa8ed
     - clock tree and repair
     - 0.257
     - 0.0
     - 0.100 (fast)
     -
     -
     - 1,108,843
   * - ``second_route``
     - befa8ed
     - final layout, full sign-off
     - -1.157
     - -10.73
     - -0.030 (fast)
     - 0
     - 708
     - 1,123,000
   * - ``third_route``
     - befa8ed
     - detailed route, extracted; ECO stopped
     - -1.780
     - -12.5
     - 0.049 (fast)
     - 0
     - 0 (router)
     - 1,110,696 after the tree
   * - ``synthesis_carry``
     - 80e2a3a
     - synthesis, no wires
     - 0.961
     -
     -
     -
     -
     - 845,860
   * - ``fourth_route`` (placement)
     - 80e2a3a
     - detailed placement
     - 0.173
     - 0.0
     - -0.36
     - 0
     -
     - 1,038,307
   * - ``fourth_route`` (clock tree)
     - 80e2a3a
     - clock tree and repair
     - 0.257
     - 0.0
     - 0.100 (fast)
     -
     -
     - 1,094,025
   * - ``fourth_route`` (routed)
     - 80e2a3a
     - detailed route, extracted
     - 0.487
     - 0.0
     - 0.006 (fast)
     - 0
     - 0 (router)
     - 1,094,025 before fill
   * - ``fourth_route``
     - 80e2a3a
     - final layout, full sign-off (release 1.0)
     - 0.491
     - 0.0
     - 0.100 (fast)
     - 0
     - 66,863 (sign-off DRC)
     - 1,098,343 (62,456 cells, fill left out)
   * - ``fourth_route`` (ECO of 54213ef)
     - 80e2a3a
     - ECO and final stage by hand, sign-off routing only
     - 0.491
     - 0.0
     - 0.100 (fast)
     - 0
     - routing 0; DRC not run
     - 1,098,343 (62,456 cells, fill left out)
   * - ``fifth_route``
     - 80e2a3a
     - final layout, full sign-off and ``--release`` (release 1.1)
     - 0.492
     - 0.0
     - 0.100 (fast)
     - 0
     - 0 (sign-off DRC and routing)
     - 1.0991e6 (sign-off's cell area)
   * - ``eco_gate_buffers``
     - 80e2a3a
     - ECO and final stage by hand on the routed database of ``fourth_route``,
       sign-off electrical and slack only
     - 0.492
     - 0.0
     - 0.100 (fast)
     - 0
     - not run
     -
   * - ``eco_fixed_trunk``
     - 80e2a3a
     - ECO by hand on the same database; stopped in pass 2
     - 0.488 (pass 1)
     - 0.0
     - 0.100 (fast, pass 1)
     - 0
     - 0 (router)
     -
   * - ``eco_first_route_fixed``
     - 80e2a3a
     - ECO by hand on the same database; stopped in pass 1
     -
     -
     -
     - 0
     - 424 trunk nets open after the wire rewrite
     -
   * - ``trunk_trials``
     - 80e2a3a
     - clock nets routed alone on the clock tree database of
       ``fourth_route``; one route stage with the trunk first, stopped
     -
     -
     -
     -
     - 0 to 5,658 (router), by trial
     -
   * - ``sixth_route``
     - 80e2a3a
     - route, ECO and final stages with ``HELD_ROUTE=1`` from
       ``fifth_route``'s clock tree; sign-off checks routing, antenna,
       slack, electrical, clocks, LVS
     - 0.458
     - 0.0
     - 0.101 (fast)
     - 0
     - sign-off routing 6 of 6; 9 slew pins at slow
     -
   * - ``held_eco``
     - 80e2a3a
     - ECO routes of ``fifth_route`` again, with the trunk and every
       unchanged net held as special wiring, four rounds, no antenna repair
     -
     -
     -
     -
     - 0 (router); sign-off routing 6 of 6, antenna 35 nets
     -
   * - ``held_trunk``
     - 80e2a3a
     - route stage of ``fifth_route``'s clock tree database: trunk routed
       alone, other nets routed with the trunk held as special wiring, no
       antenna rounds
     -
     -
     -
     - 0
     - 0 (router); sign-off routing 6 of 6, antenna 51 nets
     -

   * - ``eco_extra_pass``
     - 80e2a3a
     - ECO of 9b1c24d on ``sixth_route``'s routed database, final stage;
       sign-off electrical, routing, antenna
     - 0.458
     - 0.0
     - 0.101 (fast)
     - 0
     - sign-off routing 6 of 6; electrical 19 of 19
     -
   * - ``seventh_route``
     - 80e2a3a
     - final layout, full sign-off and ``--release`` (release 1.2), held
       routing
     - 0.458
     - 0.0
     - 0.101 (fast)
     - 0
     - 0 (sign-off DRC and routing)
     - 1.0999e6 (sign-off's cell area)
   * - ``clip_trial``
     - patched copy of 80e2a3a
     - receive clip hold on the release 1.2 layout: ECO, views, project
       checks and full sign-off of the change (trial)
     - 0.458
     - 0.0
     - 0.101 (fast)
     - 0
     - 0 (sign-off DRC and routing)
     - 1.1023e6 (sign-off's cell area)
   * - ``eighth_route``
     - 5100abf
     - final layout, full sign-off and ``--release`` (release 1.3), new
       layout from the step floor mend
     - 0.125
     - 0.0
     - 0.094 (fast)
     - 0
     - 0 (sign-off DRC and routing)
     - 1.1020e6 (sign-off's cell area)

The record of each run is the ``.rst`` file of its name; ``eco_gate_buffers``,
``eco_fixed_trunk``, ``eco_first_route_fixed``, ``held_eco`` and ``eco_extra_pass`` are in ``eco_trials.rst``, and
``held_trunk`` in ``trunk_trials.rst``. ``estimate_correlation``
compares the placement estimate with extraction on the third routed database.
The RTL column names the commit of the RTL; run ``fourth_route`` ran its flow
at commit c5518bf, run ``fifth_route`` at 4c787f7 and run ``seventh_route``
at 9b1c24d and run ``eighth_route`` at d759d21. ``clip_trial`` and its
second ECO run are in ``clip_trial.rst``.
``signoff.csv`` holds
the figures of each full sign-off run, written by ``signoff run --record``.
