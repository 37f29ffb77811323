Interface of Pattie-HZE
=======================

This document gives everything that can be seen at the ports and registers of
``hze_top`` and of the quadrant partition ``hze_quadrant``. The testbench is
written from it, so every number and ordering rule that a check needs is stated
here once. Where two requests can meet on one address or resource, the outcome
is given, or the order is stated to be free.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``clk_tdc``
     - in
     - 1
     - (133.3 MHz)
     - west
     - master clock, TDC reference divided by 4
   * - ``clk_ring``
     - in
     - 1
     - (10 MHz)
     - west
     - register ring clock, asynchronous to ``clk_tdc``
   * - ``scan_clk``
     - in
     - 1
     - (25 MHz)
     - west
     - scan shift clock, used only when ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk_tdc``, ``clk_rd`` and ``clk_arr`` domains
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - west
     - reset of the ring domain alone
   * - ``div_sync``
     - in
     - 1
     - ``clk_tdc``
     - west
     - divider alignment pulse from the chip clock generator
   * - ``ts_valid``
     - in
     - 16
     - ``clk_tdc``
     - north
     - timestamp valid, one bit per lane
   * - ``ts_zone``
     - in
     - 96
     - ``clk_tdc``
     - north
     - zone within the quadrant, lane ``i`` in bits ``6i+5:6i``
   * - ``ts_time``
     - in
     - 224
     - ``clk_tdc``
     - north
     - time, lane ``i`` in bits ``14i+13:14i``
   * - ``win_clk``
     - out
     - 1
     - forwarded
     - north
     - ``clk_arr`` forwarded to the array, 50% duty
   * - ``win_valid``
     - out
     - 1
     - ``win_clk``
     - north
     - window word valid
   * - ``win_data``
     - out
     - 32
     - ``win_clk``
     - north
     - window word or pass command
   * - ``res_valid``
     - out
     - 1
     - ``clk_rd``
     - east
     - result word valid
   * - ``res_data``
     - out
     - 32
     - ``clk_rd``
     - east
     - result word
   * - ``res_ready``
     - in
     - 1
     - ``clk_rd``
     - east
     - the packetizer takes the word
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - west
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - west
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - west
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - west
     - ring byte
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan shift: ``scan_clk`` clocks every register
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - east
     - scan chain outputs

Every input is sampled, and every output launched, on the rising edge of its
clock. Lanes ``4q`` to ``4q+3`` belong to quadrant ``q`` (``u_quad0`` to
``u_quad3``, west to east). A zone is named globally as ``64q + z``, where
``z`` is the 6-bit zone within the quadrant carried on ``ts_zone``.

Clocks
------

``clk_tdc`` (7.5 ns) clocks the quadrants, ingest, sequencer, merge and
register file. ``clk_rd`` (15 ns) and ``clk_arr`` (30 ns) are made on the
block by clock gates on the ``clk_tdc`` branch. A 2-bit phase counter ``phase``
on ``clk_tdc`` steps 0, 1, 2, 3 and enables the gates, so that

* ``clk_rd`` rises at each ``clk_tdc`` edge at which ``phase`` becomes even,
* ``clk_arr`` rises at each ``clk_tdc`` edge at which ``phase`` becomes 0,
* both are high for the first half of that ``clk_tdc`` period.

``win_clk`` is a register output beside the pin. It rises at the ``clk_tdc``
edge at which ``phase`` becomes 2 and falls at the edge at which it becomes 0,
so it rises 15 ns after each ``clk_arr`` edge. The array captures ``win_*`` on
the rising edge of ``win_clk``. Data launched on a ``clk_arr`` edge is
therefore centred between two ``win_clk`` rising edges.

``div_sync`` is a pulse, one ``clk_tdc`` cycle wide, that the chip clock
generator drives high in the cycle before an edge at which the packetizer's
``clk_rd`` rises. It is captured in a register on ``clk_tdc`` at that edge, where our own
``clk_rd`` should rise too, so ``phase`` should then be even. When ``phase`` is
odd in the cycle after the capture, the counter holds for one cycle,
so ``clk_rd`` and ``clk_arr`` stretch once by one ``clk_tdc`` period and never
get a short pulse. ``win_clk`` stretches with them. When ``phase`` is already
aligned nothing changes. A pulse that arrives while ``rst_n`` is asserted loads
the whole counter with 1, so that ``clk_rd`` rises two edges after the
capture, since no logic on the divided clocks is live then. ``win_clk``
follows bit 1 of the counter, so that load can cut one high or low time of
``win_clk`` to one ``clk_tdc`` period, while ``win_valid`` is 0.

The clock generator repeats ``div_sync`` at least once every 32 ``clk_tdc``
cycles, always in the cycle before a rising edge of the packetizer's
``clk_rd``, so every ``rst_n`` assertion of the minimum length holds at least
one pulse.

While the packetizer's ``clk_rd`` is out of step with the block's, the two
sides sample ``res_*`` and ``res_ready`` at different edges, so ``res_ready``
must be 0. They are in step again from the second ``clk_tdc`` edge after the
edge that captures ``div_sync``.

The phase counter, the ``div_sync`` register and the ``win_clk`` register are
not reset by ``rst_n``. They keep running through a reset, so that the
divided clocks keep reaching the output port registers while they are reset.
After power-up their state is undefined until the first ``div_sync`` pulse.
The clock generator must give at least one ``div_sync`` pulse during each
``rst_n`` assertion, captured on the second ``clk_tdc`` edge of the assertion
or a later one. The counter loads only while its own synchronizer of
``rst_n`` shows the reset, so a pulse captured on the first edge, in the
cycle where ``rst_n`` falls, is missed, and after power-up the counter then
stays undefined.

``clk_ring`` (100 ns) is asynchronous to all other clocks. ``scan_clk`` clocks
every register when ``test_mode`` is 1, and the dividers and clock gates are
then bypassed.

Resets
------

``rst_n`` is asynchronous at assertion and is released synchronously in each
of the ``clk_tdc``, ``clk_rd`` and ``clk_arr`` domains by its own two-stage
synchronizer. Registers that drive an output port (``res_*``, ``win_*``) take
the reset on their own clock edge, both at assertion and at release, so a port
changes only just after its clock edge. While ``rst_n`` is asserted:

* every quadrant root gate is open and every quadrant is reset,
* ``res_valid`` is 0 from the first ``clk_rd`` edge and ``win_valid`` is 0 from
  the first ``clk_arr`` edge,
* ``ts_valid`` is ignored,
* ``div_sync`` is obeyed as described above,
* the ring node keeps forwarding ring traffic and answers every access to its
  own registers with status ``01`` (in reset), without a change to any
  register.

After release, every register of the register map (see Registers) holds its reset
value, the sequencer is idle and the SRAM contents are undefined.
``res_valid``, ``res_data``, ``win_valid`` and ``win_data`` are 0 from the
first edge of their clock in ``rst_n`` until the first word after it.
``ring_out_valid`` and ``ring_out_data`` are 0 from the first ``clk_ring``
edge of ``rst_ring_n`` until the first byte after it. Data and pipeline
registers whose contents are qualified by a valid bit have no reset, and
neither have the phase counter, the ``div_sync`` register and the ``win_clk``
register, which are described above. The first frame clears the pools before
it bins anything.

``rst_ring_n`` resets the ring node alone. The frame in progress goes on. A
ring access that is in flight when ``rst_ring_n`` is asserted may or may not
take effect, and its response is lost. Ring bytes arriving while
``rst_ring_n`` is asserted, and in the 3 ``clk_ring`` cycles after release (4
when the release falls close to a ``clk_ring`` edge), are dropped. A packet cut
by the reset is dropped, and the node takes the next packet that starts after
a cycle with ``ring_in_valid`` low. A packet that starts in the dropped cycles
is therefore dropped whole too, as is one that follows a dropped packet with
no idle cycle between them.

A ring access to the node's own registers that is in flight when ``rst_n`` is
asserted is answered with status ``01``, or with ``00`` and its result when it
was carried out before the reset reached it. Every register then holds its
reset value. The ring side sees the release of ``rst_n`` through its
synchronizer, so a request whose last byte arrives within 4 ``clk_ring``
cycles after ``rst_n`` rises may still be answered with ``01`` and then has no
effect. A later request is carried out.

Minimum reset lengths are set by the slowest clock and handshake that each
reset must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Bound by
   * - ``rst_n``
     - 400 ns
     - the ring node must see the reset through a two-stage synchronizer on
       ``clk_ring`` (two edges plus one for a late sample, plus margin), which
       also covers two ``clk_arr`` edges and every quadrant pipeline
   * - ``rst_ring_n``
     - 200 ns
     - two ``clk_ring`` edges for the node's own synchronizer

No port accepts a transfer while the logic behind it is in reset: ``ts_valid``
is ignored, ``res_valid`` and ``win_valid`` are 0, and the ring node accepts no
byte during ``rst_ring_n``.

Timestamps
----------

A lane carries ``{valid, zone[5:0], time[13:0]}``. Timestamps are taken only
while a pass is open. A pass opens at the ``clk_tdc`` edge that launches its
start command on ``win_data`` (that is a ``clk_arr`` edge) and stays open for
exactly ``COARSE_CYCLES`` or ``FINE_CYCLES`` ``clk_tdc`` edges, counting the
opening edge. A timestamp sampled at any of these edges is binned, counted as
out of window, or counted as lost. A timestamp sampled at any other edge is
dropped and not counted.

Inside a quadrant each lane has an input FIFO of ``LANE_FIFO_DEPTH`` entries (16
in this build) with a prefetched head register beside them, so a lane holds up to
``LANE_FIFO_DEPTH + 1`` timestamps. A timestamp that finds its lane's FIFO full
at the start of its cycle is lost and counted in that lane's ``LOST`` counter,
even when an entry leaves on the same edge. A
timestamp outside its zone's window is counted in ``OUT_OF_WINDOW`` of its
quadrant. Every other timestamp increments exactly one bin and is counted in
``BINNED``. A timestamp whose bin is at 65,535 counts in ``BINNED`` too.

Binning
~~~~~~~

Each zone has a descriptor with a coarse window (``cstart``, 14 bits,
``cshift`` from 3 to 9) and a fine segment (``fstart`` 14 bits, ``base``
7 bits, ``size`` ``g`` from 1 to 8 granules, ``active``). The fine shift is
``fshift = cshift - 3``.

In the coarse pass the bin of time ``t`` is ``(t - cstart) >> cshift``. The
subtraction keeps its borrow, so ``t < cstart`` is out of window, as is a bin
of 32 or more. The pool bin is ``b = 32z + bin``.

In the fine pass, a zone with ``active`` 0 counts every timestamp as out of
window. Otherwise the bin is ``(t - fstart) >> fshift`` and is in window when
``t >= fstart`` and the bin is below ``16g``. The pool bin is
``b = 16*base + bin``.

A pool bin ``b`` (11 bits) of zone ``z`` is held in bank ``(b[2:1] + z[1:0])
mod 4``, word ``b[10:3]``, in the low half of the word when ``b[0]`` is 0 and
the high half when it is 1. A bin is a 16-bit count that saturates at 65,535.
The two halves of a word saturate independently.

Two timestamps on one bin, or on the two bins of one word, in the same or
neighbouring cycles, are both counted. Their order is free and the result is
the same.

Lanes and banks
~~~~~~~~~~~~~~~

Each bank takes one update per ``clk_tdc`` cycle. When several lanes of a
quadrant want one bank in the same cycle, a round-robin arbiter for that bank
grants one. The priority pointer of a bank moves to the lane after the winner.
A losing lane holds its request and retries in the next cycle, which stalls
its lookup and bin stages and its FIFO head. A request keeps its bank through its
retries and a bank's pointer moves only on a grant, so a waiting lane is
granted within 3 retries. Timestamps of one lane are binned
in arrival order. The order between lanes is free.

Latency
~~~~~~~

Without contention a timestamp sampled at the pin on edge 1 is written into
its SRAM word on edge 8. The limit is 10 edges. A timestamp sampled at the last
edge of a pass is binned.

Frame sequence
--------------

Writing 1 to ``CTRL.START`` while the sequencer is idle starts a frame. The
sequencer then goes through these phases. ``STATUS.PHASE`` shows the phase.

.. list-table::
   :header-rows: 1

   * - Code
     - Phase
     - What happens
     - Ends when
   * - 0
     - idle
     - root gates closed, nothing binned
     - ``CTRL.START`` (or ``CTRL.CONTINUOUS`` after a frame)
   * - 1
     - clear
     - every word of every bank is written to 0
     - all four quadrants are done (256 cycles); ``COARSE_START`` is launched
       264 to 268 ``clk_tdc`` edges after the edge at which the phase becomes 1
   * - 2
     - coarse
     - command ``COARSE_START``, the pass is open for ``COARSE_CYCLES``,
       command ``PASS_END``
     - the pass end command is sent; ``PASS_END`` is launched on the first
       ``clk_arr`` edge at least two ``clk_tdc`` edges after the last edge of
       the pass
   * - 3
     - allocate
     - the quadrants drain, read and clear the coarse bins, and allocate
       fine segments
     - all four quadrants are done
   * - 4
     - window program
     - one window word for every zone, 0 to 255, goes to the array
     - all 256 words are sent
   * - 5
     - fine
     - command ``FINE_START``, the pass is open for ``FINE_CYCLES``, command
       ``PASS_END``
     - the pass end command is sent, as in phase 2
   * - 6
     - result
     - the quadrants drain, read and clear the fine segments, and return
       their records in zone order
     - every record has been sent on ``res_*``

``STATUS.FRAMES`` counts frames that reached the end of the result phase, and
wraps at 16 bits.
With ``CTRL.CONTINUOUS`` set, the next frame starts right after the result
phase. Clearing it lets the current frame finish, and the sequencer then stays
idle. Software must do this before it changes a window or a frame setting.

Window programming port
-----------------------

Words are launched on ``clk_arr`` edges with ``win_valid`` high for one
``clk_arr`` period each, and are captured by the array on ``win_clk``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - command
     - ``[31]`` 0, ``[30:28]`` command (1 ``COARSE_START``, 2 ``FINE_START``,
       3 ``PASS_END``), ``[27:0]`` 0
   * - window
     - ``[31]`` 1, ``[30:23]`` global zone, ``[22]`` active, ``[21:19]``
       ``g - 1``, ``[18:16]`` ``fshift``, ``[15:14]`` 0, ``[13:0]`` ``fstart``

The window phase sends one window word per zone in zone order, 256 words on
consecutive ``clk_arr`` edges when the quadrants keep up. An inactive zone's
word has ``active``, size, shift and start all 0. The fine pass starts only
after the last window word has been launched.

Result port
-----------

``res_valid`` and ``res_data`` are launched on ``clk_rd`` edges. A word is taken
at a ``clk_rd`` edge at which both ``res_valid`` and ``res_ready`` are 1. While
``res_ready`` is 0, ``res_valid`` and ``res_data`` hold. ``res_ready`` may stay
low for any time, and the result phase then waits. Nothing is lost.

.. list-table::
   :header-rows: 1

   * - Record
     - Bits
   * - no depth (kind 0)
     - ``[31:30]`` 0, ``[29:22]`` global zone, ``[21:0]`` 0
   * - depth (kind 1)
     - ``[31:30]`` 1, ``[29:22]`` global zone, ``[21:4]`` depth, ``[3:0]``
       ``floor(log2(peak))``
   * - raw header (kind 3)
     - ``[31:30]`` 3, ``[29:22]`` global zone, ``[21]`` active, ``[20:18]``
       ``g - 1``, ``[17:14]`` ``fshift``, ``[13:0]`` ``fstart``
   * - raw data
     - ``[31:16]`` bin ``2k+1``, ``[15:0]`` bin ``2k`` of the segment

Every frame returns records for zones 0 to 255 in order. With ``CTRL.RAW`` 0 a
zone returns one record, kind 0 or kind 1. With ``CTRL.RAW`` 1 a zone returns
its raw header, then, if its segment is active, its ``8g`` raw data words for
``k = 0`` to ``8g - 1``, then its kind 0 or kind 1 record. The raw header of an
inactive zone has ``active``, size, shift and start all 0, as its window word
has.

Peak and centroid
~~~~~~~~~~~~~~~~~

For an active segment the peak ``p`` is the fine bin with the largest count,
the lowest index on a tie. With ``c_i`` the counts of the bins ``i`` from
``p - 4`` to ``p + 4`` that lie inside the segment,

``N = sum((2i + 1) * c_i)``, ``D = 2 * sum(c_i)``,
``m = floor(16 * N / D)`` and
``depth = 16 * fstart + (m << fshift)``.

The depth is in units of 1/16 of a TDC step (18 bits, 14.4 fixed point) and
marks the centre of the weighted bin. A zone whose segment is inactive or whose
peak count is 0 returns kind 0.

Allocation
~~~~~~~~~~

After the coarse pass each zone's 32 coarse bins give its peak ``P`` (largest
count, lowest index ``p`` on a tie) and width ``w``, the number of contiguous
bins around ``p`` whose count ``c`` has ``2c >= P``. A zone has a return when
``P >= THRESHOLD`` and ``P > 0``, and then asks for
``a = max(1, min(8, ceil(w / 2)))`` granules.

Each zone with a return first gets one granule. The remaining granules of the
128 are shared out one granule per zone per round, in zone order, to zones
that have fewer than they asked for, until every zone has what it asked for or
the pool is empty. Segments are laid out in zone order from granule 0, so
``base`` of a zone is the sum of ``g`` over the zones below it. A zone
without a return gets a segment with every field 0, so its ``FINE_SEG`` reads
0.

A segment of ``g`` granules covers ``2g`` coarse bins centred on the centre of
coarse bin ``p``:

``fstart = cstart + ((2p + 1 - 2g) << (cshift - 1))``,

computed with a sign. If it is negative it becomes 0, and if
``fstart + (g << (cshift + 1))`` exceeds 16,384 it becomes
``16384 - (g << (cshift + 1))``. A segment therefore never wraps.

Register ring
-------------

The ring carries packets of 7 bytes on ``ring_*_data`` with ``*_valid`` high on
7 consecutive ``clk_ring`` cycles. A packet's first byte is its header.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - ``[7]`` 0, ``[6]`` write, ``[5:4]`` 0, ``[3:0]`` hop count
     - ``[7]`` 1, ``[6]`` write, ``[5:4]`` status, ``[3:0]`` 0
   * - 1, 2
     - register byte address, high byte first
     - copied from the request
   * - 3 to 6
     - write data, high byte first (any value for a read)
     - read data (for a write, the write data); free when the status is not
       ``00``

A request whose hop count is 0 is for this node. Any other request leaves with
its hop count less one, and a response leaves unchanged. A packet that is
forwarded keeps its bytes on consecutive cycles and leaves at least one
``clk_ring`` cycle after it arrived. The node absorbs a request for itself,
makes the access, and sends the response when its output is free. Bytes that
arrive while the response is sent wait in an 8-byte buffer, so nothing is
lost.

Packets may follow each other with no idle cycle. A packet ends early where
``ring_in_valid`` falls, as an upstream node's output does when its
``rst_ring_n`` is asserted. The node drops such a fragment when it is a
request for itself, and otherwise forwards it as it came, a request with its
hop count less one.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - ``00``
     - done
   * - ``01``
     - in reset: ``rst_n`` is asserted, nothing was done
   * - ``10``
     - refused: no such register, a read-only register, a value out of range
       or a write that the sequencer's phase forbids; nothing was done

The access itself is made on ``clk_tdc`` through a four-phase handshake. A ring
master keeps one request to this node outstanding at a time.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide. Unused bits read
0 and are ignored on write. An address that is not a multiple of 4 is refused
with status ``10``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x485A4501``
     - identification
   * - ``0x0004``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ``START`` (write 1 to start a frame, reads 0), ``[1]`` ``RAW``,
       ``[2]`` ``CONTINUOUS``
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 0
     - ``[2:0]`` ``PHASE``, ``[31:16]`` ``FRAMES``
   * - ``0x000C``
     - ``THRESHOLD``
     - RW
     - 8
     - ``[15:0]`` smallest coarse peak that counts as a return
   * - ``0x0010``
     - ``COARSE_CYCLES``
     - RW
     - 2048
     - ``[23:0]`` coarse pass length in ``clk_tdc`` cycles, 1 or more
   * - ``0x0014``
     - ``FINE_CYCLES``
     - RW
     - 2048
     - ``[23:0]`` fine pass length in ``clk_tdc`` cycles, 1 or more

Each quadrant ``q`` has a block at ``0x1000 * (q + 1)``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000 + 4z``
     - ``COARSE_WIN[z]``
     - RW
     - ``0x00090000``
     - ``[13:0]`` ``cstart``, ``[19:16]`` ``cshift`` (3 to 9)
   * - ``0x100 + 4z``
     - ``FINE_SEG[z]``
     - RO
     - 0
     - ``[13:0]`` ``fstart``, ``[20:14]`` ``base``, ``[23:21]`` ``g - 1``,
       ``[24]`` ``active``; keeps the last frame's segment until the allocate
       phase writes it
   * - ``0x200 + 4l``
     - ``LOST[l]``
     - RW
     - 0
     - timestamps of lane ``l`` lost at a full FIFO; any write clears
   * - ``0x210``
     - ``OUT_OF_WINDOW``
     - RW
     - 0
     - timestamps out of window; any write clears
   * - ``0x214``
     - ``BINNED``
     - RW
     - 0
     - timestamps binned; any write clears

The counters are 32 bits wide and saturate. While the sequencer is not idle,
a write to ``COARSE_WIN``, ``THRESHOLD``, ``COARSE_CYCLES`` or
``FINE_CYCLES`` is refused and the register is kept. A window or frame setting
therefore changes only by a write between frames, and never in the middle of
one. A ``CTRL`` write while the sequencer is not idle is refused if it sets
``START`` or changes ``RAW``, and otherwise only changes ``CONTINUOUS``. A
``cshift`` outside 3 to 9, or a zero pass length, is refused. Reads are allowed
at any time. A counter read during a pass returns the counter's value at one
clock edge. A counter takes each event one cycle after it happens, so a clear and
an event that meet within a cycle have a free order: that timestamp may or may
not be in the count after the clear.

The timing budgets of every port, with their minimum delays, are derived in
the document *Timing budgets*.

Quadrant partition ports
------------------------

Every quadrant port is on ``clk``, the quadrant's root-gated ``clk_tdc``,
except the scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - root-gated ``clk_tdc`` (``scan_clk`` in shift)
   * - ``rst_n``
     - in
     - 1
     - ``clk_tdc`` reset, released on ``clk``
   * - ``lane_valid``, ``lane_zone``, ``lane_time``
     - in
     - 4, 24, 56
     - the quadrant's four lanes, registered at the top; ``lane_valid`` is 1
       only while ``seq_phase`` is 2 or 5
   * - ``cfg_req``
     - in
     - 1
     - one-cycle register access request
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 32
     - access, word address within the block (offset / 4), write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle answer, 2 or more cycles after ``cfg_req``
   * - ``cfg_status``, ``cfg_rdata``
     - out
     - 2, 32
     - status as on the ring, read data, valid with ``cfg_ack``
   * - ``seq_phase``
     - in
     - 3
     - the sequencer's phase code
   * - ``seq_raw``, ``seq_threshold``
     - in
     - 1, 16
     - ``CTRL.RAW`` and ``THRESHOLD``, steady within a frame
   * - ``seq_done``
     - out
     - 1
     - one-cycle pulse when the work of the current phase is finished
   * - ``rslt_valid``, ``rslt_data``, ``rslt_ready``
     - out, out, in
     - 1, 32, 1
     - result records with a quadrant zone in ``[29:22]`` (bits ``[29:28]`` 0)
   * - ``wprog_valid``, ``wprog_data``, ``wprog_ready``
     - out, out, in
     - 1, 32, 1
     - window words with a quadrant zone in ``[30:23]`` (bits ``[30:29]`` 0)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (outputs tied low in the RTL, stitched in the layout)

``rslt_*`` and ``wprog_*`` transfer a word at an edge at which valid and ready
are both 1. Valid, once high, holds with its data until taken.

A quadrant raises ``seq_done`` once in phases 1 (pool cleared), 3 (lanes
drained, coarse bins read and cleared, segments written), 4 (all 64 window
words taken) and 6 (lanes drained, all records taken). It never raises it in
phases 0, 2 and 5. The top merges the window words and the records of
quadrants 0 to 3 in that order and puts the quadrant number into the top bits
of the zone.

The top keeps a quadrant's root gate open while the phase is not idle and for
4 cycles after it returns to idle, from 2 cycles before a register access to
that quadrant until 2 cycles after its ``cfg_ack``, and while ``rst_n`` is
asserted.
