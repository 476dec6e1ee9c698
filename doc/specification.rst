Privet-EC specification
=======================

Privet-EC cancels the echo of one 16 MHz downstream slice in its upstream
receive path. The slice arrives as 32 subbands that share one datapath. Every
8 cycles of ``clk_core`` one downstream sample and one receive sample can
enter, one dithered downstream sample leaves to the west and one cancelled
sample leaves to the east. Each subband has a 16-tap complex NLMS filter whose
taps adapt to the echo, and a dither correlator that measures the echo that is
left. A level controller closes the loop between the two by setting each
subband's dither gain and step size.

The block is one flat level, ``privet_ec``, on IHP SG13G2 at the long-life
grade (slow corner, 1.08 V, 125 C, with OCV and a 7% late aging derate on every
cell). The plan estimated about 31,000 standard cells. Synthesis of the RTL
at freeze gave 49,594 (run ``second_route``). The release 1.2 netlist has
51,454 after the change to the wide carries (``runs/synthesis_carry.rst``),
and the release 1.3 netlist 51,465 (run ``eighth_route``), with six SRAM
macros. The receive clip hold (below) is an engineering change
that no release carries yet. Ports,
registers and the register handshake are specified in the interface
description. This document gives the function, the
timing of every state change, and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - top
     - ``privet_ec``
     - ports, reset synchronizers, clock gates, wiring of the units
   * - dither injector
     - ``pec_dither``
     - PRBS23 generator, per-subband gain, signed add with saturation, west port registers
   * - history banks
     - ``pec_history``
     - 16 samples per subband in two 2P 256x32 macros, newest positions, pass read addresses, lane swap
   * - tap lane
     - ``pec_lane`` (one per lane)
     - tap bank, filter multiply, NLMS update multiply, regressor and tap delay lines
   * - pass engine
     - ``pec_pass``
     - receive port, pass sequencing, lane sum and accumulation, subtraction, east port registers, step-size product
   * - dither correlator
     - ``pec_correlator``
     - 24-bit integrators in two 1P 256x48 macros, update queue and schedule, magnitude sum
   * - level controller
     - ``pec_level``
     - per-subband gain and step size from magnitude and power
   * - power estimator
     - ``pec_power``
     - leaky average of the downstream power per subband
   * - register port
     - ``pec_regs``
     - handshake on ``clk_reg``, crossing into ``clk_core``, register file
   * - wrappers
     - ``pec_sram_2p_256x32``, ``pec_sram_1p_256x48``, ``pec_clock_gate``, ``pec_sync``, ``pec_reset_sync``
     - kit macros and cells behind one interface each

The parameter ``LANES`` sets the number of tap lanes (2 or 3, with
8 x ``LANES`` taps per subband). It is 2. The RTL also elaborates at 3, for
trial synthesis only; everything below describes ``LANES`` = 2.

Number formats
--------------

All values are two's complement integers unless marked unsigned. ``sat_N(v)``
limits v to the range of an N-bit signed integer. ``v >>> k`` is an arithmetic
shift right, which rounds towards minus infinity. ``rnd_k(v)`` is
``(v + 2^(k-1)) >>> k``, which rounds half up.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - downstream and receive samples, I and Q
     - 12-bit signed
   * - dithered sample x (history content)
     - 12-bit signed, plus the dither sign c (1 bit)
   * - cancelled sample e (the residual)
     - 14-bit signed, in units of 1/4 of a receive LSB
   * - tap w
     - 16-bit signed, in units of 2^-14
   * - step-size product S
     - 18-bit signed
   * - integrator J
     - 24-bit signed
   * - power P
     - 24-bit unsigned
   * - gain g, step size mu
     - 8-bit unsigned

Complex values have an I part and a Q part of the same format.

Dither injector
---------------

The PN generator is a PRBS23 with polynomial x^23 + x^18 + 1, 23 bits of
state, all ones after reset. For each accepted downstream sample the dither
sign is c = state[22], and the state then advances to
``{state[21:0], state[22] ^ state[17]}``. The generator does not advance for a
dropped sample.

The dither value is v = +g for c = 0 and v = -g for c = 1, where g is the
subband's gain. The same v is added to I and Q:
``x_I = sat_12(d_I + v)``, ``x_Q = sat_12(d_Q + v)``. The dithered sample
x and its sign c leave on the west output and are written into the history.

Power estimator
---------------

For each accepted downstream sample of subband s, with x the dithered sample,
``q = x_I^2 + x_Q^2`` and ``P[s] <= P[s] + ((q - P[s]) >>> 4)``, computed
without overflow. P is 0 after reset.

History
-------

Sample n of subband s (counting from 0 after reset) goes to position
p = n mod 16, in bank p mod 2 at word 8s + floor(p/2). The newest position
N[s] is 15 after reset. A word holds x_I in bits 11:0, x_Q in bits 23:12 and
c in bit 24, with zeros above.

Filter pass
-----------

Every accepted receive sample r of subband s that is not a repeat (see the
interface description) makes one pass. The pass uses:

* the regressor x_k, k = 0 to 15: x_0 is the newest downstream sample of s
  whose history write has landed by the edge after r is accepted, and x_k the
  one k samples older (zeros where fewer samples exist since reset);
* the taps w_k of s as left by every earlier pass;
* mu[s], P[s] and the register ``P_MIN`` as they stand when r is accepted.

Tap k sits in lane k mod 2 at word 8s + floor(k/2) of that lane's tap bank,
with I in bits 15:0 and Q in bits 31:16. The pass reads tap pairs oldest first
(pair j holds taps 15 - 2j and 14 - 2j), so the two lanes read adjacent
history positions, one from each bank. Because the parity of the newest
position alternates, the history data is swapped between the lanes when the
newest position is odd (bank 0 feeds lane 0 when it is even).

The echo estimate and the residual are::

    p_I(k) = w_I(k) x_I(k) - w_Q(k) x_Q(k)
    p_Q(k) = w_I(k) x_Q(k) + w_Q(k) x_I(k)
    acc    = sum over k of p(k)                (exact)
    e      = sat_14(4 r - rnd_12(acc))         (I and Q alike)

e leaves on the east output.

NLMS update
-----------

Each pass then updates its 16 taps with one complex step-size product::

    E = sum over k of (x_I(k)^2 + x_Q(k)^2)
    D = max(P[s], 256 P_MIN, E >>> 4, 1)
    n = position of the leading one of D            (0 to 23)
    i = floor(D 2^(7-n)) - 128                      (0 to 127)
    R = floor((floor(2^23 / (128 + i)) + 1) / 2)    (table of 128 entries)
    S = sat_18((mu e R + 2^(n+2)) >>> (n + 3))      (I and Q alike)

R is the rounded value of 2^22 / (128 + i). Because the index keeps 8
significant bits of D, R 2^-(n+15) approximates 1/D to within 0.8% (DR-5). Then for every tap::

    dw_I = rnd_12(S_I x_I(k) + S_Q x_Q(k))
    dw_Q = rnd_12(S_Q x_I(k) - S_I x_Q(k))
    w(k) <= sat_16(w(k) + dw)                       (I and Q alike)

In real terms the update is w += mu/4096 e conj(x) / D. D is never below E/16,
which is the regressor's mean power, so the normalized loop gain
(mu/4096) E / D stays below 16 x 255/4096 < 1 however quickly the power
changes. This bounds the loop when a quiet subband becomes loud again, which
the leaky power alone does not. P_MIN bounds the step of a subband whose
downstream is quiet.

A tap moves only when the product inside rnd_12 reaches 2048, half its step.
S is about mu e 4096 / D and D about ``|x|^2``, so the taps stop adapting
once ``|e|`` falls below about ``|x| / (2 mu)``. Because e counts quarters of an LSB, that
residual lies 20 log10(8 mu) dB below the regressor: 18 dB at mu 1, 36 dB at
mu 8 and 42 dB at mu 16.

Dither correlator
-----------------

Integrator J_k of subband s, for tap k, sits in lane k mod 2's integrator
macro at word 8s + floor(k/2), with I in bits 23:0 and Q in bits 47:24. A
window holds at most 128 updates of at most 8192 each, so an integrator stays
within 2^20 and never saturates.

Each subband has a due flag, set after reset for even subbands and clear for
odd ones. At the end of each pass of subband s (edge r + 15, below) the flag
decides:

* not due: nothing is queued and the flag is set;
* due, and the queue is free: the update is queued and the flag is cleared;
* due, and the queue is full: the update is skipped, ``SKIP_COUNT`` counts
  it, ``CORR_SKIP`` is set and the flag stays set.

With the receive clip hold, a full-scale receive sample changes this
decision (see "Receive clip hold"). In round-robin order subband s therefore
updates on its samples m with s + m even. The queue holds one update: the subband, the residual e and the 16
dither signs c_k of the pass's regressor.

The engine takes the queued update when it is idle, or in the last cycle of
the update it is running, so updates run back to back. An update of subband s
taken at edge T reads the window counter of s and ``WIN`` (from ``CTRL``) as
they stand at T - 1: it is the first of its window when the counter is 0, and
the last when the counter is at least 2^WIN - 1. The counter then returns to 0 after the last and counts up
otherwise. For each k::

    base  = 0 for the first update of a window, else J_k
    J_k  <= base + e   if c_k = 0
    J_k  <= base - e   if c_k = 1                 (I and Q alike)
    M     = sum over k of |J_k.I| + |J_k.Q|      (of the new values)
    MAG[s] <= min(M >>> 8, 65535)

On each macro the update reads and writes its 8 words as read, read, write,
write in turn, taking 16 cycles. No read and write fall in one cycle, and in
round-robin order at full rate the queue never overflows.

Level controller
----------------

At the end of the last update of a window (edge T + 18), and only when
``CTRL.AUTO`` is 1, the controller sets gain and step size of the subband from
the new MAG, its power P as it stands at T + 16, and ``AUTO``, the thresholds
and the limits as they stand at T + 17::

    power = P >>> 8
    if power > P_LOUD      : g' = g - 1
    elif MAG > MAG_HI      : g' = g + 1
    elif MAG < MAG_LO      : g' = g - 1
    else                   : g' = g
    if MAG > MAG_HI        : mu' = mu + 1
    elif MAG < MAG_LO      : mu' = mu - 1
    else                   : mu' = mu
    g  <= min(max(g',  GAIN_MIN), GAIN_MAX)
    mu <= min(max(mu', MU_MIN),   MU_MAX)

g' and mu' are computed without wrap (9-bit signed). The dither is not needed
while the downstream is loud, so a loud subband walks its gain down. A large
measured residual raises the gain, for a better measurement, and the step,
for faster adaptation. g and mu are 16 after reset, and ``MU_MIN`` resets to
16, so the controller never takes mu below the step that a reset subband
starts with. A smaller ``MU_MIN`` lets a run of quiet windows walk mu down to
where the taps stop adapting well above the residual that mu 16 reaches
(see "NLMS update").

Timing of state changes
-----------------------

The model and the RTL agree on every state change to the cycle. Edges are
rising edges of ``clk_core``. A value "as it stands at edge t" is the register
content after edge t. A sample is accepted at edge d (downstream) or r
(receive) when its port register loads it with valid high, the core is ready
as it stands at the edge before, and the last accepted sample of that stream
is at least 8 edges older. Port registers load their pins at every edge;
output data registers load only with a valid sample.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - dithered sample on ``ds_out`` (valid for one cycle)
     - d + 3
   * - gain of the sample's subband used
     - as it stands at d
   * - history write lands, N[s] advances
     - d + 3, or d + 4 when held (below)
   * - power P[s] updated
     - d + 4
   * - mu[s], P[s], ``P_MIN`` used by the pass
     - as they stand at r
   * - regressor snapshot
     - history writes landed by r + 1
   * - pass reads tap pair j on port A of all four 2P macros
     - r + 2 + j, j = 0 to 7
   * - cancelled sample on ``ec_out`` (valid for one cycle)
     - r + 14
   * - tap pair j written back on port B of the tap banks
     - r + 22 + j
   * - correlator due decision (queue, skip)
     - r + 15
   * - engine takes an update
     - T (idle engine: the first edge after the update is queued)
   * - integrator reads and writes
     - T + 1 to T + 16
   * - ``MAG[s]`` updated, level controller acts
     - T + 18

The dither path takes 3 cycles and the cancellation 14, within the bounds of
4 and 18. A history write whose word the pass reads in that same cycle (the
oldest word, at r + 2) is held to the next cycle, so the pass always reads
the 16 samples that stood at its start. Tap write-back ends at r + 29, and a
receive sample of the same subband less than 21 cycles after a pass is a
repeat, so no pass reads a tap word before its write-back has landed.

The queue and the engine follow these rules at each edge t, in this order:

1. If the engine is idle, or its last access is at t, and the queue held an
   update before t, the engine takes it (T = t) and the queue empties.
2. An update that falls due at t is queued if the queue is then empty, and
   skipped otherwise.

Resets and memory clear
-----------------------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. In ``shift``
mode ``test_mode`` bypasses the synchronizers.

A reset of ``clk_core`` alone clears every ``clk_core`` register: the
pipelines and any sample in flight, the per-subband state, the register file
and the core side of the register handshake. The read data held for the
register port, and the two registers that select it, are not reset. A reset of ``clk_reg`` alone clears only the
``clk_reg`` side of the register port (see the interface description). No
reset reaches the other domain's registers, directly or through an AND.

After ``rst_core_n`` rises, let e1 be the first rising edge of ``clk_core``
and e2 the second. The synchronized reset releases at e2. The memory clear
writes zeros to word a of all six macros at edge e3 + a (a = 0 to 255), so it
ends at e258, where the core becomes ready. From e259 on the block accepts
samples and serves register requests; before that, port inputs are ignored and
set no status. After
``rst_reg_n`` rises, the ``clk_reg`` side's synchronized reset releases at the
second rising edge of ``clk_reg``. The side acts from the third edge, so a
request held high through the reset is raised to the core at the fourth.

While ``test_mode`` is 1 the synchronized reset is the raw reset, whatever
``scan_en`` is. The first rising edge of ``clk_core`` after ``rst_core_n``
rises is then the first active one: word a is cleared at edge e1 + a, and the
core is ready at e256 and accepts from e257. The ``clk_reg`` side acts from
the first rising edge of ``clk_reg`` after release, and raises a held request
at the second.

Minimum reset lengths are 2 periods of the domain's own clock: 14.6 ns for
``rst_core_n`` and 80 ns for ``rst_reg_n``. Assertion needs no clock. The
``clk_reg`` side holds its request low for at least two ``clk_reg`` periods
after any reset, which is more than the three ``clk_core`` edges that the core
needs to see it fall. After its reset the core acknowledges nothing for 258
cycles, which is more than the ``clk_reg`` side needs to see the acknowledge
low. After power-up both resets must be asserted before use. Until then the
state of both domains is undefined.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk_core``
     - 7.27 ns (137.5 MHz)
     - 50 ns
     - datapath, memories, register file
   * - ``clk_reg``
     - 40 ns (25 MHz)
     - 50 ns
     - register port side, asynchronous to ``clk_core``

Setup uncertainty is 3% of each period (0.218 ns on ``clk_core``) and hold
uncertainty 50 ps. Timing closes at the slow corner (1.08 V, 125 C) with
derates of 0.95 early and 1.05 late on nets and 0.95 early and 1.12 late on
every cell, macros included. Hold closes at slow and fast.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, both clocks run at
20 MHz, the clock gates are held open by their test enable and the reset
synchronizers are bypassed. Scan is full: every flip-flop but the
synchronizers' first stages is on a chain, in eight chains on ``clk_core`` and
one on ``clk_reg``. In ``func`` mode both test inputs are 0.

Clock gates close the clock of each lane's pipeline and of the correlator
while no pass or update is in flight. They are invisible at the ports.

Derived budgets
---------------

West ports. Of the 7.27 ns period the outside takes 4.7 ns and the setup
uncertainty 0.218 ns, which leaves 2.35 ns inside the block. The late derate
on the clock path below the trunk takes about 0.25 ns more, so about 2.1 ns
cover the input buffer, the wire and the flip-flop. The west port flip-flops
stand next to their pins.

SRAM read. The 2P 256x32 macro gives read data 5.26 to 5.39 ns after its
clock at the slow corner, 5.9 to 6.0 ns with the 1.12 derate. Of the 7.05 ns
left after uncertainty, about 1 ns remains for setup and wire, so read data is
registered at the macro pins with no logic in front of the flip-flop.

Latency. The receive path is the port register (r), pass start (r + 1),
eight reads (r + 2 to r + 9), the read-data registers at the macro pins
(r + 3 + j), the lane swap registers (r + 4 + j), a multiply into sum and
carry form (r + 5 + j), and the accumulation of both lanes in that form
(r + 6 + j, final at r + 13 with its low bits resolved). The upper sum, the
subtraction and the saturation load the east port register at r + 14. The
regressor energy is squared from the banks before the swap and resolved at
r + 14. The step-size product follows in r + 15 to r + 19 (divider index and
table, mu e, the product with R in two halves, the shift into each lane's step
register), and each pair's update takes two stages before its write at
r + 22 + j. The regressor waits in a delay line of 17 stages and the taps in
one of 18 in each lane, counting the capture registers. The power estimator
keeps the newest sum in one register at d + 4 and copies it into the
subband's register at d + 5, reading it from the newest register meanwhile,
so P[s] is seen updated at d + 4.

Register read. The read selects stand from C + 1. Each group's 32-way
selection is registered at C + 2, the groups are combined at C + 3, and the
commit at C + 4 loads the held read data, so a read returns the value after
edge C + 1. The power is read from the stored subband registers. Each of these
selections spans the die, and no two of them share a cycle.

RTL freeze
----------

The RTL is frozen at commit befa8ed. From then on a change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its commit
message and in the design review table.

The outline is computed from the frozen netlist (``make synth``: 49,594
cells and six macros, 1,352,394 um2) at 52% utilization and an aspect of
1.45 to 1, with the core inset by 10.08 um on the sides and 11.34 um at the
top and bottom:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 1964.16 x 1353.24 um, 2,657,980 um2
   * - core
     - 1944.00 x 1330.56 um, 2,586,609 um2
   * - utilization at the floorplan
     - 52.05% (cells and macros over the core)

The floorplan places these figures as they stand (flow setting ``die_size``),
so a later netlist moves only the utilization. The floorplan checks hold the
die to the outline and to its area goal, and the utilization between 51% and
60%. At 60% the standard cells would take (0.60 x 2,586,609 - 526,766) /
2,059,843 = 50% of the area that the macros leave, which keeps them below the
0.60 target density of global placement with room for the clock tree, the
repair buffers and the antenna diodes.

Synthesis and estimates
-----------------------

ABC maps logic for a delay target of (7,270 / 1.12 - 218 - 450) x 0.7 =
4,076 ps: the period with the late cell derate taken out, less the setup
uncertainty, the clock-to-output and setup of a flip-flop without derate
(450 ps), and 30% of what remains for routed wire. ABC relaxes every path that
its own model puts below its worst delay, which in this design is about 4.0 ns,
so the target alone does not hold the wide sums. Every carry of 16 bits or
more is therefore built in synthesis as a Kogge-Stone prefix of library cells,
which ABC leaves as it is. The report ``synth/timing.txt`` gives the worst path
into every register bus without wires.

The placement and tree stages estimate signal wires with the platform's
values scaled by 1.25. On a routed database of the frozen netlist, extraction
gave 1.25 times the capacitance of the placement estimate over 3,003 sampled
nets and 1.5 times on nets over 50 fF, and the worst single path lost 1.7 ns
between the estimate and extraction. Setup is repaired after the tree with a
margin of 0.25 ns for the long nets that the scale still underestimates.

The stages before routing repair slew with a margin of 30% (to 0.63 ns) on
estimated wires, at the tree and on the global routes, and 10% at the first
repair after placement. Measured on the routed database of run
``fourth_route`` before its ECO, against extraction at slow: over the 3,547
pins whose extracted slew exceeds 0.45 ns, extracted over placement-estimated
slew has a median of 0.99, a 90th percentile of 1.73, a 99th of 2.54 and a
maximum of 4.16, and 84% of those pins lie within the 30% margin. All 120
pins over 0.9 ns after routing were estimated under 0.63 ns: the misses come
from detours that no estimate sees, such as nets taken round the middle strip's
macros, where Metal4 cannot cross upright. A wider margin would buffer many
nets for the sake of a few, so the margin stays at 30% and the ECO repairs
slew on the extracted wires: it sizes up a buffer or inverter that drives an
over-limit net two steps, and puts a buffer beside a logic gate that drives
one, since no size of the gate drives such a wire; only the nets of the
changed cells are routed again. In run ``fourth_route`` two ``sg13g2_a21oi_2``
gates each drove about 760 um of Metal4 and Metal5 round a history bank to a
wire buffer 230 um away (0.40 ns estimated, 1.16 ns extracted), because the
route stage split their nets with that buffer on the straight line.

The ECO stage holds the clock network out of its repairs. It routes the nets
that it changed with the trunk and every other net held (above), so no trunk
wire is read back or routed again. In the shared route of release 1.1 its
first detailed route read the trunk's wires back at the default width, found
spacing markers that the route stage left none of, and routed parts of those
nets again without the pieces outside each part (76 trunk nets open in run
``fifth_route``). The stage still extracts after each route and routes again
every net that it finds open, until none is.

A repair can make a net that only the next extraction judges. The stage runs
two passes, and up to two more while the extracted wires leave a slew or
capacitance miss, and it fails if one is left after them. In run
``sixth_route`` the first pass's antenna rounds put five diodes on a long net,
the second pass's fanout repair split it with an sg13g2_buf_2 that the wire
load model judged fast, and the new net ended 1.10 ns at slow with no pass
left (``runs/sixth_route.rst``).

The ECO stage on the routed database repairs slew and capacitance with a 30%
margin and hold with 0.10 ns at slow and fast. A hold repair made on nets that
had no wires yet lost 0.079 ns once they were routed and extracted (a trial on
the third routed database), so the margin covers that loss. Sign-off of run
``fourth_route`` read hold at fast 0.100 ns against the ECO's own 0.100 ns.

Floorplan
---------

The outline is a rectangle of 1.45 to 1 at 52% utilization, counting cells
and macros over the core. The macros lie in three horizontal strips, because
Metal5 runs horizontally and buses cannot cross a strip upright on it.

.. list-table::
   :header-rows: 1

   * - Strip
     - Macros
     - Orientation
     - Pins face
   * - north edge
     - tap bank of lane 0 (west), of lane 1 (east)
     - R0
     - south, to the lanes
   * - middle, about 40% up
     - history bank 0 (west), history bank 1 (east)
     - MX
     - north, to the lanes
   * - south edge
     - integrators of lane 0 (west), of lane 1 (east)
     - MX
     - north, to the correlator

The upper band, between the north and middle strips, holds the lanes under
their tap banks, the pass engine at its east end by the east ports, and the
dither injector and history write at its west end by the west ports. The
lower band holds the correlator over its macros, the level controller and the
power estimator. Gaps of at least 80 um at both ends and in the middle of the
middle strip carry the clock trunk and the signals between the bands. The
register port and the clock and test pins sit in the gap between the two tap
banks on the north edge. Capture flip-flops for every macro output stand
within about 20 um of its pins, and the pin side of each macro has a 40 um
keep-out for them. Signals route on Metal1 to Metal5; the power grid uses
Metal5 and TopMetal1, and TopMetal2 is left to the chip.

Clock tree and power
--------------------

The ``clk_core`` pin is on the north edge. A hand-built trunk of
sg13g2_buf_16 stages runs from it to the die centre and spreads from there as
an H-tree, with the tree builder used for the leaves. Trunk nets, from the
root to the nets before the leaf buffers, carry a non-default rule of double
width and spacing and are routed on Metal4 and Metal5. The clock pins stand on
Metal4. Only the via stacks and landing shapes at cell pins lie below Metal4. A
landing may run up to 1 um from the pin, which covers the Metal2 and Metal3
pads of a via stack stretched by up to two 0.48 um tracks to meet a Metal4
track. The trunk is routed by itself. The route stage routes the trunk's nets alone
on Metal4 and Metal5, in a session of their own with every other net's global
route cleared, and reads their wiring back into its database. It then writes
a copy in which the trunk is special wiring, its Metal4 and Metal5 shapes
grown by the rule's extra 0.21 um of space, and routes every other net from
that copy in a second session. Markers between a routed net and a held one
name the held net, which is released into the next round. The trunk is never
released. The antenna rounds and the ECO's routes work the same way, with
every net that they do not route held, and the wiring of each session is read
back into the stage's database (``flow/held.tcl``). When the trunk shared one
route with the signals, the detailed router jogged on Metal2 and Metal3 at
many trunk pins (238 of 424 trunk nets in release 1.1), and the ECO's first
route opened trunk nets that it read back at the default width ("Synthesis
and estimates"). The trials that led here are in
``runs/trunk_trials.rst`` and ``runs/eco_trials.rst``.

The held copies leave out the six placement blockages, the soft partial
keep-outs on the macros' pin sides, because the DEF reader refuses a
blockage that is both soft and partial. No routing session places a cell and
the block has no routing blockage, so no route needs them. The stage's own
database keeps them for the ECO's placement. ``HELD_ROUTE=0`` gives the
shared route of release 1.1. In release 1.2 (run ``seventh_route``) the
trunk report passes 424 of 424 trunk nets, with no run below Metal4 beyond
the landing and the smallest space at the rule's 0.42 um.
The trunk report
(``scripts/trunk_report.py``) finds every trunk net of both clocks as the
clock tree stage marks them, from each clock port through buffers, inverters
and clock gates to every net that drives no register or macro clock pin, and
lists each with its layers, widths and the smallest space from its shapes on
Metal4 and Metal5 to any other shape on that layer, the router's
minimum-area patches included (read from the DEF written from the same
database, since the database interface gives no reading of them). It fails a net with a
longer shape below Metal4 (given with its length as routed wire), a wire
narrower than the rule, a space below the rule's 0.42 um, or a missing rule.
Skew over every sink, macro
clock pins included, stays within 0.6 ns, insertion delay within 2.7 ns at
the slow corner, and clock transition within 0.45 ns at every corner. SRAM
inputs meet their hold time of up to about 1 ns at slow with delay cells; the
macros are not clocked ahead of the flip-flops.

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, with Metal5 straps across every macro to reach its Metal4 supply pins.
Static IR drop, fed where the chip's TopMetal2 straps (every 100 um) cross the
block's TopMetal1 straps, stays within 3% on each rail.

Receive clip hold
-----------------

The analysis filter bank saturates its receive outputs when the upstream
front end overloads. A clipped sample gives a residual that is wrong by an
unknown amount, so with the clip hold such a sample is cancelled as usual
but adapts nothing. The change is specified and its ECO has run on the
release 1.2 layout, but releases 1.2 and 1.3 do not carry it.

A receive sample r is full scale when it is accepted (not dropped as an
overrun) with I or Q at -2048 or +2047. For a full-scale sample that is not a
repeat:

* the pass runs as usual and e leaves at r + 14 with the usual value;
* the step size captured at r is 0 in place of mu[s], so S = 0, every dw is
  0 and the 16 taps are written back unchanged at r + 22 to r + 29;
* the correlator decision at r + 15 queues nothing and skips nothing. A due
  subband's flag is cleared as if the update had been queued, and a subband
  that is not due has its flag set. ``SKIP_COUNT`` and ``CORR_SKIP`` do not
  change, whether the queue is full or not.

The subband therefore keeps its update phase, and no other subband's update
is displaced. The lost update is not counted by the window counter, so the
window still holds 2^WIN updates and closes one update (two samples of the
subband) later. A full-scale repeat behaves as any repeat.

Every accepted full-scale sample, repeat or not, sets ``STATUS`` bit 5,
``RX_CLIP``, at r + 1, with the write-1-to-clear rule and reset of the other
status bits. Throughput, latency, the dither path, the power estimate and the
level controller do not change.

.. list-table::
   :header-rows: 1

   * - Event of a full-scale sample
     - Edge
   * - ``RX_CLIP`` set
     - r + 1
   * - step size 0 captured with the sample
     - r + 1
   * - clip flag carried with the pass
     - r + 1, r + 9, r + 14
   * - due flag toggles, nothing queued or skipped
     - r + 15

The change is made as an ECO on the signed-off layout of release 1.2, at
commit e02206c, whose ``make signoff`` still builds that layout. The RTL,
model, testbench and proof changes are patches in ``eco/clip_hold/``, which
``make clip-src`` applies to a copy in ``build/clip/src``. The patches apply
to the release 1.3 sources too, and CI runs the copy's bench, coverage,
mutants and proofs, but the ECO script and its layout targets
(``eco/clip_hold/layout.mk``) serve the release 1.2 layout alone and run at
that commit. ``make clip-synth`` synthesizes the copy with the frozen
synthesis script: on the release 1.2 sources, 51,471 cells against 51,454, with the four new registers
``pass.sample_clip``, ``pass.out_clip``, ``correlator.update_clip`` and
``regs.status[5]`` and no other register added or lost.

The ECO script (``eco/clip_hold/clip_eco.tcl``) starts from the release ECO
stage's database, which ``make`` rebuilds from the frozen scripts, and works
in ``build/clip/flow`` so that the start is never overwritten. It finds the
registers by their synthesized names and adds:

.. list-table::
   :header-rows: 1

   * - Logic
     - Cells
   * - full-scale detect on the port registers of I and Q
     - 19
   * - accept decode and ``RX_CLIP`` set
     - 2
   * - step size gate on the 8 ``sample_mu`` data inputs
     - 9
   * - clip flag registers at r + 1, r + 9 and r + 14, with their load muxes
     - 6
   * - full queue, clipped queue load and skip
     - 5
   * - due flag override of a clipped update on a full queue, with the subband decode
     - 82
   * - ``RX_CLIP`` register, its write-1 clear and its read path
     - 12

The change's register inputs are gated rather than rebuilt. A register whose
next state changes keeps its old data cone, and one or two new cells combine
that cone's output with the clip flag. For a due flag this is
``d' = d & !(clip & valid & full & select & due)``, since a clipped update
differs from today's only where a due subband would have been skipped. Each
new register goes into the scan chain of a neighbouring register of its own
clock and gating, just ahead of it, and takes a leaf clock net, reset net and
scan enable net of that neighbour's signals with a load to spare, since the
kit's cells allow 8 loads, the clock tree's buffers included.

The plan's estimates, from the gate list above before the ECO first ran,
bound the ECO's own sign-off goals at twice each figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - cells added: 135 logic cells and about 100 fill cells on sites left over
     - 235
     - 470
   * - cells removed: fill cells under the new cells
     - 450
     - 900
   * - cells moved
     - 0
     - 0
   * - new flip-flops
     - 4
     -
   * - nets rerouted: new nets, nets with a new or moved pin, four leaf clock nets
     - 280
     - 560

Each new cell is first put at the centre of its pins, the places of the
other new cells included, so that a chain of new cells spreads between its
placed ends. The new and changed nets are then repaired on the placement
estimate, with every other net and every cell on none of them held, and no
old cell resized. Every new cell, the repair's buffers included, then goes on
the fill sites nearest its place. The fill cells under it are removed and a
fill cell that it covers in part gives way to smaller ones on the sites left
over, so no other cell moves. The changed nets lose their wires and are
routed in a session of their own with the trunk and every other net held
(``flow/held.tcl``); held nets that the router's markers name are routed
again too. Antenna violations get a diode beside the gate, placed the same
way. After extraction, hold is repaired on the change alone to the release
ECO's margin of 0.10 ns at slow and fast, since a changed net can route
shorter than before. The script then extracts every corner, times every
corner and mode one session each with the frozen check
(``flow/eco_check.tcl``), and ``make`` runs the frozen final and view stages
on ``build/clip/flow``. The trial of this plan is in
``runs/clip_trial.rst``.

Limits of the checks
--------------------

* Three mutants of sign-off's draw survive its bench. Mutant 12 holds the
  clock gates' test enable at ``scan_en`` alone, without ``test_mode``. It is
  a scan capture fault that sign-off's RTL bench cannot see, because that
  bench checks only the ports and the RTL ties ``scan_out``: in test mode with
  ``scan_en`` low, the lane registers follow the lane's own enable and miss a
  capture edge while no pass is in flight. The lane gate capture test
  (``tests/cases/lane_gate``, ``make lane-gate-capture``) loads the lane
  registers in test mode and checks that every one takes its D value at a
  capture edge with ``scan_en`` low, and it fails on this mutant (``make
  lane-gate-capture-fault``). Mutant 28 removes the reset of the history's
  square digits and is proved equivalent by SBY k-induction
  (``tests/cases/square_digits``, ``make formal-square-digits``): a history
  whose digit bits lose their reset, for any choice of those bits, matches
  the RTL at every output and register after a reset, since the captured
  history word is held at zero during the reset and its digits load as zero;
  ``make formal-square-digits-fault`` shows the check fail on digits that keep
  their value through the reset. Mutant
  99 inverts the load condition of the correlator's event subband and is
  proved equivalent by SBY (``tests/cases/event_subband``, ``make
  formal-event-subband``).
* On the patched copy of the receive clip hold the same three mutants survive
  (numbers 12, 28 and 99 of the draw). The lane gate capture test and the
  two proofs run on the frozen RTL only. The patch does not touch the lane
  gate, the history's square digits or the event subband's load, but the
  proofs have not been run on the copy.
* The proofs of the receive clip hold cover round-robin order only. There the
  queue is never full at a due update, clipped or not, so a due flag that a
  clipped update on a full queue leaves set is not caught by them
  (``formal/README.rst`` of the patched copy). The bench run ``clip``
  covers that case against the model, with the queue filled by its receive
  order.
* The SBY proofs read the RTL with ``read_slang``, which leaves a wire marked
  ``anyseq`` undriven; ``prep`` then ties it to one constant and folds
  comparisons of it before SBY frees it. Each proof script therefore runs
  ``setundef -undriven -anyseq`` straight after reading, which gives the
  stand-ins' read data free values (a probe asserting two reads equal passed
  without it and fails with it). The verdicts of the correlator and event
  subband proofs did not change, since none of their properties observes the
  read data.
* Sign-off compares the netlist with the RTL only with ``scan_en`` and
  ``test_mode`` at 0; the scan paths are covered by the project's scan flush,
  which shifts a pattern through every chain but does not test capture.
  Capture is tested at RTL for the lane registers only, by the lane gate
  capture test.
* Sign-off's DRC does not check density, and LVS treats the kit's SRAMs as
  black boxes. Its crossings check judges structure only; pulse widths and
  data stability are left to the bench (run ``register_resets``).
* The IR-drop figure holds only for the chip strap positions stated in the
  integration notes.
* Up to release 1.1 the trunk report read wires through the odb path
  iterator, which leaves out the router's minimum-area patches, so a patch
  beside a trunk wire went unmeasured. It now reads the patches from the DEF
  written from the same database and counts them for spacing, on trunk nets
  and their neighbours; ``make fault-trunk-patch`` shows it failing on a
  signal net's patch 0.30 um from a trunk wire. It does not judge patches for
  layer or width, since they are the router's minimum-area fill at vias, not
  routed wire.
* ``extract_parasitics`` takes the router's minimum-area patches off the wires
  of the session that runs it, without a warning, and neither the router's own
  check in that session nor the ECO's end check sees it; only sign-off's
  routing and DRC checks do. Every extraction of the flow therefore runs in a
  session that writes no database.
