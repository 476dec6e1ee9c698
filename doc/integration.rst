Privet-EC integration notes
===========================

``privet_ec`` is one flat hard block on IHP SG13G2, 1964.16 x 1353.24 um,
with six SRAM macros inside. These notes tell you how to place it, feed it,
clock it and time it at the chip. Ports, registers and the handshake are in
the interface description; the function and the timing of every state change
are in the specification.

Release 1.3 of the block is **signed off**: ``make signoff`` on commit
d759d21 (run ``eighth_route``) gave SIGNOFF PASS with every project check
passing, the trunk report included, and ``signoff run --release`` on the
same build gave SIGNOFF PASS (30 passed). The views and figures below come
from the final database of that run (see ``runs/eighth_route.rst``), unless a
paragraph names another run. Release 1.3 differs from release 1.2 in the
reset value of ``MU_MIN`` (16, where 1.2 has 1) and in its layout, which was
built anew from synthesis. Ports, pin positions and the outline are those of
release 1.2.

The receive clip hold (``STATUS`` bit 5 ``RX_CLIP``) is in no release, so the
block these notes describe reads that bit as 0.

Placing the block
-----------------

Signal pins sit on the north, west and east edges, none on the south edge.
North signal pins are on Metal2, west and east pins on Metal3, each 0.20 um
wide along the edge and 1.00 um deep. The clock pins ``clk_core`` and
``clk_reg`` are on Metal4, 0.40 um wide and 1.00 um deep. The block uses Metal1 to Metal5 for signals
and Metal5 and TopMetal1 for its grid. TopMetal2 is empty over the whole
block and belongs to the chip, and you must not route chip signals on
TopMetal1 or below over it.

The pin map below is generated from the final layout by
``scripts/pin_map.py``; ``make views`` fails when the layout's pins differ
from it. The pins were placed at the pin stage and have not moved since.

.. include:: pin_map.rst

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal and
1.08 V at the slow corner. Its supply pins are the upright TopMetal1 straps of
its grid, listed at the end of the pin map (3.0 um wide, one strap of each net
every 75.6 um, the nets alternating).

You must run horizontal TopMetal2 straps over the block, each net every
100 um, ``VDD`` at 25 um above the die's lower edge plus whole multiples of
100 um and ``VSS`` at 75 um plus whole multiples of 100 um, with vias to every
TopMetal1 strap of its net that each crosses. The static IR-drop check feeds
the grid at exactly those crossings (``signoff/privet_ec.power.toml``,
written from the final layout by ``scripts/ir_sources.py``), so the block's
drop figure holds only with them, and the drop of your own grid adds to it.
A chip grid with another pitch or offset, or fewer vias, must repeat the
check with its own points.
The check treats each SRAM by its abstract (supply pins and Liberty current),
so the drop inside the macros is an estimate. Keep 5 um between your
TopMetal2 lines where one is wider than 5 um and they run side by side for
more than 50 um (TM2.bR), since the block's own check of that rule covers
only the block.

Clocks and port timing
----------------------

``clk_core`` (7.27 ns, 137.5 MHz) and ``clk_reg`` (40 ns, 25 MHz) are
asynchronous to each other; both run at 50 ns in scan shift. Both pins are on
the north edge, on Metal4 and 0.40 um wide. The block's tree starts at each
pin (a hand-built trunk on ``clk_core``), and the model's clock arcs count
from the pin, so your tree's slew at the pin adds to them.

Every input and every output is registered at its port. The port budgets of
the constraints count from the mean clock arrival at the block's registers
(the registers nearest that mean serve as reference): inputs on the west side
arrive at most 4.7 ns after it, receive inputs at most 3.3 ns, register-port
inputs at most 20 ns on ``clk_reg``. For outputs the outside takes 4.7 ns
(west), 2.9 ns (cancelled) and 20 ns (register port) before the next edge at
that same mean. Resets and test inputs have half a period of their own clock.
Minimum delays are 0 on every port, and a setup uncertainty of 3% of the
period and a hold uncertainty of 50 ps apply on top. You must therefore
balance the chip's clock at the registers that talk to the block to the
block's mean insertion delay, and meet the budgets from there.

The table gives the block's own port timing at the slow corner, from the block
session of ``make views`` on its layout and parasitics, with every arc taken as
the timing model defines it: setup and hold relative to the clock edge at the
block's pin (worst over the ports of the row and both data edges),
clock-to-output from that edge at a load of 20 fF, and the clock arrival at the
block's registers. The last column has the derates of the constraints in
force (0.95 early and 1.12 late on cells, 0.95 and 1.05 on nets) and is what
the shipped slow model holds. The column before it is the model as
``write_timing_model`` writes it: that command sets every derate aside, so
its arcs are nominal and would hide 0.1 to 0.4 ns of setup, hold and
clock-to-output at the chip. Run ``eighth_route``, written by ``make views``
to ``build/flow/views/privet_ec_port_timing.rst`` and copied here:

.. include:: port_timing.rst

The scan rows are timed with the functional constraints. At the fast corner the
same table (from ``privet_ec_fast_ports.txt``) gives a hold arc of up to
0.513 ns on the downstream inputs, 0.625 ns on the receive inputs and
0.007 ns on the register-port inputs, with a mean ``clk_core`` arrival of
0.812 ns without derates (0.771 ns early and 0.902 ns late with them), all
with the derates in force unless stated (run ``eighth_route``; release 1.2
gave 0.517, 0.606, 0.010 and 0.803 ns).

When you time the chip with the models, note that:

* The derates are inside the model, so exempt the block's instance from your
  own cell derate (``set_timing_derate -cell_delay -early 1.0`` and
  ``-late 1.0`` on the instance), or they count twice.
* A Liberty arc holds one clock-to-output, the latest. Check hold at the
  block's outputs as "Output hold" below describes.
* Each model was written with its corner alone loaded, so the fast model
  carries the fast clock-to-output.
* The clock arcs are the earliest and latest arrival at any register. The
  mean, which the budgets count from, is in the table and in the block
  session's report ``privet_ec_CORNER_ports.txt``.
* The models ``privet_ec_CORNER.lib`` are of ``func`` mode. Scan shift has
  models of its own, described in "Scan shift models" below.

Output hold
-----------

Every timing model carries the latest clock-to-output only, because
``write_timing_model`` writes one table per output edge. The hold check at
the chip's registers that capture the block's outputs must use the minimum
clock-to-output instead. The block session of ``make views`` writes it into
each port report ``privet_ec_CORNER_ports.txt`` (and
``privet_ec_shift_CORNER_ports.txt``) as the rows ``clock_to_output_min``,
counted from the clock edge at the block's pin, at the 20 fF load of the
constraints, with the derates in force in the last column. The smallest
figures are in the fast corner's report, ``privet_ec_fast_ports.txt``, so
check output hold at the fast corner with them. In run ``eighth_route`` they
are:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - Minimum clock-to-output at fast (ns)
     - Latest, as in ``privet_ec_fast.lib`` (ns)
   * - dithered out (``ds_out_*``)
     - ``clk_core``
     - 0.964
     - 1.266
   * - cancelled out (``ec_out_*``)
     - ``clk_core``
     - 0.959
     - 1.390
   * - register port out (``reg_ack``, ``reg_rdata``)
     - ``clk_reg``
     - 0.393 (``reg_ack`` falling)
     - 0.622
   * - ``scan_out[0:7]``
     - ``clk_core``
     - 0.992
     - 1.373
   * - ``scan_out[8]``
     - ``clk_reg``
     - 0.402
     - 0.497

Each release run writes these figures anew, so take them from that run's
``privet_ec_fast_ports.txt``. The shift reports give the same minimum within
1 ps, since shift changes only the reset arcs. If you time the chip flat with
the logic netlist and the SPEF of each corner instead, the timer finds the
minimum itself.

A model with a minimum arc was not written. ``write_timing_model`` takes only
``-scene``, ``-library_name`` and ``-cell_name``, and the model it writes
holds ``setup_rising``, ``hold_rising`` and ``rising_edge`` arcs with one
value each, plus ``min_clock_tree_path`` and ``max_clock_tree_path`` on the
clock pins. The timer can read a second library for early paths
(``read_liberty -min``), which would carry the minimum, but the views stage
writes no such library yet.

Scan shift models
-----------------

Scan shift (50 ns on both clocks, ``test_mode`` and ``scan_en`` high) has a
timing model at each corner: ``privet_ec_shift_slow.lib``,
``privet_ec_shift_typ.lib`` and ``privet_ec_shift_fast.lib`` (library
``privet_ec_shift_CORNER``, cell ``privet_ec``), each with its port report
``privet_ec_shift_CORNER_ports.txt``. They are written like the functional
models, from the shift constraints, in one session a corner with that corner
alone loaded, with the derates in force and without the clock ports' driving
cell, and ``make views`` checks every arc against the block's own timing in
shift. Load them in your shift analysis in place of the functional models,
with your own shift clocks. The arcs count from the clock edge at the block's
pin, so the model holds no period.

In shift the reset synchronizers are bypassed, so the reset ports meet their
registers without the synchronizer stages. That is the only difference from
the functional models. At slow the setup arc of ``rst_core_n`` is 2.973 ns
(-0.710 ns in ``func``) and that of ``rst_reg_n`` 2.491 ns (0.690 ns in
``func``). The hold arc of ``rst_core_n`` is 1.223 ns (1.184 ns in
``func``), and ``rst_core_n`` gains setup and hold arcs for its falling
edge. Every other arc equals the functional model's within 1 ps at every
corner (run ``eighth_route``).

Port budgets
------------

The block meets each port budget of the specification when sign-off finds
no negative slack on the ports of that interface, with the outside taking the
full budget. The table of targets in the README gives the worst setup and
hold slack of each interface. ``make port-budgets`` writes that table
(``scripts/port_budget_table.py``) from the last sign-off run in
``build/signoff/privet_ec``, taking the worst slack over the ``func``
corners of each interface's ports. Sign-off's summary, ``report.json``, gives only the worst
output setup and hold over all outputs at each corner, so the script reads
sign-off's timing report of each corner (``timing/func/CORNER/sta.tsv``),
which holds the worst path to every endpoint with its start, and the port
delays that sign-off applied. That report keeps only the worst path to each
endpoint, so a port's path into a register where another path is worse is
not in it, and the figure is the worst of the port paths that it holds. The
script fails when a file or a figure is missing or unreadable, when a port
of an interface has no slack at some corner, or when an applied delay
differs from the budget.

Resets and the memory clear
---------------------------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through two-stage synchronizers, each at least two periods of its own
clock long (14.6 ns and 80 ns). Both must be asserted after power-up.

After ``rst_core_n`` rises the block clears all six SRAMs, one word a cycle,
and becomes ready at the 258th ``clk_core`` edge. Until then it ignores every
sample at its inputs, sets no status bit, keeps its data outputs at 0 with
their valids low, and holds register requests unacknowledged; a request made
meanwhile is served once the core is ready. The specification gives the cycle
of each step and the interface description what each reset alone does to a
register transfer in flight. In ``test_mode`` the synchronizers are bypassed
and the core is ready two edges sooner.

Test
----

``test_mode`` and ``scan_en`` must be tied low in function. In scan shift both
are high, the clock gates are held open, and nine chains run from
``scan_in[i]`` to ``scan_out[i]``: eight on ``clk_core`` (974 flip-flops
each, 975 on chains 3 and 7) and one on ``clk_reg`` (50), 7,844 in all. No chain crosses a clock
domain, and the four synchronizer first stages are not on a chain.
``make scan-flush`` shifts a pattern through every chain of the final netlist.
Each SRAM's ``A_DLY`` and ``B_DLY`` are tied to 1, as its datasheet asks, and
its built-in self-test ports are tied off; the block offers no memory test of
its own.

Hand-off views
--------------

``make views`` writes every view from the final database and its parasitics
into ``build/flow/views``, checks each one and fails on a broken view.
``make views-faults`` shows each check failing on a deliberately broken copy.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - Content and check
   * - layout
     - ``privet_ec.gds``
     - all
     - cells and SRAMs merged; ``scripts/gds_topmetal2.py`` finds no
       TopMetal2 shape
   * - abstract
     - ``privet_ec.lef``
     - all
     - pins on the layers and at the positions of the layout, supplies as
       TopMetal1 straps, obstructions over the whole block on Metal1 to
       TopMetal1 and none on TopMetal2; checked pin by pin against the
       database
   * - LVS netlist
     - ``privet_ec_lvs.v``
     - all
     - every cell, fill and antenna diodes included, with ``VDD`` and
       ``VSS`` ports; scan stitched; cell counts checked against the database
   * - logic netlist
     - ``privet_ec.v``
     - all
     - without fill and antenna diodes, no supplies; scan stitched; for
       simulation and timing
   * - timing model
     - ``privet_ec_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C (SRAMs
       -55 C, the coldest view the kit ships), ``func``
     - written in one session a corner without the clock ports' driving
       cell; every arc replaced by the block's figure with the derates in
       force, and checked against the block session's report
   * - shift timing model
     - ``privet_ec_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - each corner, ``shift``
     - written and checked as the functional models, from the shift
       constraints
   * - port report
     - ``privet_ec_slow_ports.txt``, ``_typ``, ``_fast``, and
       ``privet_ec_shift_slow_ports.txt``, ``_shift_typ``, ``_shift_fast``
     - each corner, ``func`` and ``shift``
     - every arc nominal and derated, minimum clock-to-output, mean insertion
   * - parasitics
     - ``privet_ec_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - each corner
     - the kit's nominal extraction, capacitance scaled by 1.12 and 0.88 for
       the slow and fast corners
   * - constraints
     - ``privet_ec_func.sdc``, ``privet_ec_shift.sdc``
     - each mode
     - as the timer holds them, with the tree built and the port budgets
       resolved against one reference register for all three corners; no
       file sourced; the derates of the long-life grade checked
   * - trunk report
     - ``privet_ec_trunk.txt``
     - all
     - every trunk net of ``clk_core`` and ``clk_reg`` with its rule, its
       wire length per layer, its widths and the smallest space to another
       shape on Metal4 and Metal5, then the verdict of
       ``scripts/trunk_report.py``
   * - pin map
     - ``privet_ec_pins.rst``
     - all
     - the table above, compared with ``doc/pin_map.rst``

The logic netlist leaves out the 207 antenna diodes, whose input pins the SPEF
still names, so a timer reading both warns about them and leaves out their
small pin capacitance.

What was run
------------

On the final database of run ``eighth_route``, ``make views`` wrote and passed
every view above, the shift models included, and ``make views-faults`` saw each
check fail on its broken copy. The slow, typical and fast models agree with ``write_timing_model``
within 0.1 ps on every check and clock arc and within 4 ps on the output
tables when the derates are set aside (measured on the final database of run
``second_route``, where the view scripts were written; the slow output
tables of run ``eighth_route`` differ by up to 4.7 ps in its view logs), which
shows that the block session reads each arc as the tool does. The trunk report of the release
database passes all 427 trunk nets, 424 on ``clk_core`` and 3 on ``clk_reg``,
against 424 in release 1.2. None has wire below Metal4 beyond the 1 um
landing, and the smallest space is the rule's 0.42 um.

The shift models were first written on the final database of the ECO and
final stages of commit 54213ef, rerun on the routed database of run
``fourth_route``, with the ECO stage's parasitics. There ``make views`` wrote
and passed all six models (1,654 values of 574 arcs in each shift model equal
the block's derated timing), and ``make views-faults`` saw the shift model's
check fail on a changed arc and on a model of the wrong mode, and the
port-budget script fail on a missing sign-off report and on an unreadable
slack. ``make port-budgets`` on the sign-off run of run ``eighth_route`` gave
the port-budget rows of the README.

Not yet run: a chip session that places
the block from its LEF and routes to its pins; the kit's LVS on the LVS
netlist view (sign-off runs LVS on the block's own netlist and GDS); a
simulation of the logic netlist view (the scan flush runs on the final
netlist, which still holds the antenna diodes); and a chip analysis that
reads the shift models.
