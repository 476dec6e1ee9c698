Wire estimate against extraction
================================

Reads the routed database of run ``third_route`` (commit 845b0f8) in one
OpenROAD session at the slow corner in ``func``, with propagated clocks:
first with the placement estimate (``estimate_parasitics -placement`` and the
platform's wire values), then with the run's extracted SPEF. The netlist,
placement and tree are the same in both, so every difference is the wire
model's. The script was run by hand from a scratch folder and is not part of
the flow.

Capacitance
-----------

Every 20th signal net with two pins or more, 3,003 nets, wire capacitance
only:

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Nets
     - Extracted over estimated
   * - under 2 fF
     - 1,214
     - 1.06
   * - 2 to 10 fF
     - 1,064
     - 1.08
   * - 10 to 50 fF
     - 600
     - 1.12
   * - over 50 fF
     - 125
     - 1.50
   * - all, by total capacitance
     - 3,003
     - 1.25

Setup slack by path class
-------------------------

The 5,375 worst endpoints, grouped by the first level of their name. The gap
is extracted slack less estimated slack.

.. list-table::
   :header-rows: 1

   * - Endpoints in
     - Count
     - Worst, estimated (ns)
     - Worst, extracted (ns)
     - Mean gap (ns)
     - Worst gap (ns)
   * - ``power_estimator``
     - 460
     - -1.291
     - -1.780
     - -0.171
     - -1.729
   * - ``regs``
     - 100
     - 0.050
     - -0.674
     - -0.118
     - -1.342
   * - ``gen_lane``
     - 1,225
     - -0.285
     - -0.663
     - 0.088
     - -1.119
   * - ``history``
     - 371
     - 0.537
     - -0.505
     - -0.155
     - -1.580
   * - ``pass``
     - 959
     - 0.303
     - 0.036
     - -0.303
     - -1.419
   * - ``correlator``
     - 799
     - 0.395
     - 0.121
     - -0.043
     - -0.847
   * - ``dither``
     - 500
     - 0.073
     - 0.159
     - 0.091
     - -0.220
   * - ``level``
     - 443
     - 0.180
     - 0.231
     - -0.068
     - -1.104
   * - ports and top-level registers
     - 518
     - 0.357
     - 0.270
     - 0.0 to 0.15
     - -0.836

Worst slack was -1.291 ns with the estimate and -1.780 ns extracted. The mean
gap is small, but single paths through long nets lose up to 1.7 ns, since the
estimate misses the detours and coupling of nets over 50 fF by half.

What followed
-------------

The placement and tree stages scale the platform's signal wire resistance and
capacitance by 1.25 (``wire_scale``), and global placement is timing driven.
The tree stage keeps its setup margin of 0.25 ns for the long nets that the
scale still underestimates. The stage-by-stage figures of the next run are in
its own record.

Not measured: the global-route estimate on this database (the session had no
global routes loaded), and the fast corner.
