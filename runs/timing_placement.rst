Placement after the RTL restaging
=================================

Run ``make place`` on commit 9aafda8, from a clean build folder, 4 threads.
It is the first placement of the trial netlist that came within 0.29 ns of the
7.27 ns period at the slow corner.

Cause
-----

The first placement (``first_placement``) missed by 5.59 ns. Its worst paths
were all in the RTL's staging, not in the flow:

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ns)
     - Cause
     - Fix
   * - ``correlator.engine_first`` to the integrator sum
     - -5.59
     - first-of-window select, add and magnitude in one cycle
     - base selection and magnitude split over the schedule's free cycles
   * - ``history.rotation_capture`` to the lane multipliers
     - -5.10
     - one lane-swap select with 366 loads ahead of the multiply
     - swap registered before the multiply, one select register per lane
   * - lane products to the pass accumulator
     - -3.45
     - full carry-propagate add between multiply and accumulate
     - products and sums kept in sum and carry form until r + 13
   * - ``pass.read_slot`` inside the pass engine
     - -3.93
     - slot multiplexer on the sample parameters
     - parameters moved through registers at r + 1, r + 2 and r + 9
   * - power estimator to the per-subband registers
     - -2.29
     - 24-bit add and a 768-flop enable fan-out in one cycle
     - newest sum in one register at d + 4, copied to its subband at d + 5

ABC maps every adder to a chain of about 0.2 to 0.27 ns a bit at placement,
whatever its delay target, so each carry chain is now 20 bits or fewer per
stage. None of these changes moves a row of the specification's timing table,
and the bench passes all seven runs after each of them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``first_placement``
     - this run
   * - synthesized cells (with macros)
     - 62,735
     - 50,270
   * - flip-flops
     - 7,001
     - 7,697
   * - placed standard cells
     - 71,771
     - 59,583
   * - utilization at the floorplan / placed
     - 51.95% / 59.6%
     - 51.96% / 60.2%
   * - die (um)
     - 2009.76 x 1387.26
     - 1960.32 x 1353.24
   * - setup WNS / TNS (ns)
     - -5.59 / -2782.7
     - -0.29 / -3.54
   * - hold WNS (ns), before delay cells
     - -0.53
     - -0.40
   * - global route estimate, overflow
     - 0 (30.7% used)
     - 0 (32.4% used)

The worst remaining path ends in five sg13g2_buf_4 wire repeaters (1.1 ns)
between the pass engine and lane 0's step register::

    pass.product_high_q[5]/Q  ...  wire2640/X ... wire2636/X
    gen_lane[0].tap_lane.step_q[16]/D      -0.288   slack (VIOLATED)
    correlator.engine_first -> correlator.folded[5]   -0.276

The hold misses are the tap banks' write-data pins, which the clock-tree stage
repairs with delay cells.
