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

The record of each run is the ``.rst`` file of its name. ``signoff.csv`` holds
the figures of each full sign-off run, written by ``signoff run --record``.
