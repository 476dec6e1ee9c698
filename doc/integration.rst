Privet-EC integration notes
===========================

These notes tell a chip that places ``privet_ec`` what the block assumes of
it. Ports, registers and the handshake are in the interface description; the
function and the timing of every state change are in the specification. The
figures below name the run that made them (see ``runs/``).

Hand-off views
--------------

``make final views`` writes every view from the committed sources:

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/flow/``
     - Note
   * - layout
     - ``final/privet_ec.gds``
     - cells and SRAMs merged; no shape on TopMetal2
   * - abstract
     - ``views/privet_ec.lef``
     - written from the final database
   * - netlist
     - ``final/privet_ec.v``
     - without fill cells, scan stitched
   * - timing model
     - ``views/privet_ec_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one session a corner, so that no corner's delays leak into another's;
       the clock ports' driving cell is left out, since the chip's tree takes
       its place
   * - parasitics
     - ``views/privet_ec_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the kit's nominal extraction rules, capacitance scaled by 1.12 and
       0.88 for the slow and fast corners
   * - constraints
     - ``views/privet_ec_func.sdc``, ``views/privet_ec_shift.sdc``
     - as the tools read them, with the tree built and the derates of the
       long-life grade (0.95 early and 1.12 late on every cell, SRAMs
       included; 0.95 and 1.05 on nets)
   * - trunk report
     - ``../checks/trunk_report.txt`` (``make check-trunk``)
     - every trunk net with its layers, width and wire length below Metal4

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V
at the slow corner). Its supply pins are the upright TopMetal1 straps of its
grid (3.0 um wide, one strap of each net every 75.6 um, the two nets
alternating). TopMetal2 is
left empty for the chip.

The static IR-drop figure assumes that the chip runs horizontal TopMetal2
straps every 100 um over the block, ``VDD`` straps 25 um above the die's
lower edge plus whole multiples of 100 um and ``VSS`` straps 75 um above it
plus whole multiples of 100 um, each joined by vias to every block TopMetal1
strap of its net that it crosses. The sign-off IR check feeds the grid at
exactly those crossings (``signoff/privet_ec.power.toml``, generated from the
final layout by ``make ir-sources``). A chip grid with another pitch or
offset, or with fewer vias, must repeat the check with its own points.

Clocks and resets
-----------------

``clk_core`` (7.27 ns) and ``clk_reg`` (40 ns) are asynchronous to each other;
both run at 50 ns in scan shift. Both pins are on the north edge. The port
budgets of the interface description count from the mean clock arrival at
the block's registers, so the chip balances its clock to the block's
insertion delay, which the timing model carries.

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through two-stage synchronizers, each at least two periods of its own clock
long. After ``rst_core_n`` is released the block clears its memories for 256
cycles and accepts nothing; the specification gives the cycle of each step.
In ``test_mode`` the synchronizers are bypassed.

Test
----

``test_mode`` and ``scan_en`` are tied low in function. In scan shift both are
high, the clock gates are open, and nine chains run: eight on ``clk_core``
(964 or 965 flip-flops each) and one on ``clk_reg`` (50), from ``scan_in[i]``
to ``scan_out[i]``. No chain crosses a clock domain, and the four
synchronizer first stages are not on a chain. ``make scan-flush`` shifts a
pattern through every chain of the final netlist.

SRAM controls
-------------

Each SRAM's ``A_DLY`` and ``B_DLY`` are tied to 1, as the SRAM's datasheet
asks. The SRAMs' built-in self-test ports are tied off; the block offers no
memory test of its own.
