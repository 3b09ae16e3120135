=======================
Gnateater-TM interface
=======================

Gnateater-TM sits between the modem's Ethernet switch and its radio framer. Frames enter on a 64-bit
AXI4-Stream, are stored as 32-byte cells in a 1,024-cell buffer and linked into one of 128 queues (256 in
release 2.0), and leave on a second 64-bit AXI4-Stream under a two-level scheduler, per-group token buckets, a
port shaper driven by the radio's ACM profile, and IEEE 802.3br frame preemption. This note gives everything
that can be seen at the block's ports and registers. The specification describes how the block does it.

Two revisions exist. Revision 1 is release 1.0, and revision 2 is release 1.1, built from it as an ECO.
They differ only in the ``ID`` value and in what a drop counter does at its top, and both are stated
where they differ. ``ID`` tells them apart. Release 2.0 is revision 2 at 16 groups, a derivative design
with the same ports, and `Release 2.0 at 16 groups`_ gives what it changes.

We write ``QUEUES`` for the number of queues, which is 16 times the sizing parameter ``GROUPS``. ``GROUPS`` is
8 in releases 1.0 and 1.1, so ``QUEUES`` is 128 and queue numbers 128 to 255 are dropped at ingress. In
release 2.0 ``GROUPS`` is 16 and ``QUEUES`` is 256. Queue ``q`` belongs to group ``q[7:4]`` and has index
``q[3:0]`` within it. ``MAX_FRAME`` is 9,216 bytes, FCS included.

Clocks
======

The three clocks are asynchronous to each other. Every port belongs to one clock, and its inputs are
sampled and its outputs change on that clock's rising edge, except ``jtag_tdo``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - clock
     - period
     - ports
   * - ``clk``
     - 10 ns (40 ns in scan shift)
     - ``s_axis_*``, ``m_axis_*``, ``acm_*``, ``scan_*``
   * - ``reg_clk``
     - 40 ns
     - ``csr_*``
   * - ``tck``
     - 50 ns
     - ``jtag_*`` (``jtag_tdo`` changes on the falling edge)

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``tck``
     - in
     - 1
     -
     - test clock
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - ingress beat accepted
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - frame bytes, byte 0 (first on the wire) in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk``
     - valid bytes, contiguous from bit 0
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``s_axis_tuser``
     - in
     - 9
     - ``clk``
     - bits 7:0 queue number, bit 8 express flag
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - egress beat accepted by the framer
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - fragment bytes, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``clk``
     - valid bytes, contiguous from bit 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a fragment or an express frame
   * - ``m_axis_tuser``
     - out
     - 8
     - ``clk``
     - fragment kind and counts, see `Egress stream`_
   * - ``acm_profile``
     - in
     - 4
     - ``clk``
     - ACM profile of the next radio frame
   * - ``acm_strobe``
     - in
     - 1
     - ``clk``
     - one-cycle pulse at each radio frame
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register access request
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - register number
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high
   * - ``jtag_tms``
     - in
     - 1
     - ``tck``
     - TAP mode select
   * - ``jtag_tdi``
     - in
     - 1
     - ``tck``
     - TAP data in
   * - ``jtag_tdo``
     - out
     - 1
     - ``tck``
     - TAP data out
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs

Ingress and egress sit on the west and east edges, the ACM port on the east edge, and the register, TAP,
scan, clock and reset ports on the south edge, with ``clk`` at the southwest corner.

Ingress stream
==============

A beat is transferred at a rising edge of ``clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. Frames arrive one after another, never interleaved, and include their FCS, which the block neither
checks nor changes. Every beat but the last of a frame has ``s_axis_tkeep`` all ones, and the last beat has
its valid bytes contiguous from bit 0. Other ``s_axis_tkeep`` patterns are not allowed. A frame can be 1 to
9,216 bytes long, and frames under 64 bytes are accepted and passed on whole.

``s_axis_tuser`` is sampled with the first beat of each frame and ignored on the others. Bits 7:0 give the
queue number and bit 8 the express flag.

Admission
---------

Each frame is admitted or dropped whole, by the state at its first beat. The checks are made in the order
below, and a frame that fails one of them is counted by that check's counter only.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - order
     - the frame is admitted only if
     - counter of a dropped frame
   * - 1
     - the queue number is below ``QUEUES``
     - ``DROP_QUEUE``
   * - 2
     - the express flag equals the queue's ``QUEUE_CLASS`` bit
     - ``DROP_CLASS``
   * - 3
     - the queue's length, in cells, is below its ``QUEUE_LIMIT``
     - ``DROP_LIMIT``
   * - 4
     - ``FREE_CELLS`` is at least 288 for an express frame, or at least ``EXPRESS_RESERVE`` + 288 for a
       preemptable frame
     - ``DROP_NOBUF``

The queue length compared includes every cell of the earlier frames to that queue that the ingress has
accepted. A cell dequeued from the queue within a few cycles of the first beat may or may not be subtracted,
so the order of the check and that dequeue is free. A frame is admitted by the length before it arrives, so a
queue can exceed its limit by the cells of one frame. The 288 cells are ``MAX_FRAME`` in 32-byte cells, so an
admitted frame always finds room, and with the default ``EXPRESS_RESERVE`` of 288 an express frame can always
be admitted after any preemptable one.

A dropped frame is taken at full rate, with ``s_axis_tready`` high, and discarded. It leaves no trace but
its counter.

A frame whose 9,216th byte is not in its last beat is overlength. It is closed after its 9,216th byte and
marked aborted, its remaining beats are taken and discarded, and ``OVERLENGTH`` counts it. An overlength frame
that admission drops is counted by its drop counter only. On egress the aborted frame ends with a CRC that can
never check and its TUSER error bit set, as for any aborted frame.

Flow control
------------

``s_axis_tready`` is low while the core is in reset, during the initialization pass that follows a core
reset, and while BIST owns the memories. It is also low for a few cycles at a time because the buffer is
written in whole cells, one per 4-cycle slot. A frame of n bytes takes ceil(n / 32) cells, and the ingress
sustains one cell per slot (6.4 Gb/s of cells), so a cell that ends early still takes a whole slot.

When the free list is empty, as after an express frame of 288 cells admitted with 288 cells free, the next
frame is taken at full rate and dropped by the free-cell check.

Egress stream
=============

A beat is transferred at a rising edge of ``clk`` at which ``m_axis_tvalid`` and ``m_axis_tready`` are both
high. Every ``m_axis_*`` output comes straight from a flop. Once ``m_axis_tvalid`` is high it stays high,
with ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` unchanged, until the beat is
transferred. ``m_axis_tready`` is used for this handshake only, so the framer can hold it low at any time.
After a core reset ``m_axis_tvalid``, ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` are 0 until
the first beat.

The stream carries express frames and fragments of preemptable frames. Each ends with ``m_axis_tlast``, and
the framer sends the preamble and SMD of each from ``m_axis_tuser``. ``m_axis_tkeep`` is 0xFF on every beat
but the last of a fragment, which has 1 to 8 bytes contiguous from bit 0, and exactly 4 when it carries an
mCRC.

``m_axis_tvalid`` can drop for one or more cycles in the middle of a fragment or of an express frame. This
happens:

* while the frame's next cell has not been read from the buffer yet, because it has not fully arrived on
  ``s_axis`` (the block is cut-through), because the port credit is used up with ``CONTROL[0]`` set, or
  because the picks go to the other channel,
* in a preemptable fragment that has sent 64 data bytes while the frame's end has not yet reached the
  egress. If an express frame waits, beats are held until 64 more bytes of the frame, or its end, have
  arrived, and the fragment is then cut or finished. Otherwise, while more of the frame can still be read,
  a beat is sent only when 64 more bytes of the frame have arrived behind it. A stored preemptable frame
  that starts from an idle egress and is read at one cell per slot therefore pauses for 8 cycles after its
  eighth beat (derived in the specification, Selection and cuts). A frame sent while it still arrives can
  pause elsewhere,
* for one cycle before the last beat of an aborted frame (see `Aborted frames`_).

.. list-table:: ``m_axis_tuser``
   :header-rows: 1
   :widths: 10 90

   * - bits
     - meaning
   * - 1:0
     - kind: 0 express frame, 1 start fragment of a preemptable frame (SMD-S), 2 continuation fragment
       (SMD-C), never 3
   * - 3:2
     - frame count: the number of preemptable frames ended since the core reset, modulo 4, the same in every
       fragment of a frame (SMD-Sx and SMD-Cx), and 0 for express
   * - 5:4
     - fragment count: 0 on a start fragment and for express, and 0, 1, 2, 3, 0 and so on over the
       continuations of one frame
   * - 6
     - final: 1 on the beat with ``m_axis_tlast`` when the fragment ends with the frame's FCS (or the bad CRC
       of an aborted frame), 0 when it ends with an mCRC, and 0 on every other beat
   * - 7
     - error: 1 on the last beat of an aborted frame (of its final fragment when it was cut), and 0 on
       every other beat, mCRC beats included

Bits 5:0 are constant over a fragment, so the framer can build the SMD from the first beat. Bits 7:6 are
valid only with ``m_axis_tlast``, because a cut or an abort is decided while the fragment is being sent. An
express frame has kind 0 and counts 0, and final set on its last beat. A preemptable frame that is not
cut goes out as one start fragment with final set on its last beat.

Preemption
----------

An express frame is never cut. Once it has started it owns the output until its last beat, with idle cycles
if its next cell has not arrived yet. A preemptable frame is cut only when an express frame is waiting, only
between two of its 8-byte beats, only once the current fragment holds at least 64 data bytes, and only when
at least 64 more bytes of the frame are in the egress. A cut is therefore always followed by an express
frame, and between the fragments of a frame only express frames are sent.

The cut is a beat of its own carrying the 4-byte mCRC, with ``m_axis_tkeep`` 0x0F. A fragment that ends with
an mCRC has at least 64 data bytes, a multiple of 8, so it is at least 68 bytes long. The final fragment of a
cut frame has at least 64 bytes including its FCS, which is the frame's FCS as received. A frame under 128
bytes is never cut. A receiver that reassembles the fragments gets the original frame.

The mCRC is defined in IEEE Std 802.3, Clause 99. With v the CRC-32 of every byte of the frame sent so far,
in all its fragments, computed as for the FCS (the value of zlib's ``crc32``), the four mCRC bytes are
v XOR 0x0000FFFF, least significant byte first. An FCS at the same point would be v itself, so the first
two mCRC bytes differ from it and the last two are equal.

.. list-table:: mCRC check values
   :header-rows: 1

   * - bytes sent
     - FCS bytes
     - mCRC bytes
   * - 60 bytes of 0x00
     - 08 89 12 04
     - f7 76 12 04
   * - bytes 0x00 to 0x3F
     - 8c ce 0e 10
     - 73 31 0e 10

Aborted frames
--------------

A frame aborted at ingress ends on egress with its last stored word sent as a full beat of 8 bytes, in which
bytes 4 to 7 are replaced by the complement of the FCS that would check over every byte sent before them.
That beat has ``m_axis_tlast``, final and error set, and one idle cycle comes before it. The frame's last 4
bytes can therefore never check, and they can never match an mCRC either.

An overlength frame is closed after exactly 9,216 bytes, so its last word is full and it leaves as 9,216
bytes, the first 9,212 of them unchanged. If a shorter last word carries the abort, its bytes past the end go
out as 0x00 before the replaced bytes. An aborted preemptable frame can have been cut before its end was
known, and its final fragment keeps its length.

Service order
=============

What the framer sees follows these rules. We call a queue eligible when the port credit is not used up, the
channel that the queue needs is free and, for a preemptable queue, its group's bucket is not negative.

* Queues whose ``QUEUE_CLASS`` bit is set are express queues. They are served on the express channel, in
  strict priority over preemptable traffic, lowest queue number first, and are not shaped by the group
  buckets.
* Every other queue is served on the preemptable channel, by deficit round robin among the queues of its
  group and round robin over the groups.
* Each channel carries at most one frame at a time, and a frame stays on the channel of its first cell to its
  end. The channel is chosen by the queue's class bit when the frame's first cell is sent.
* Within a group, a queue that gets its turn adds its ``QUEUE_QUANTUM`` to its deficit, where a positive
  deficit left from an earlier turn counts as zero. Each of its cells subtracts the cell's byte count. At
  the end of each of its frames the turn ends if the deficit is not positive or the queue is empty, and
  the next eligible queue of the group in round-robin order gets the next turn. The deficit can go
  negative, and the debt carries over to the queue's next turn. When a queue is empty at the end of a
  frame, a positive deficit is cleared and a negative one is kept.
* Across groups, a preemptable frame starts in the next group in round-robin order that has an eligible
  queue. The round-robin pointer moves past the chosen group at each frame start, while each group's
  current queue keeps its turn across frames. After a core reset the round robin over groups starts at
  group 0, and within each group at queue 1, with queue 0 last.
* A preemptable frame can start only in a group whose bucket is not negative. A started frame continues to
  its end, and every cell is charged to the bucket, which can go negative and then delays the group's next
  frame. Each bucket is refilled by ``GROUP_RATE`` every 256 cycles and capped at ``GROUP_BURST``.
* When ``CONTROL[0]`` is set, no cell is sent once the port credit is used up, until the next
  ``acm_strobe`` reloads it.

A frame that arrives at an empty, eligible queue, with gapless ingress and ``m_axis_tready`` high, starts on
egress within 16 cycles. The count runs from the edge that transfers the frame's first ingress beat to the
edge that transfers its first egress beat. The bound holds while no other frame is open or waiting on either
channel. An express frame that meets an open preemptable fragment waits as given below.

An express frame that arrives while a preemptable fragment is open waits until the fragment has 64 data bytes
and 64 more bytes of the frame have reached the egress, and the fragment is then cut. When fewer than 64 bytes
of the frame are left after that, the frame is finished instead, and the express frame waits for its end. With
a ready framer and the preemptable frame already in its queue, the express frame's first egress beat comes at
most 34 cycles after its first ingress beat, counted as above.

The exception is a preemptable frame under 128 bytes, which is never cut, so an express frame that arrives
just after it starts waits for all of it. A frame of 121 to 127 bytes cannot be cut because either fragment
would be under 64 bytes, and the express frame waits for all 16 of its beats. Its first egress beat then comes
at most 41 cycles after its first ingress beat. That is the 34 cycles of a cut, plus the eight beats that the
cut would have left for later, less the mCRC beat that it would have taken. No other frame gives a longer
wait. Both bounds are derived in the specification (Express wait) and hold while the preemptable queue stays
eligible and port credit remains. If the rest of the preemptable frame has not reached the ingress yet, the
wait lasts until 64 more bytes of it, or its end, have.

The block sends one cell per slot, 6.4 Gb/s of cells, on either channel alone. The bench measured 6.400 Gb/s
on each (``+test=workload`` at commit 89ba01a). With both channels busy each mCRC beat takes a cycle of the
wire, so with full cells the rate falls below one cell per slot by those cycles.

ACM port
========

``acm_strobe`` is a one-cycle pulse at the start of each radio frame, and ``acm_profile`` is sampled in the
same cycle. The strobe sets the port credit to ``ACM_CAPACITY[acm_profile]``, replacing what was left. Each
cell sent costs its byte count (1 to 32), and a cell sent in the cycle of a strobe is charged against the new
credit. With ``CONTROL[0]`` set the credit ends at most 32 bytes below zero. ``acm_profile`` is ignored in
cycles without a strobe, and a strobe held high for several cycles reloads in each of them.

While ``CONTROL[0]`` is clear the credit still follows the strobes and the cells, stopping at -2\ :sup:`24`,
but never stops the scheduler. The credit is 0 after a core reset, so with ``CONTROL[0]`` set nothing is sent
before the first strobe.

Register port
=============

The register port is a four-phase request and acknowledge handshake on ``reg_clk``. Every register is 32 bits
wide, and ``csr_addr`` is the register's number.

#. The host sets ``csr_write``, ``csr_addr`` and, for a write, ``csr_wdata``, and raises ``csr_req`` in the
   same cycle or later. These inputs must stay stable while ``csr_req`` is high.
#. The block performs the access and raises ``csr_ack``. For a read, ``csr_rdata`` is valid from the cycle
   in which ``csr_ack`` rises until ``csr_ack`` falls. For a write, and while ``csr_ack`` is low, it is 0.
#. The host sees ``csr_ack`` high and drops ``csr_req``.
#. The block sees ``csr_req`` low and drops ``csr_ack``. The host may raise ``csr_req`` again only after it
   has seen ``csr_ack`` low.

``csr_ack`` and ``csr_rdata`` come straight from flops. With a host that answers in the next cycle, an
access takes at most the times below from the rise of ``csr_req`` to the fall of ``csr_ack``, with the
``reg_clk`` period at 40 ns and ``clk`` at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - registers
     - answered by the core
     - ``reg_clk`` periods
   * - every register held in flops
     - 2 ``clk`` cycles after the request
     - 8
   * - ``QUEUE_QUANTUM``, ``QUEUE_LIMIT``, ``QUEUE_LENGTH``
     - 9 ``clk`` cycles after the request
     - 10

The front end takes ``csr_req`` at the first ``reg_clk`` edge. The core side sees the request two or three
``clk`` edges later, and sets ``done`` one cycle after the register answers. ``done`` therefore rises at most
70 ns after the first edge for a flop register, and at most 140 ns after it for a RAM-held one. ``csr_ack``
rises at the second or third ``reg_clk`` edge after the edge that first samples ``done``. The host drops
``csr_req`` one period later, and ``csr_ack`` falls at the next edge. The third edge of each synchronizer
allows for one late resolution.

A write is in effect in the core by the time ``csr_ack`` rises. A read returns a value that the register
held at some time between the rise of ``csr_req`` and the rise of ``csr_ack``. The block does not raise
``csr_ack`` while the core is in reset or in its initialization pass, so an access then waits until the
pass is over.

Register map
============

Fields not listed read 0 and ignore writes. Signed fields are two's complement within their field and are
not sign-extended. Addresses that are not in the map, and the registers of queues at or above ``QUEUES`` and
of groups at or above ``GROUPS``, read 0, ignore writes and are acknowledged. A core reset returns every
register to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 12 40

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x474E5401 (revision 1), 0x474E5402 (revision 2)
     -
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] port shaper enable
   * - 0x0002
     - ``STATUS``
     - RO
     - 0x1
     - [0] initialization done, [1] BIST owns the memories
   * - 0x0003
     - ``FREE_CELLS``
     - RO
     - 1024
     - [10:0] cells on the free list
   * - 0x0004
     - ``EXPRESS_RESERVE``
     - RW
     - 288
     - [10:0] cells kept for express frames
   * - 0x0005
     - ``PORT_CREDIT``
     - RO
     - 0
     - [24:0] signed port credit in bytes
   * - 0x0008
     - ``DROP_LIMIT``
     - RO, write clears
     - 0
     - [31:0] frames dropped by the queue limit
   * - 0x0009
     - ``DROP_CLASS``
     - RO, write clears
     - 0
     - [31:0] frames whose express flag disagrees with the queue's class
   * - 0x000A
     - ``DROP_NOBUF``
     - RO, write clears
     - 0
     - [31:0] frames dropped by the free-cell threshold
   * - 0x000B
     - ``DROP_QUEUE``
     - RO, write clears
     - 0
     - [31:0] frames with a queue number at or above ``QUEUES``
   * - 0x000C
     - ``OVERLENGTH``
     - RO, write clears
     - 0
     - [31:0] frames closed and aborted at ``MAX_FRAME``
   * - 0x0010 + p
     - ``ACM_CAPACITY[p]``
     - RW
     - 0xFFFFFF
     - [23:0] bytes granted per radio frame at profile p (0 to 15)
   * - 0x0100 + 2g
     - ``GROUP_RATE[g]``
     - RW
     - 0xFFFF
     - [15:0] bucket refill, in 1/16 byte per 256 cycles
   * - 0x0101 + 2g
     - ``GROUP_BURST[g]``
     - RW
     - 0x4000
     - [15:0] bucket ceiling in bytes
   * - 0x0180 + g
     - ``GROUP_BUCKET[g]``
     - RO
     - 0
     - [20:0] signed bucket level in whole bytes
   * - 0x1000 + 4q
     - ``QUEUE_CLASS[q]``
     - RW
     - 0
     - [0] express queue
   * - 0x1001 + 4q
     - ``QUEUE_QUANTUM[q]``
     - RW
     - 9216
     - [13:0] DRR quantum in bytes; a value below 9,216 is stored as 9,216
   * - 0x1002 + 4q
     - ``QUEUE_LIMIT[q]``
     - RW
     - 1024
     - [10:0] most cells that the queue may hold before a frame is dropped
   * - 0x1003 + 4q
     - ``QUEUE_LENGTH[q]``
     - RO
     - 0
     - [10:0] cells in the queue

A write of any value to a drop counter clears it. A clear that meets a counted drop in the same cycle
leaves a count of one, so that no drop is lost. In revision 1 the counters wrap at 2\ :sup:`32`, from
0xFFFFFFFF to 0. In revision 2 each counter stops at 0xFFFFFFFF and holds that value until a write clears
it, so that software which takes a lower reading for a clear never mistakes a full counter for one.
``STATUS[0]`` always reads 1, because the port does not acknowledge before the initialization pass is
over.

``GROUP_RATE`` of 0xFFFF refills a bucket by 4,096 bytes every 256 cycles, 16 bytes per cycle, which is more
than the block can send, so the reset values leave every group unshaped. ``QUEUE_QUANTUM`` is at least
``MAX_FRAME``, so a queue always has a positive deficit after its quantum is added.

While BIST owns the memories, ``QUEUE_QUANTUM``, ``QUEUE_LIMIT`` and ``QUEUE_LENGTH`` read 0 and writes to the
first two are dropped. Every other register works as usual.

Test access port
================

The TAP follows IEEE 1149.1 on ``tck`` with ``jtag_tms``, ``jtag_tdi`` and ``jtag_tdo``. Its instruction
register is 4 bits long and loads 0001 in Capture-IR. Registers shift least significant bit first. There is no
TDO enable, so ``jtag_tdo`` is driven at all times and is 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - code
     - instruction
     - DR bits
     - data register
   * - 0001
     - ``IDCODE``
     - 32
     - 0x10A7E001
   * - 0010
     - ``SCAN_MODE``
     - 1
     - [0] test mode
   * - 0011
     - ``BIST_RUN``
     - 2
     - [0] run, [1] loop
   * - 0100
     - ``BIST_STATUS``
     - 134
     - [0] done, [1] pass, [13:2] fail of memory 0 to 11, [14 + 10m +: 10] first failing address of
       memory m
   * - 1111 and all others
     - ``BYPASS``
     - 1
     - 0

Memories 0 to 7 are the buffer banks, 8 the link RAM, 9 the queue head table, 10 the queue tail table and 11
the deficit table. A first failing address has the width of its memory's address and is padded with zeros.
``SCAN_MODE`` and ``BIST_RUN`` capture their current value and take their new value on the falling edge of
``tck`` in Update-DR, as the instruction does in Update-IR. After
``trst_n`` or in Test-Logic-Reset, IDCODE is selected and test mode, run and loop are 0. Bits 11:1 of IDCODE
are 0, which is no JEDEC manufacturer code.

Writing run from 0 to 1 starts March C- on all 12 memories at once. From then on BIST owns the memories until
the next core reset, even after it is done. Done rises when every memory has finished one run, and pass shows
with done only if no memory has failed. With run and loop both set, each memory repeats its March run until
one of them is cleared, and a failure once recorded is kept. Writing run from 0 to 1 again starts a new run
with a clear record, but only once done is high and every memory has stopped, and done and pass read 0 until
it ends. At any other time that edge is ignored. BIST starts only when the core has seen the run bit at 0
since its last reset, so a core reset with run still set does not start it again.

Done, pass and the fail bits cross from ``clk`` to ``tck`` separately, so pass is shown only while no fail
bit is seen, and a pass is never shown with a failure present. In loop mode a new failure can read for one
``tck`` period as done with neither pass nor a fail bit. A failing address reads 0 until its fail bit has
crossed, and it never changes after that.

Scan
====

In scan mode (``SCAN_MODE`` set to 1 through the TAP) the block is one full-scan design of 16 chains, from
``scan_in[i]`` to ``scan_out[i]``, shifted on ``clk`` at 40 ns while ``scan_en`` is high. The reset ports then
act on the flops directly, without their synchronizers. ``scan_en`` also enables every clock gate. Outside
scan mode ``scan_en`` must be low. The chains and their lengths are given in the test description that goes
with the netlist.

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and released through a synchronizer.
All three must be asserted at power-up. A reset of one domain leaves the other two running. No port accepts a
transfer while the logic behind it is in reset. The minimum length of each reset is given in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - what it does
     - ports while it and its aftermath last
   * - ``rst_n``
     - Clears the core: every register, queue, count, deficit, bucket and credit. Every stored frame and
       every frame in progress on either stream is lost. BIST ends and releases the memories. After release
       the core runs an initialization pass of at most 1,024 cycles that rebuilds the free list and every
       table.
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``csr_ack`` are low and ``acm_strobe`` is ignored until the
       pass is over, and register accesses wait for it. The TAP is not affected.
   * - ``reg_rst_n``
     - Clears the register port's front end and its handshake state. Registers and traffic are not
       affected.
     - ``csr_ack`` is low and ``csr_req`` is ignored. A request is taken at the fifth or sixth rising edge of
       ``reg_clk`` after the release, so ``csr_req`` may be held high from the first cycle after it, and the
       access is carried out once.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset with IDCODE selected and test mode, run and loop 0. A BIST run in
       progress is not stopped but does not repeat, and its result stays readable.
     - The TAP ignores ``jtag_tms`` for the first two or three rising edges of ``tck`` after the release and
       stays in Test-Logic-Reset. A host that holds ``jtag_tms`` high for three rising edges sees standard
       behaviour from the fourth. Traffic and the register port are not affected, unless the block was in
       scan mode, which ends.

A transfer offered in the first cycle after a reset ends is held off by its port until the logic behind it
is ready, and then completes. An ingress frame waits for the end of the initialization pass. On egress a
fragment cut short by ``rst_n`` ends without ``m_axis_tlast``, and the framer must drop it. After ``rst_n``
the next beat on ``s_axis`` starts a frame, so the source must abandon a frame that the reset cut.

Requests that meet
==================

Register accesses arrive from another clock, so the host cannot choose the core cycle in which they meet
traffic. The table gives the outcome of each meeting. Where it says the order is free, either order can be
seen, but nothing is lost, torn or counted twice.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - ``QUEUE_QUANTUM`` write while the queue is being served
     - The deficit is not changed. The new quantum is added from the queue's next turn.
   * - ``QUEUE_LIMIT`` write during traffic
     - Applies to frames whose first beat comes after the write is in effect. Earlier frames are not
       dropped later.
   * - ``QUEUE_LENGTH`` read while the queue is enqueued or dequeued
     - Returns the length before or after a cell that moves in the same slot. The order is free.
   * - ``QUEUE_CLASS`` write while a frame of the queue is in progress on either stream
     - The frame finishes on its channel. The queue's next frame goes on the channel of the new class, and
       only once the current one has ended. Admission uses the new class from the first beat after the write
       is in effect.
   * - ``ACM_CAPACITY[p]`` write meeting a strobe with profile p
     - The strobe loads the old or the new value. The order is free.
   * - ``GROUP_RATE`` or ``GROUP_BURST`` write during traffic
     - Applies from the next refill. A bucket above a lowered ceiling is cut to it at that refill.
   * - ``EXPRESS_RESERVE`` write meeting a first beat
     - The frame is judged by the old or the new reserve. The order is free.
   * - Drop counter write meeting a drop
     - The drop is counted after the clear, so the counter reads 1.
   * - ``acm_strobe`` during a frame
     - The credit is reloaded and the frame goes on. If the new credit is 0, sending stops until the next
       strobe, also inside a frame.
   * - ``acm_strobe`` in the cycle a cell is sent
     - The cell is charged against the new credit.
   * - ``rst_n`` during a register access
     - ``csr_ack`` and ``csr_rdata`` fall to 0 when the reset is asserted, and ``csr_ack`` stays low until
       the initialization pass is over. An access whose acknowledge the host has not sampled at a rising edge
       of ``reg_clk`` before the reset is then carried out on the reset registers and acknowledged. An access
       that the host has seen acknowledged is complete, and a write is undone by the reset. If the host
       still holds ``csr_req`` at the end of the pass, that access may be carried out once more, and
       ``csr_ack`` then rises again. Every write in the map gives the same result when repeated, and no read
       has a side effect.
   * - ``reg_rst_n`` during a register access
     - The handshake is abandoned and ``csr_ack`` falls. An access that the core had already taken is
       carried out whole, with the fields the host gave, and one that it had not taken is not carried out.
       The host must repeat the access after the release.
   * - ``trst_n`` during a TAP shift
     - The shift is abandoned and no DR is updated.
   * - BIST started while traffic runs
     - ``s_axis_tready`` falls and stays low. The beats in the output register and its spare entry, at most
       two, are still delivered, and then the egress sends nothing more. Frames in progress on either stream
       are left unfinished and every stored frame is lost. The block returns to traffic only through
       ``rst_n``.

Release 2.0 at 16 groups
========================

Release 2.0 is revision 2 built with ``GROUPS`` = 16, so every rule of this note holds for it with
``QUEUES`` = 256. Its ports, clocks, resets, TAP and BIST are those of the other releases. Against release
1.1, which is revision 2 at 8 groups, it differs as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.1 (8 groups)
     - release 2.0 (16 groups)
   * - ``GROUPS``, ``QUEUES``
     - 8, 128
     - 16, 256
   * - frames to queues 128 to 255
     - dropped and counted by ``DROP_QUEUE``
     - judged by the other three admission checks, as for any queue
   * - ``DROP_QUEUE``
     - counts frames to queues 128 to 255
     - reads 0, because every queue number exists
   * - ``GROUP_RATE[g]`` and ``GROUP_BURST[g]`` of groups 8 to 15 (0x0110 to 0x011F)
     - read 0 and ignore writes
     - registers of those groups, with reset values 0xFFFF and 0x4000
   * - ``GROUP_BUCKET[g]`` of groups 8 to 15 (0x0188 to 0x018F)
     - read 0
     - bucket levels of those groups
   * - queue registers of queues 128 to 255 (0x1200 to 0x13FF)
     - read 0 and ignore writes
     - ``QUEUE_CLASS``, ``QUEUE_QUANTUM``, ``QUEUE_LIMIT`` and ``QUEUE_LENGTH`` of those queues, with the
       reset values of the map
   * - round robin over groups
     - groups 0 to 7
     - groups 0 to 15
   * - ``ID``
     - 0x474E5402
     - 0x474E5402

Each bucket is still refilled once every 256 cycles, so ``GROUP_RATE`` keeps its unit. The initialization
pass writes all 256 words of each table at either size, so it takes as long. The scan chains are longer,
and the test description that goes with the netlist gives them.

``ID`` is the same, so software finds the number of groups from the group registers. After a core reset,
and before any ``GROUP_RATE`` is written, ``GROUP_RATE[g]`` reads 0xFFFF for every group that exists and 0
for one that does not. ``GROUPS`` is therefore one more than the highest g whose ``GROUP_RATE[g]`` reads
non-zero, and a read of ``GROUP_RATE[8]`` (0x0110) alone tells the two sizes apart. The testbench finds the
size this way at the start of every run. Outside BIST the same answer can be had at any time from
``QUEUE_QUANTUM[128]`` (0x1201), which reads at least 9,216 when queue 128 exists and 0 when it does not.
