Synthesis of the wide sums
==========================

Runs ``make synth`` on commit f99310a (map) against the same RTL with the
platform's Kogge-Stone gate map alone (ABC delay target 7,270 ps), both timed
by ``flow/synth_timing.tcl`` without wires at the slow corner.

Cause
-----

In run ``third_route`` the power estimator's 24-bit sum into ``latest_power``
came out of synthesis as a chain of 17 gates (5.9 ns once placed). The
Kogge-Stone map builds the carries as generic gates, and ABC then maps the
whole design for its own worst delay. ABC's model reached about 4.0 ns on the
correlator's magnitude path::

    ABC: WireLoad = "none"  Gates =  42698 ( 10.3 %)   Cap =  7.6 ff (  6.2 %)   Area =   444084.53 ( 85.9 %)   Delay =  4056.52 ps

and every path below that was remapped for area, the wide carries included.
Lowering the delay target to 5,200, 4,076, 3,000 and 2,400 ps gave the same
netlist within 0.01% of area, since ABC relaxes to the delay it reaches and
not to the target. The flow's ``abc_area.script`` with ``map`` gave 127,368
cells and 2.25 mm2, with the wide sums deeper (48 cells into ``sum_high``).

Fix
---

Every carry of 16 bits or more is now built by a techmap of its own
(``flow/lcu_prefix_cells.v``) as a Kogge-Stone prefix of ``sg13g2_a21o_1`` and
``sg13g2_and2_1`` cells. ABC maps only generic gates, so it leaves these cells
as they are. Narrower carries still go through the gate map and ABC. The
delay target is now derived in the specification (4,076 ps); on its own it
changed nothing.

Results
-------

Worst path into each register bus that a wide sum feeds, arrival in ns and
cells on the path, without wires (``build/flow/synth/timing.txt``):

.. list-table::
   :header-rows: 1

   * - Register bus
     - Gate map and ABC
     - Cell prefix map
   * - ``power_estimator.latest_power`` (24 bits)
     - 4.12, 20
     - 2.09, 9
   * - ``pass.energy``
     - 4.29, 20
     - 1.86, 9
   * - ``pass.scaled_error_i``
     - 3.81, 20
     - 1.87, 9
   * - ``pass.scaled_error_q``
     - 3.67, 20
     - 1.70, 8
   * - ``correlator.event_magnitude``
     - 4.40, 21
     - 3.82, 18
   * - ``correlator.magnitude_sum``
     - 3.85, 20
     - 3.44, 17
   * - ``pass.low_part_i``
     - 4.12, 21
     - 3.70, 20
   * - ``power_estimator.sum_high`` (carry-save, no carry)
     - 3.92, 17
     - 3.88, 17
   * - ``dither.dithered_digits_i``
     - 4.25, 20
     - 4.43, 16

The netlist has 51,454 cells and 1,372,626 um2 with the macros, against 50,557
and 1,355,422 um2 with the gate map (+1.3% area). Worst setup slack without
wires is 0.961 ns in both, on the SRAM read-data capture registers.

Not checked: the depth of sums that end in a carry-save pair rather than a
carry (``sum_high``, the accumulators) is set by their compressor rows and is
unchanged by the map.
