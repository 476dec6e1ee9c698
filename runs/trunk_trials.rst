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
which slowed it at most about twice). It was stopped, the route stage went
back to routing the trunk with the signals, and the trunk item stays open. Not
tried: routing the trunk in a session of its own and reading its fixed wires
into the route stage's session, which might avoid the slow second route.

How the trials were run: ``runs/trunk_trials/clock_alone.tcl`` routes the
clock nets of a clock tree database alone (``metal4_floor`` is the same script
with the trunk nets selected and ``set_routing_layers -signal Metal4-Metal5``
before the detailed route); ``runs/trunk_trials/pin_holes.py`` adds the
obstructions of ``pin_holes`` to a database on which ``pin_access`` has run.
The trunk report is ``scripts/trunk_report.py``.
