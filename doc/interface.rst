Privet-EC interface
===================

This is what you see at the ports and registers of ``privet_ec``. The
function behind them, with the formats and the timing of every state change,
is in the specification.

Ports
-----

Every input and every output is registered at the port. Data outputs hold
their last value while their valid is low, and are 0 after reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``ds_in_valid``, ``ds_in_subband``, ``ds_in_i``, ``ds_in_q``
     - 1, 5, 12, 12
     - in
     - ``clk_core``
     - west
     - downstream sample from the synthesis filter bank
   * - ``ds_out_valid``, ``ds_out_subband``, ``ds_out_i``, ``ds_out_q``
     - 1, 5, 12, 12
     - out
     - ``clk_core``
     - west
     - dithered downstream sample, 3 cycles after its input
   * - ``rx_in_valid``, ``rx_in_subband``, ``rx_in_i``, ``rx_in_q``
     - 1, 5, 12, 12
     - in
     - ``clk_core``
     - east
     - receive sample from the analysis filter bank
   * - ``ec_out_valid``, ``ec_out_subband``, ``ec_out_i``, ``ec_out_q``
     - 1, 5, 14, 14
     - out
     - ``clk_core``
     - east
     - cancelled sample, 14 cycles after its input
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 8, 16
     - in
     - ``clk_reg``
     - north
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - 1, 16
     - out
     - ``clk_reg``
     - north
     - register acknowledge and read data
   * - ``clk_core``, ``clk_reg``
     - 1, 1
     - in
     -
     - north
     - clocks, asynchronous to each other
   * - ``rst_core_n``, ``rst_reg_n``
     - 1, 1
     - in
     - asynchronous
     - north
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - static
     - north
     - 0 in function; 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - in, out
     - chains 0 to 7 on ``clk_core``, 8 on ``clk_reg``
     - north
     - scan chains; ``scan_out`` is 0 in the RTL before insertion

Sample streams
--------------

A sample is offered by holding its valid high for one ``clk_core`` cycle. The
block accepts it when the core is ready (see the specification, "Resets and
memory clear") and when at least 8 edges have passed since the last accepted
sample of the same stream. A sample that arrives sooner is dropped and sets
``DS_OVERRUN`` or ``RX_OVERRUN``. Subbands may come in any order; round robin
at one sample every 8 cycles is the full rate of 17.2 Msps.

A receive sample of subband s is a repeat when it is accepted 20 edges or
less after the last receive sample of s that was not a repeat. A repeat makes
no pass. Its output is ``4 r``, the receive sample scaled to 14 bits, 14
cycles later as usual. It updates no tap and no integrator, and sets
``RX_REPEAT``.

Releases 1.2 and 1.3 take a full-scale receive sample like any other, and
read ``STATUS`` bit 5 as 0. The receive clip hold, engineering change 1, is
specified here and in the specification but is not in a release yet. With
it, a receive sample is full scale when it is accepted with I or Q at -2048
or +2047, the limits to which the analysis filter bank saturates on overload.
Such a sample cannot be trusted to adapt the filter, so its pass runs with a
step size of 0. Its cancelled sample leaves 14 cycles later with the usual
value, every tap of the subband is written back unchanged, and its correlator
update is dropped: no integrator changes, nothing is queued, and no skip is
counted or flagged, whether the queue is full or not. The subband's due flag
still toggles as if the update had been taken, so the subband keeps its
update phase, no other subband's update is displaced, and the window, which
still holds 2^WIN updates, closes one update (two samples of the subband)
later. A full-scale repeat is a repeat like any other. Every accepted
full-scale sample, repeat or not, sets ``RX_CLIP``. A full-scale sample that
is dropped as an overrun sets only ``RX_OVERRUN``.

Registers
---------

Addresses are 8 bits and data 16 bits. Unused bits read 0. An address not
listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xEC10
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0007
     - bit 0 ``AUTO`` (the level controller owns gain and step size); bits 3:1 ``WIN`` (window of 2^WIN updates)
   * - 0x02
     - ``STATUS``
     - RW1C
     - 0x0000
     - sticky bits: 0 ``DS_OVERRUN``, 1 ``RX_OVERRUN``, 2 ``RX_REPEAT``, 3 ``WRITE_IGNORED``, 4 ``CORR_SKIP``, 5 ``RX_CLIP`` (with the receive clip hold, else 0)
   * - 0x03
     - ``SKIP_COUNT``
     - RO, write clears
     - 0x0000
     - skipped correlator updates, saturating at 0xFFFF
   * - 0x04
     - ``P_MIN``
     - RW
     - 0x0002
     - power floor of the step normalization, in units of 256
   * - 0x05
     - ``P_LOUD``
     - RW
     - 0xFFFF
     - power above which the controller lowers the gain, in units of 256
   * - 0x06
     - ``MAG_HI``
     - RW
     - 0x0400
     - magnitude above which gain and step rise
   * - 0x07
     - ``MAG_LO``
     - RW
     - 0x0040
     - magnitude below which gain and step fall
   * - 0x08
     - ``GAIN_LIMITS``
     - RW
     - 0x4001
     - bits 7:0 ``GAIN_MIN``, 15:8 ``GAIN_MAX``
   * - 0x09
     - ``MU_LIMITS``
     - RW
     - 0x8010
     - bits 7:0 ``MU_MIN``, 15:8 ``MU_MAX``
   * - 0x40 + s
     - ``GAIN[s]``
     - RW
     - 0x0010
     - bits 7:0, dither gain of subband s
   * - 0x60 + s
     - ``MU[s]``
     - RW
     - 0x0010
     - bits 7:0, step size of subband s
   * - 0x80 + s
     - ``POWER[s]``
     - RO
     - 0x0000
     - P[s] bits 23:8, as stored at d + 5 (see "Register handshake")
   * - 0xA0 + s
     - ``MAG[s]``
     - RO
     - 0x0000
     - magnitude of the last correlator update of subband s

A register write takes effect at the core edge at which it is committed (see
below), for ``GAIN[s]`` and ``MU[s]`` too. A status bit is set, and
``SKIP_COUNT`` counts, at the edge after the event that sets it (a dropped
sample at its edge d or r, a repeat at its edge r, a full-scale sample at its
edge r with the receive clip hold, a skip at r + 15, an ignored write at its
commit edge). ``STATUS`` clears the bits written as 1; a bit set at the same
edge stays set. A write of any value clears ``SKIP_COUNT``; a skip
counted at the same edge makes it 1.

While ``AUTO`` is 1 the level controller owns ``GAIN[s]`` and ``MU[s]``. A
register write to either is then ignored and sets ``WRITE_IGNORED``. While
``AUTO`` is 0 only register writes change them. Writing ``AUTO`` affects the
level events after its commit edge.

``MU_MIN`` resets to 16, the reset step, so the level controller never takes
a subband below the step that it starts with. Every tap update rounds to zero
once the residual is about 20 log10(8 mu) dB below the downstream level
(specification, "NLMS update"), which is 42 dB at a step of 16 and 18 dB at
a step of 1. A ``MU_MIN`` below 16, or a ``MU[s]`` below 16 written while
``AUTO`` is 0, can still be set, and it stops the filter short of the
cancellation that the reset step reaches.

Register handshake
------------------

The handshake is four-phase on levels. You raise ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold all four until
``reg_ack`` is high. Read data is valid on ``reg_rdata`` while ``reg_ack`` is
high, and stays until the next read. You then drop ``reg_req`` and may raise
it again once ``reg_ack`` is low.

Each side runs on its own clock and is reset only by its own reset. The
request and the acknowledge cross through two-stage synchronizers. In the
tables below, conditions are values before the edge, each row is one edge of
that side's clock, and where two rows of a state apply the first wins. A
request dropped before its acknowledge breaks the handshake. The transfer may
then still complete, and its acknowledge and read data are then seen as those
of the next request, so a requester must never withdraw a request.

``clk_reg`` side, with port registers ``req``, ``we``, ``addr``, ``wdata``
loading every edge, and ``ack_sync`` the acknowledge after its synchronizer:

.. list-table::
   :header-rows: 1

   * - State
     - At an edge, when
     - Action, next state
   * - IDLE
     - ``req`` and not ``ack_sync``
     - raise the request to the core; REQUEST
   * - REQUEST
     - ``ack_sync``
     - drop the request to the core, raise ``reg_ack``, load ``reg_rdata`` if ``we`` is 0; DONE
   * - REQUEST
     - not ``req``
     - drop the request to the core; RELEASE
   * - DONE
     - not ``req``
     - drop ``reg_ack``; RELEASE
   * - RELEASE
     - not ``ack_sync``
     - IDLE

``clk_core`` side, with ``req_sync`` the request after its synchronizer:

.. list-table::
   :header-rows: 1

   * - State
     - At an edge, when
     - Action, next state
   * - IDLE
     - ``req_sync`` and the core is ready
     - capture ``we``, ``addr``, ``wdata`` (edge C); WAIT
   * - WAIT
     - not ``req_sync``, at C + 1 to C + 4
     - IDLE, nothing committed
   * - WAIT
     - ``req_sync`` at C + 4
     - commit the write, or load the held read data; raise the acknowledge; ACK
   * - ACK
     - not ``req_sync``
     - drop the acknowledge; IDLE

A read returns the register's value as it stood after edge C + 1. The
addressed value is selected in two registered steps at C + 2 and C + 3, and the
commit at C + 4 loads it into the held read data. ``POWER[s]`` is read from the
stored power, which takes a new value at d + 5, one edge after the pass unit
sees it. A write is committed at the edge that raises its acknowledge, and the
core captures the next transfer only after it has seen that request fall, so a
read never returns a value older than the one left by an earlier acknowledged
write. A change at C + 2 or later is seen by the next read.

A transfer takes these steps:

#. The second ``clk_reg`` edge that samples ``reg_req`` high raises the
   request to the core.
#. The core captures the transfer at C, the third ``clk_core`` edge after
   that.
#. ``reg_ack`` rises at the third ``clk_reg`` edge after C + 4.

At 25 MHz and 137.5 MHz, ``reg_ack`` therefore rises at the fifth ``clk_reg``
edge after the first edge that samples ``reg_req`` high, 200 ns later.

Resets during a transfer:

* ``rst_reg_n`` alone: the ``clk_reg`` side returns to IDLE with ``reg_ack``
  low, and its request to the core falls. A write is committed if
  ``rst_reg_n`` asserts after edge C + 2, and dropped if it asserts earlier.
  Either way it is whole. The acknowledge is not delivered. A request still
  high after the reset is served again, so a write committed before the reset
  is committed a second time.
* ``rst_core_n`` alone: the core side returns to IDLE, the register file
  returns to its reset values, and the memory clear runs. A transfer not yet
  acknowledged is carried out once the core is ready again. An acknowledge
  that had already reached the ``clk_reg`` synchronizer completes the
  transfer; a read then returns the value read before the reset, since the
  held read data is not reset.
* Both: both sides return to IDLE and nothing is pending.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - history write and pass read of one subband
     - The pass reads the 16 samples whose writes landed by r + 1. A write to the word that the pass reads in its first cycle is held one cycle.
   * - receive sample of a subband within 20 cycles of its last pass
     - repeat: sent out as 4 r, no update, ``RX_REPEAT`` set
   * - two samples of one stream closer than 8 edges
     - the second is dropped; ``DS_OVERRUN`` or ``RX_OVERRUN`` set
   * - register write to ``GAIN[s]`` or ``MU[s]`` while ``AUTO`` is 1
     - ignored; ``WRITE_IGNORED`` set
   * - level event and register write to one subband, ``AUTO`` 0
     - no meeting: the controller does not write while ``AUTO`` is 0
   * - due correlator update while the queue is full
     - skipped, counted in ``SKIP_COUNT``, ``CORR_SKIP`` set, the subband stays due
   * - full-scale receive sample that is also a repeat, with the receive clip hold
     - repeat: sent out as 4 r, no update, ``RX_REPEAT`` and ``RX_CLIP`` set
   * - full-scale receive sample whose correlator update is due while the queue is full, with the receive clip hold
     - dropped, not skipped: ``SKIP_COUNT`` and ``CORR_SKIP`` unchanged, the due flag cleared as if taken, ``RX_CLIP`` set
   * - status bit set and cleared at one edge
     - stays set
   * - register request while either domain is in reset
     - waits, and is served once both are out of reset and the core is ready
