Clock trunk trials
==================

The trunk report of run ``fourth_route``, counting every clock net from the
clock ports down to the nets before the leaf buffers (424 nets, 421 of
``clk_core`` and 3 of ``clk_reg``), fails 238 nets: each keeps Metal2 or Metal3
runs beside a pin beyond the 1 um landing, up to 72 um
(``clk_gated_2_2_2_out``). None fails on width, rule or spacing; the smallest
space from a trunk shape to another shape on its layer is 0.44 um against the
rule's 0.42 um. These trials ran on the clock tree database of run
``fourth_route`` and routed the clock nets alone, so that each took minutes.
The trunk report judged each result.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it changes
     - Router markers
     - Trunk nets failing
   * - routed with the signals (run ``fourth_route``, final layout)
     - nothing
     - 0
     - 238 of 424, runs of up to 72 um below Metal4
   * - ``clock_alone``
     - every clock net routed alone, before any signal, on the signal layers
     - 0 after three iterations
     - 224 of 424 on runs below Metal4 (up to 35 um), 2 left unrouted by the
       trial's net selection
   * - ``pin_holes``
     - routing obstructions on Metal2 and Metal3 over each trunk pin and its
       cell, but for a hole at the router's preferred access point: square
       holes of 0.9 um, then 0.9 x 1.6 um and 1.3 x 1.9 um, long along each
       layer's direction
     - 5,658 after the first iteration with square holes; 2,563 and 2,439 in
       two iterations with the second size; 2,798 to 2,845 in three with the
       third; stopped, not converging
     - 96 of 424 on runs below Metal4 in the unfinished result of the
       second size
   * - ``metal4_floor``
     - the trunk nets alone, with Metal4 as the router's lowest routing layer
     - 0 after three iterations
     - 0 on layers; 2 not routed, whose names hold brackets and were left out
       of the trial's net selection
   * - ``held_trunk``
     - the trunk nets alone with Metal4 as the lowest layer, then every other
       net in a session of its own, read from a DEF in which the routed trunk
       is held as special wiring, and the trunk's wiring put back
     - 0 (trunk), 0 (other nets)
     - 0 of 424; sign-off's routing check 6 of 6 on the spliced layout

The first trial shows that the runs do not come from the signals crowding the
pins: routed alone, the clock nets jog as much. The detailed router takes the
global router's clock layers (Metal4 and Metal5) only as guides, and the
guides of a pin's routing cell include the layers below, on which it jogs to
the Metal4 track that it prefers. Obstructions round the pins only move the
jogs into the obstructions: the router's access shapes and minimum-area
patches do not fit a hole that leaves no room for a run. Setting the router's
lowest routing layer to Metal4 for the trunk alone leaves only the via stacks
at the pins below Metal4.

``two_phase_route`` put the last trial into the route stage (commit
a74528a): the trunk routed alone with Metal4 as the lowest layer (0 markers,
all 424 nets fixed), then the other nets' guides read back and every other
net routed round the fixed trunk in the same session. That second detailed
route was about ten times slower than the route of run ``fourth_route``: 10%
of its first iteration took 11 min 41 s, against 3 min 16 s for the whole
first iteration of run ``fourth_route`` (with two other jobs on the machine,
which slowed it at most about twice). It was stopped, and the route stage went
back to routing the trunk with the signals.

``held_trunk``: the trunk held as special wiring
------------------------------------------------

The fourth trial routed the trunk and the other nets in separate sessions, so
that the router never reads the trunk's wires of rule ``clock_trunk`` back as
its own: the ECO stage showed that it reads them at the default width
(``eco_trials.rst``). It ran on the clock tree database of run ``fifth_route``
(release 1.1) with ``flow/route.tcl`` of commit 8b5219f, at 8 threads, by
``runs/trunk_trials/held_trunk/run.sh``:

1. The route stage up to its detailed route (global route, repairs, diodes,
   fill), saved as the pre-route database.
2. The 424 trunk nets alone, Metal4 and Metal5 only, with every other net's
   global routing guides cleared: 182 s, 0 markers after three iterations.
   The first attempt of this step left the other nets' guides, which the
   global route of step 1 had stored in the database; the router then took
   all 576,389 guides and routed every net on Metal4 and Metal5, 20% of its
   first iteration in 25 minutes, and was stopped.
3. Each trunk net made special: every segment, via and minimum-area patch of
   its wire a special shape, those on Metal4 and Metal5 grown by 0.21 um (the
   rule's 0.42 um space less the layer's 0.21 um), so that other nets, held to
   the layer's spacing from the grown shapes, keep the rule's spacing from
   the real ones; 17,765 shapes and 4,752 patches; written as DEF. The DEF
   reader refused the soft, partial placement blockages of the floorplan, so
   the scratch DEF leaves them out; they do not matter to routing.
4. Every other net in a new session from that DEF, with the constraints read
   so that the global router takes the 1,604 clock nets as clock nets: global
   route 40 s, detailed route 0 markers after five iterations, 669 s in all,
   against about 18 minutes for the detailed route of run ``fifth_route``. A
   first start without the constraints, whose global route took no net as a
   clock net, was stopped after its global route.
5. The trunk's regular wiring, with its rule, put back in place of the special
   wiring (``splice.py``) and the result read as a database.

On that layout the trunk report passes: 424 of 424 trunk nets, no wire off
Metal4 and Metal5 beyond the landings, smallest space 0.42 um. Sign-off's
routing check (``signoff run --only routing,antenna``) passes 6 of 6 items.
Its antenna check finds 51 nets over the ratio, all signal nets: the trial
stops before the antenna repair and second route that the route stage runs
after its first detailed route (8 nets at that point in run ``fifth_route``).
A first pass of the trial held the trunk without its minimum-area patches,
which the odb path iterator leaves out; the signal route then ran into them
(18 Metal3 shorts and 78 spacing markers in sign-off's routing check), and
the trial was run again with the patches read from the trunk's DEF.

The trial was not taken into the flow. The route stage would need the other
nets' wiring read back into its own database, and its antenna rounds routed the
same way; the ECO stage's first detailed route would still reroute trunk nets
(76 of them in run ``fourth_route``), unless its routes too ran in a session
with every unchanged net held. None of that was built or timed here, and no
extraction or timing was run on the trial's layout.

Reading wiring back
-------------------

Both ``held_trunk`` and ``held_eco`` (``eco_trials.rst``) end with a DEF, not
with the stage's database: ``read_def -incremental`` updates pins and
components but reads no wiring (tried on the routed database of
``fifth_route``), and the odb interface has no reader for a net's wiring. The
trial tool ``runs/trunk_trials/import/import_wiring.tcl`` fills that gap: it
parses chosen nets' wiring from a DEF's NETS section and writes each wire
with the wire encoder as the DEF reader does (a path per ROUTED or NEW
statement, under the net's rule unless TAPER; points with extensions, vias,
RECT patches), and stops on anything else. Its test
(``runs/trunk_trials/import/run.sh``) took the wires off all 424 trunk nets
and 2,000 signal nets of the routed database of ``fifth_route``, read them
back from that database's DEF in 2 to 3 s, and wrote a DEF whose NETS entries equal
the original's for all 62,763 nets; from a copy of the DEF with one trunk
coordinate moved by 0.48 um, the comparison found the one changed net
(``clk_core``). The route and ECO stages do not use it yet.

The trunk report itself had the same blind spot as the first pass of the
trial: it read wires through the odb path iterator and so left out every
minimum-area patch, on trunk nets and on their neighbours. It now reads the
patches from the DEF written from the same database
(``build/flow/final/privet_ec.def``) and counts them for spacing, and
``make fault-trunk-patch`` shows it failing on a signal net's patch 0.30 um
from a trunk wire. Run again on the final layout of run ``fifth_route`` with
its 119,634 patches, it gives the same verdict as before: 238 of 424 nets, all
on layers, none on spacing, smallest space 0.44 um.

How the first three trials were run: ``runs/trunk_trials/clock_alone.tcl`` routes the
clock nets of a clock tree database alone (``metal4_floor`` is the same script
with the trunk nets selected and ``set_routing_layers -signal Metal4-Metal5``
before the detailed route); ``runs/trunk_trials/pin_holes.py`` adds the
obstructions of ``pin_holes`` to a database on which ``pin_access`` has run.
The trunk report is ``scripts/trunk_report.py``.

Held routing became the flow's default at commit 9b1c24d. Its first release
run, ``seventh_route`` (release 1.2), passed the trunk report 424 of 424 and
``make signoff``.
