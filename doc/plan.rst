===========================
Gnateater-TM specification
===========================

Gnateater-TM is the QoS scheduler of our packet microwave backhaul modem. It sits between the modem's
Ethernet switch and its radio framer, takes frames from a 64-bit AXI4-Stream, stores them as 32-byte cells
in a 32 KB buffer, and links each cell into one of 128 queues. Frames leave on a second AXI4-Stream
under strict priority for express traffic, deficit round robin in each group of 16 queues, a token-bucket
shaper per group, a port shaper driven by the radio's ACM profile, and IEEE 802.3br frame preemption.

The block is one flat design in IHP SG13G2 at 100 MHz at the slow corner (1.08 V, 125 C), with 12 SRAM
macros and 39,871 cells after synthesis (run place_9, commit bf5ae09) against an estimate of 31,000.
Release 2.0 is the same design at 16 groups and 256 queues, built as a derivative of its own
(16-group derivative). What the block shows at its ports and registers is given in the interface note
(Gnateater-TM interface), and this specification does not repeat it.

Slot and data path
==================

Everything in the core runs on a slot of four ``clk`` cycles, phases P0 to P3, counted by one free-running
2-bit counter that a core reset clears. In every slot the block writes one cell and reads one cell. A cell is
four 64-bit words, so each direction moves 256 bits per 40 ns, 6.4 Gb/s. The radio's top profile is
2.5 Gb/s, so in normal operation the egress is held back by the port shaper and the framer, not by the
buffer.

* Frames are stored with their FCS and sent with it unchanged.
* The block is cut-through at cell level. A cell becomes visible (counted, linked, eligible and forwarded)
  only once all its words and its link word are written, so the egress never reads a word before it
  exists. A frame's first cell can leave before its last beat has arrived.
* With gapless ingress a cell that starts in P0 is complete in P3 of the same slot.
* The egress may leave gaps inside a frame when the next cell has not arrived yet.

The throughput figures count cells, so they hold for any frame size. A frame that leaves its last cell partly
empty carries fewer frame bytes. The worst Ethernet size is 65 bytes, which takes three cells and gives
65 x 8 bits per 120 ns, 4.33 Gb/s of frame bytes. That is still 1.7 times the radio's top profile. The bench
measured 4.333 Gb/s for 65-byte frames (figure ``frame_65_gbps``, ``+test=workload`` at commit 89ba01a).
Frames shorter than 64 bytes, which Ethernet does not allow, are accepted and carry less.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 20

   * - unit
     - module prefix
     - job
     - state
   * - enqueue and cell writer
     - ``ingress``
     - AXI4-Stream slave, admission, cell assembly, bank writes, link and tail update
     - two cell staging buffers, frame context
   * - buffer manager
     - ``buffer``
     - free list through the link RAM, cell allocate and release, bank wrappers
     - free head, free tail, free count
   * - queue manager
     - ``queue``
     - head, tail and counts of the queues, eligibility bits, same-queue forwarding
     - one eligibility flop and one class flop per queue
   * - scheduler
     - ``sched``
     - express strict priority, DRR in each group, round robin over groups, group token buckets
     - pointers, buckets in flops, deficit RAM
   * - port shaper
     - ``port_shaper``
     - ACM profile table, byte credit per radio frame
     - 16-entry table, credit
   * - egress
     - ``egress``
     - cell read-out, express and preemptable FIFOs, 802.3br fragments, mCRC, AXI4-Stream master
     - two channel FIFOs, CRC state
   * - register port
     - ``csr``
     - request and acknowledge port on ``reg_clk``, crossing to the core, register file
     -
   * - test access port
     - ``tap``
     - IEEE 1149.1 TAP on ``tck``, scan mode, BIST control and status
     - IR, DRs
   * - memory BIST
     - ``mbist``
     - one March C- sequencer and one collar at each of the 12 macros
     -

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only through the wrappers
``sram_1p_512x64``, ``sram_2p_1024x32``, ``sram_2p_256x32``, ``clock_gate``, ``sync_bit`` and
``reset_sync``.

Number of groups
----------------

The number of groups is the parameter ``GROUPS``, 8 to 16 groups of 16 queues, with 16 planned and 8 to 16
accepted. For releases 1.0 and 1.1 it was set once, at the first synthesis of the flow (commit 213827e, slow
Liberty), to the value whose cell count came nearest to the estimate of 31,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``GROUPS``
     - queues
     - cells after synthesis
   * - 16
     - 256
     - 42,204
   * - 8
     - 128
     - 36,412

Both counts exceed the estimate, so ``GROUPS`` is 8 and ``QUEUES`` is 128. The queue tables keep their 256
words, and the queue numbers 128 to 255 are dropped at ingress. The RTL has grown since, to 41,025 cells
after synthesis in revision 1 (run signoff_h) and 41,124 in revision 2 (run so_eco1_rec).

Release 2.0 builds revision 2 at the planned ``GROUPS`` = 16, at which every queue number exists, as a
derivative with its own outline and sign-off beside the released designs. Its floorplan, clock tree and
grid are derived in the section 16-group derivative.

Cells by unit
-------------

The table gives revision 2's cells by unit at 8 and 16 groups (runs units_g8 and units_g16). The flat
synthesis maps the whole block in one ABC run, so its gates carry no unit name. The figures therefore come
from the released synthesis script run with each instance of the top kept as a module through mapping
(flow/unit_synth.tcl), and the cells of its flattened netlist are summed by instance name
(flow/unit_cells.py). Flops keep their names in both syntheses, and their counts agree unit by unit. The
kept boundaries stop constant propagation and logic sharing between units, which moves the total by -329
cells at 8 groups and +297 at 16 against the flat synthesis of the same sources.

Scan is added after synthesis, so it is counted on the placed databases: release 1.0's placement (run
place_15, whose chains release 1.1 keeps) and the first placement at 16 groups (run g16_a,
``make g16-place``). Every flop except the TAP's 192 on ``tck`` is swapped for its scan twin, which adds
14.5 um2 and no cell. Each lockup latch is placed with a tie cell of its own. Registers are flops and
latches, and areas are the slow Liberty's.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - unit
     - cells (8)
     - registers (8)
     - um2 (8)
     - cells (16)
     - registers (16)
     - um2 (16)
   * - ``ingress``
     - 4,051
     - 747
     - 66,017
     - 4,264
     - 746
     - 67,111
   * - ``buffer``
     - 1,616
     - 131
     - 19,814
     - 1,618
     - 131
     - 19,807
   * - ``queue``
     - 2,458
     - 384
     - 36,821
     - 3,806
     - 640
     - 58,770
   * - ``sched``
     - 7,558
     - 787
     - 96,995
     - 13,376
     - 1,411
     - 172,759
   * - ``port_shaper``
     - 2,053
     - 472
     - 36,168
     - 2,052
     - 472
     - 36,161
   * - ``egress``
     - 18,084
     - 3,878
     - 317,226
     - 18,031
     - 3,878
     - 316,537
   * - ``csr``
     - 1,708
     - 362
     - 29,690
     - 1,730
     - 362
     - 29,929
   * - ``tap``
     - 693
     - 162
     - 12,618
     - 693
     - 162
     - 12,618
   * - ``mbist``, sequencer and 12 collars
     - 1,655
     - 264
     - 27,142
     - 1,655
     - 264
     - 27,142
   * - SRAM wrappers, read capture flops
     - 784
     - 768
     - 37,798
     - 784
     - 768
     - 37,798
   * - synchronizers and reset synchronizers
     - 51
     - 44
     - 2,253
     - 51
     - 44
     - 2,253
   * - clock gates
     - 32
     - 0
     - 987
     - 48
     - 0
     - 1,481
   * - top level, read-data OR, ties, buffers
     - 52
     - 0
     - 615
     - 52
     - 0
     - 615
   * - **after synthesis**
     - **40,795**
     - **7,999**
     - **684,144**
     - **48,160**
     - **8,878**
     - **782,981**
   * - scan twins of 7,807 and 8,686 flops
     - 0
     - 0
     - 113,320
     - 0
     - 0
     - 126,079
   * - lockup latches and their tie cells
     - 318
     - 159
     - 5,770
     - 198
     - 99
     - 3,593
   * - **with scan**
     - **41,113**
     - **8,158**
     - **803,234**
     - **48,358**
     - **8,977**
     - **912,653**
   * - flat synthesis of the same sources
     - 41,124
     - 7,999
     - 682,115
     - 47,863
     - 8,878
     - 779,772
   * - SRAM macros, in no sum above
     - 12
     -
     - 1,753,786
     - 12
     -
     - 1,753,786

The requirements estimate about 31,000 cells and 12 SRAMs for the block at 16 groups. The flat synthesis of
revision 2 at 16 groups gives 47,863 cells (run g16_a, ``make g16-synth``), 1.54 times that, and scan adds
198. Our floorplan estimate split the 31,000 into about 5,000 scan flops and 26,000 other cells. The synthesis
has 8,878 flops and 38,985 other cells.

* The egress is the largest unit at either size. Both of its channel FIFOs are flops, and their 48 words
  of 64 bits are 3,072 of its 3,878 flops.
* The scheduler is the second largest, and it carries most of the cost of the groups. Going from 8 to 16
  groups adds 7,365 cells here and 6,739 in the flat syntheses. The scheduler takes 5,818 of them, the queue
  manager 1,348 and the ingress 213.
* Test takes 2,546 cells at 16 groups: the TAP 693, the BIST 1,655, and the lockup latches with their ties
  198. The scan twins add 126,079 um2 without adding a cell.
* Clock gates and synchronizers are 99 cells at 16 groups.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 30 6 28 22

   * - memory
     - macro
     - count
     - content
     - port use
   * - packet buffer
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - word w of cell c in bank 2w + c[0], row c[9:1]
     - write word w in phase w, read word w in phase w + 2 (mod 4)
   * - link
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 1
     - per cell, the next cell and that cell's byte count, end of frame and abort
     - A for enqueue and free-list pop, B for dequeue and free-list push
   * - queue head
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - head cell, its byte count, end of frame and abort, dequeued-cell count
     - owned by the dequeue side
   * - queue tail
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - tail cell, enqueued-cell count, queue limit
     - owned by the enqueue side
   * - deficit
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - DRR deficit, quantum
     - owned by the scheduler

The eight banks hold 8 x 512 x 64 bits, 32 KB, which is 1,024 cells of 32 bytes, so a cell number has 10
bits. The tables have 256 words whatever ``GROUPS`` is. Group buckets and the eligibility and class bits
of the ``QUEUES`` queues are flops.

A cell's metadata travels with the pointer to it. Appending a cell is therefore one whole-word write of the
old tail's link word, and the head cell's metadata is in the head word. A queue's length is its enqueued
count minus its dequeued count, so each side writes only its own table. A cell carries no express bit,
because the channel of a frame is chosen from its queue's class bit when the frame starts.

Every RAM word has one owning side. Register accesses to RAM-held fields (quantum, limit, queue length) go
through the owner's port in a phase that the owner does not use, with forwarding to any access in flight.

At the slow corner the macros' clock-to-output is 6.6 ns (512x64), 7.4 ns (1024x32) and 5.3 ns (256x32), from
their slow-corner Liberty. Every macro output is captured by a flop in the wrapper, placed at the macro's pins
with no logic in between, and nothing reads a macro output in the cycle in which it appears. ``A_DLY`` and
``B_DLY`` are tied to 1 and the bit masks to all ones.

Slot phases
-----------

Every RAM port and every bank has a fixed job in each phase, so that the enqueue side, the dequeue side, the
scheduler and the register port never contend for a port. A phase below is the cycle in which an access is
presented. The macro samples it at the rising edge that ends that cycle, and its data is in the wrapper's
``rdata`` two cycles later, where it is used in exactly that cycle or registered.

.. list-table::
   :header-rows: 1
   :widths: 14 21 21 22 22

   * - port
     - P0
     - P1
     - P2
     - P3
   * - banks, write
     - word 0 (banks 0, 1)
     - word 1 (banks 2, 3)
     - word 2 (banks 4, 5)
     - word 3 (banks 6, 7)
   * - banks, read
     - word 2 (banks 4, 5)
     - word 3 (banks 6, 7)
     - word 0 (banks 0, 1)
     - word 1 (banks 2, 3)
   * - link A
     - free-list pop read
     -
     -
     - append write (old tail's link word)
   * - link B
     -
     -
     - dequeue read (head cell's link word)
     - free-list push write
   * - head A
     - pick read
     -
     - register read (length)
     -
   * - head B
     - admission read
     - head write-back of the last pick
     - admission read
     - head write of an enqueue into an empty queue
   * - tail A
     - admission read
     -
     - admission read
     - commit write
   * - tail B
     - pick read
     - register read (limit, length)
     -
     - register write (limit)
   * - deficit A
     - pick read
     - register read (quantum)
     -
     -
   * - deficit B
     -
     -
     - scheduler write
     - register write (quantum)

The write and the read of the packet buffer never meet in one bank, because in phase p the write uses word p
and the read uses word p - 2. During the initialization pass head B, tail A and deficit B write one word in
every cycle and no other port is used. While ``bist_active`` is high every functional enable is held low,
and the macros' ``BIST_EN`` follows six cycles later, because the macro's datasheet forbids an access in the
cycle before and after ``BIST_EN`` changes.

The macros have no conflict handling, so no two ports of a macro may write one address in one cycle, and no
port may read an address that the other port writes in that cycle. No phase holds a read on one port of a
macro and a write on its other port, which settles the second rule. Two writes meet only in P3:

* Link A and link B both write in P3. The append writes the link word of a cell in a queue and the push writes
  the link word of the free-list tail. A cell is never in both, so the addresses differ. When the free list
  is empty the push writes nothing.
* Tail A (commit) and tail B (limit write) both write in P3. When they address the same queue, the B write is
  dropped and the commit writes the new limit with its own tail and count.

Word layouts
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - word
     - fields
   * - link
     - [9:0] next cell, [14:10] next cell's byte count - 1, [15] next cell ends its frame, [16] next cell's
       frame is aborted, [31:17] 0
   * - head
     - [9:0] head cell, [14:10] its byte count - 1, [15] end of frame, [16] abort, [27:17] dequeued-cell
       count, [31:28] 0
   * - tail
     - [9:0] tail cell, [20:10] enqueued-cell count, [31:21] queue limit
   * - deficit
     - [14:0] deficit (signed), [28:15] quantum, [31:29] 0

Both counts wrap at 2,048. A queue's length is the enqueued count minus the dequeued count modulo 2,048,
which is never more than 1,024. The lower 17 bits of the link and head words have one layout, so the head
write-back takes the link word whole.

Enqueue side
============

The ingress has two staging buffers of one cell (four words) each. A beat is written into the buffer being
filled at the position of its word, and a buffer is closed by its fourth word, by ``s_axis_tlast``, or by
the 9,216th byte of an overlength frame. The writer takes the older buffer and writes its word w into bank
2w + c[0] in phase w as soon as the word is there. A cell number is taken for the cell when its word 0 is
written. With gapless ingress a cell whose word 0 is written in P0 has its last word written in P3 of the
same slot, and the next cell follows in the next slot.

A cell is committed in P3, once every word is written and its frame is admitted. At that edge the commit:

* writes the head word (cell, metadata, and the enqueued count as dequeued count) if the queue is empty, and
  otherwise the old tail's link word (cell and metadata),
* writes the tail word with the new tail and the enqueued count plus one,
* sets the queue's eligibility bit.

Only then is the cell visible, so the egress never reads a word or a link word before it is written. The
ingress keeps the tail word of the last admitted frame's queue in registers and updates it at each commit,
so a frame reads the tail table once, at its start.

``s_axis_tready`` comes from a flop. It is low during reset, during the initialization pass and while
``bist_active`` is high. It also falls when the next beat has no staging buffer to go to, and on the first
beat of a frame while the previous frame is still waiting for its admission result.

Admission
---------

The first beat sets the frame's queue and express flag. At the next P0 or P2 the ingress reads the queue's
head word (head B) and tail word (tail A), and two cycles later it decides. The checks and their order are
those of the interface note, and the first check that fails counts the frame. The decision is registered and
acted on in the following cycle, so it never drives the staging buffers, the writer or the drop counters
directly. The class bit of the frame's queue is taken from a register loaded one cycle before the decision,
and whether the last pick's count replaces the read one (below) is decided in that cycle too, so that neither
select lies on the decision path. The free-cell check counts as at the first beat: the frame's own first cell,
once taken, counts as free, and a cell that the previous frame has yet to take does not. The queue length used
is:

* the enqueued count from the ingress's own tail registers when they hold the same queue, else from the
  read,
* plus one for a cell of the previous frame to that queue that is still in a staging buffer,
* minus the dequeued count from the read, replaced by the count of the last pick when that pick was of the
  same queue and its head write-back had not reached the table at the read.

A pick made in the cycle of the read may or may not be subtracted. A limit write that lands between the read
and the decision is applied to the result.

The decision comes at most four cycles after the first beat is taken and acts one cycle later, at the latest
in the P3 in which the first cell's commit can fall due. A commit in that P3 uses the registered result
directly, so admission adds no latency. The first cell is written to the banks before the result acts. When
the frame is dropped, its staging buffers are freed, including beats taken in the cycle of the decision, and
the cell number already taken is kept by the ingress for its next cell and counted as free in
``FREE_CELLS``. The rest of a dropped frame is taken at full rate and discarded. A drop counter counts the
frame two cycles after the decision, because the counter registers its increment again.

An admitted frame is never aborted for lack of cells. ``MAX_FRAME`` is 9,216 bytes, FCS included, which is
288 cells. An express frame needs 288 free cells and a preemptable frame ``EXPRESS_RESERVE`` + 288, so an
admitted frame always fits. If the free list is ever empty all the same, ``s_axis_tready`` stays low until a
cell is released, which always comes because shapers refill, credit reloads and the framer drains.

An overlength frame is closed with its 1,152nd beat (9,216 bytes). That cell gets end of frame and abort,
the frame's remaining beats are discarded, and ``OVERLENGTH`` counts it. The abort therefore always travels
in a cell that the egress has not yet read, and the egress ends the frame with a bad CRC.

Buffer manager
==============

Cells are handed out first from a counter of never-used cells (0 to 1,023), so the free list starts empty and
needs no building. Released cells go onto the free list, which runs through the link words. The buffer
manager keeps one allocated cell ready for the ingress.

* Pop, in P0. When the ready cell has been taken, the next one comes from the counter or, once every cell
  has been used, from the free-list head. Link A reads the head's link word, and the new head is taken in
  P2.
* Push, in P3. The cell read out in the previous slot is released. When the list is not empty after this
  slot's pop, link B writes the released cell into the tail's link word and the released cell becomes the
  tail. When the list is empty, the released cell becomes head and tail with no write.

A list of one cell is therefore safe. A pop empties it in P0 and the push of the same slot starts it again. A
push in P3 followed by a pop in the next P0 reads the link word one cycle after it was written.

``FREE_CELLS`` counts the never-used cells, the list, the ready cell and a cell kept back from a dropped
frame. It falls when the ingress takes a cell and rises when a cell is released.

Dequeue side
============

The scheduler picks a queue in P0. The pick drives the addresses of head A, tail B and deficit A
combinationally, so their words are in the wrappers in P2. In P2:

* the head word gives the cell and its metadata, unless the same queue was picked in the previous slot, in
  which case the head write-back register holds the newer word (the queue compare is registered in P1),
* the bank read of word 0 starts (banks 0 and 1) and link B reads the head cell's link word,
* the queue length is the enqueued count from tail B minus the dequeued count, and the eligibility bit is
  cleared when that length is 1,
* the scheduler updates the deficit, its turn and the channel state, and registers the cell's charge, which
  the group bucket and the port credit take in P3.

Words 1, 2 and 3 are read in P3, P0 and P1, only as far as the cell has data. In P0 of the next slot the link
word is in the wrapper. It is registered as the new head word with the dequeued count plus one, and written to
head B in P1. The cell is pushed onto the free list in P3, after its last bank read.

Each bank's read data is in its wrapper two cycles after the read, so the egress gets word w of a cell in
phase w of the slot after the pick. The read data reaches the egress through an 8-to-1 selection with no
register, and the egress registers it before any logic.

Collision rules
---------------

These are the cases in which the enqueue and dequeue sides or the register port meet on one queue or cell.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - resolution
   * - same queue enqueued and dequeued in one slot
     - The eligibility bit is cleared at the end of P2 and the commit reads it in P3. If the pick took the
       queue's last cell, the commit sees an empty queue and writes the head word, never the link word of the
       picked cell, which the dequeue has already read. If the queue had two cells or more, the tail is not
       the picked cell and the append is safe.
   * - queue emptied and refilled in consecutive slots
     - The commit in P3 writes the head word with the new cell and the enqueued count, which equals the
       dequeued count after the pick. The head write-back of that pick, due in P1 of the next slot, is then
       cancelled, so that it cannot overwrite the new head.
   * - same queue picked in consecutive slots
     - The second pick's head read in P0 comes before the first pick's write-back in P1, so the head word is
       taken from the write-back register. If that write-back was cancelled by a refill, the table already
       holds the refill's word, which is used.
   * - free list of one cell
     - The pop in P0 and the push in P3 of a slot never touch one word. A push into an empty list writes no
       link word.
   * - register access meeting an update
     - A quantum write reads the word in P1 and writes it in P3. When the scheduler wrote the same queue's
       deficit in P2 between the two, the written deficit is kept. A limit write reads the tail word in P1 and
       writes it in P3. A commit to the same queue in that P3 takes the new limit and the B write is dropped,
       and the ingress's own tail registers and staged copies take the new limit too.

Initialization pass
-------------------

After ``rst_n`` is released the queue manager steps an index from 0 to 255 in 256 cycles. In each cycle it
writes head word 0, tail word 0 with limit 1,024, and deficit word 0 with quantum 9,216 at that index. The
eligibility and class flops, the buffer manager and the scheduler's registers are cleared by the reset itself,
and the link
RAM needs no pass because of the never-used counter. The pass takes 256 cycles, well inside the 1,024 allowed,
and ``s_axis_tready``, the register port and the scheduler wait for it. A core reset therefore returns every
register to its default, and the pass rebuilds every table after BIST has left March data in the memories.

Scheduler
=========

The scheduler makes one decision per slot, and each decision sees the state left by the previous one. The
pick is made in P0 from flops alone: eligibility and class bits, channel state, turn state, bucket signs,
channel credits and the port credit. The pick and its pointer update take that one cycle, and every state that
the next pick needs is written by the end of P3. The byte count and end of frame that the update needs come
from the head word or the head write-back register, never from a link read in the same slot.

Pick order
----------

#. The express channel, when its credit is not zero and the preemptable frame in progress does not go first
   (below). With a frame in progress it can take only that frame's queue, once the queue is eligible again.
   Otherwise it takes the lowest eligible queue with the class bit set that is not in progress on the
   preemptable channel.
#. Otherwise the preemptable channel, when its credit is not zero. With a frame in progress it can take only
   that frame's queue. Otherwise it starts a frame by round robin over the groups whose bucket is not
   negative and which hold an eligible queue with the class bit clear (not in progress on the express
   channel), and within that group by DRR.
#. No pick is made when the port credit is used up (with ``CONTROL[0]`` set), during the initialization pass
   or while ``bist_active`` is high.

Express traffic is not shaped by the group buckets. A frame stays on the channel of its first cell to its
end, a class write therefore acts at the queue's next frame, and a queue with a frame in progress on one
channel cannot start one on the other. The channel of a frame is set by its queue's class bit at the pick of
its first cell.

An express frame that waits in the egress behind an open preemptable fragment can go only once the fragment
may be cut, and that needs preemptable bytes. The egress therefore reports ``preempt_needed`` while such a
fragment lacks the bytes for a cut. While it is high, the preemptable channel takes the pick ahead of the
express channel, provided that it has a frame in progress whose queue is eligible and that its credit is not
zero. The flag is registered and reaches the pick in the second P0 after the express frame's first cell is
picked, so at most two express cells are picked before it. The scheduler does not use
``preempt_fragment_short`` or ``express_waiting``.

Class changes
-------------

A class write can come after the scheduler has picked the last cell of a queue's frame, while some of its cells
still wait in the old channel's FIFO. To keep the queue's next frame behind it on ``m_axis``, the scheduler
keeps the channel of each queue's latest frame, recorded in P1 from the registered pick (a queue that has sent
nothing counts as preemptable), and a drain count for each channel.

* A class write that moves a queue off a channel sets that channel's drain count to the cells picked on it and
  not yet released.
* When that channel is serving the written queue's frame at the write, the count is set again in the P2 in
  which the frame's last cell is picked.
* Each release pulse of the channel lowers the count by one, down to zero.
* A queue whose class differs from the channel of its latest frame may start a frame only while the drain count
  of that channel is zero.

Each FIFO releases its cells in pick order, so a zero count means that the queue's latest frame has left the
old FIFO whole. The wait lasts at most the FIFO's cells after the write or after that frame's last pick. A
queue with a frame in progress is also excluded from the other channel by its channel state, as before.

Within group g the current queue cur[g] keeps its turn while its turn bit is set and it is eligible.
Otherwise the group's pick is the first eligible queue after cur[g] in round-robin order, cur[g] itself last,
and that queue gets a new turn. The group pointer moves past the chosen group at each frame start. Both
round-robin picks use a mask of the positions at and after the pointer, so the pick within the group and the
pick across groups are two 16-way searches in series, within one cycle.

DRR arithmetic
--------------

DRR runs at cell granularity with frame atomicity. The deficit is signed 15 bits and the quantum 14 bits.
With b the cell's byte count (1 to 32) and d the stored deficit:

* a cell that starts a turn writes min(d, 0) + quantum - b,
* any other cell of the preemptable channel writes d - b,
* at the end of a frame the turn ends when the new deficit is not positive or the queue is now empty, and
  when the queue is empty a positive deficit is written as 0 and a negative one is kept,
* a deficit is never cleared in mid-frame.

Every quantum is at least ``MAX_FRAME``, and a smaller programmed value is stored as 9,216. A turn ends with
a deficit above -9,216, so the next turn starts above 0 and at most at the largest quantum, 16,383. Every
queue that gets a turn therefore has a positive deficit after its quantum, the pick never waits for the
deficit read, and the deficit fits its 15-bit signed field. Taking min(d, 0) at a turn start also bounds a
queue whose turn was passed over while it was not eligible (after a class change) and that kept a positive
deficit.

Group buckets
-------------

Each bucket is a signed 25-bit flop register in 1/16 byte, whose bits 24:4 are whole bytes. An 8-bit counter
refills one group every 16 cycles, so each group is refilled once every 256 cycles. The bucket then becomes
the smaller of bucket + ``GROUP_RATE`` and ``GROUP_BURST`` x 16, which also cuts a bucket that stands above a
lowered ceiling. The sum is formed in P0 of the refill step and clipped and written in P1. A preemptable cell
charges 16 b in P3 of its slot, from a copy of its byte count registered in P2, so a refill and a charge never
meet on one bucket. A frame may start only when bit 24 is clear.

The bucket is tested only when a frame starts on the preemptable channel. A started frame continues at the
slot rate to its end with every cell charged, so the bucket can fall below zero by one frame, 9,216 bytes,
and the debt delays the group's next frame. ``GROUP_BURST`` is at most 65,535 bytes, so a bucket stays within
-9,216 and 65,535 bytes. A ``GROUP_RATE`` of r adds r/16 bytes every 256 cycles, from 1/4,096 byte per cycle
(195 kb/s at 100 MHz) to 16 bytes per cycle, twice the slot rate.

Channel credits
---------------

Each channel has a cell credit that starts at its FIFO size (``EXPRESS_FIFO_CELLS``, ``PREEMPT_FIFO_CELLS``),
falls by one at each pick and rises by one at each release pulse from the egress. A channel is picked only
with a credit above zero, so a picked cell always finds room in its FIFO, counting the cells already picked
and still on their way.

Register access
===============

Each core unit decodes its own addresses on the core-side register bus and answers with a one-cycle
acknowledge. Registers of queues at or above ``QUEUES`` and of groups at or above ``GROUPS`` are left to the
``csr`` unit, which answers them as unmapped.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - register
     - unit
     - access
   * - ``FREE_CELLS``
     - buffer
     - flops, answered in the next cycle
   * - ``PORT_CREDIT``, ``ACM_CAPACITY``
     - port shaper
     - flops, answered in the next cycle
   * - ``GROUP_RATE``, ``GROUP_BURST``, ``GROUP_BUCKET``
     - scheduler
     - flops, answered in the next cycle
   * - ``QUEUE_QUANTUM``
     - scheduler
     - deficit A read in P1, deficit B write in P3, answered after P3
   * - ``QUEUE_CLASS``
     - queue manager
     - flops, answered in the next cycle
   * - ``QUEUE_LIMIT``
     - queue manager
     - tail B read in P1, tail B write in P3, answered after P3
   * - ``QUEUE_LENGTH``
     - queue manager
     - tail B read in P1, head A read in the next P2, answered after the following P0

A RAM-held access therefore takes at most nine cycles. While ``bist_active`` is high the RAM-held registers
answer at once with 0 and drop writes. A length read takes the enqueued count before the dequeued count, so it
is never negative, and a cell that moves in between may or may not be counted.

The ACM table and the group rate and ceiling registers are loaded through clock gates. The gates are also open
while the core reset is asserted, so those flops take their reset value on a clock edge as well as through the
asynchronous reset, which a two-state simulator starting in reset would otherwise miss. The staging words use
plain load enables, because a gate enabled from ``s_axis_tvalid`` would make the staged data depend on how a
testbench orders its input changes against the clock edge.

Port shaper
===========

``acm_profile`` and ``acm_strobe`` are registered at the port. In the next cycle the table entry of the
registered profile and the strobe are registered again, and that strobe loads the credit with the entry minus
the charge of that cycle. The credit therefore takes the new capacity at the second clock edge after the one
that samples ``acm_strobe``. Otherwise the credit falls by the byte count of each picked cell, in P3 of its
slot, from a copy registered in P2. With ``CONTROL[0]`` set, picks stop while the credit is not above zero, so
a cell charged at a credit of 1 leaves it at -31, and one charged in the cycle of a strobe to a capacity of 0
leaves it at -32. The credit is a signed 25-bit register, which holds the 24-bit ``ACM_CAPACITY``. While
``CONTROL[0]`` is clear it keeps falling and stops at -2\ :sup:`24`. Strobes are ignored during reset and the
initialization pass.

Latency budget
==============

For a frame into an empty eligible queue with gapless ingress and a ready framer, counted in clock edges from
the edge that takes the first ingress beat (edge 0):

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - best
     - worst
   * - first beat in its staging buffer
     - 0
     - 0
   * - word 0 written in the next P0
     - 1
     - 4
   * - words 1 to 3 written, commit in P3
     - 4
     - 7
   * - pick in P0
     - 5
     - 8
   * - head word in P2, bank read of word 0
     - 7
     - 10
   * - word 0 in the bank wrapper, presented to the egress
     - 9
     - 12
   * - first egress beat transferred (egress FIFO and output register)
     - 11
     - 14

The best case is a first beat taken in P3 and the worst one taken in P0. The limit is 16 edges, so two edges
are left. The bench measured 14 cycles at worst over its frames into empty queues (figure
``cut_through_cycles``, ``+test=latency`` at commit 89ba01a). The admission decision is never on this path,
because it acts by the commit's P3 at the latest. With a preemptable fragment open, an express frame waits in
addition for the egress to cut it, which the egress section bounds.

Throughput
----------

Each side moves one cell per slot whatever the frame size. The enqueue side is limited by the slot, because a
cell that ends early still takes the slot of its word 0, and ``s_axis_tready`` falls for the rest of that
slot. The dequeue side is limited by the pick, one per slot, and by the channel credit. The credit loop
(pick, read, FIFO, release, credit) of each channel is shorter than its FIFO, so either channel alone sustains
one cell per slot.

With both channels busy the egress must not leave the wire idle. A full cell takes four beats, exactly the slot
of its pick, and the wire has spare cycles only from cells that end early. In the mixed phase of the bench's
sustained workload the egress sent a beat in 98.7% of the cycles (``+test=workload`` at commit 89ba01a), so a
cell takes 3.95 beats on average and about 1% of the cycles is left for mCRC beats and idle cycles. A cut that
has to wait for preemptable bytes to be picked and read idles the wire for at least two slots, far more than
that. The egress therefore keeps 64 bytes of the preemptable frame in reserve, so that a cut is legal as soon
as an express frame waits, and the scheduler picks the preemptable frame first while the egress still lacks
bytes for a cut. Either rule alone left the mixed workload short of one cell per slot when it was tried.

Egress
======

The egress takes the words that the buffer read path delivers, one per cycle, and sends them to the framer
on ``m_axis_*``. Express cells go into an express FIFO and preemptable cells into a preemptable FIFO. A
selection stage picks one beat per cycle from the two FIFOs, cuts preemptable frames into IEEE 802.3br
fragments where that lets an express frame go sooner, and inserts the mCRC that ends each fragment but the
last. The framer adds preamble and SMD from ``m_axis_tuser``, so the block sends only frame bytes and CRCs.
The stream's rules, the TUSER fields, the mCRC and the format of aborted frames are given in the interface
note.

We keep the data path short:

* A word is written into its channel FIFO at the end of the cycle in which it arrives, so the FIFO is the
  input register of the read path.
* The selection stage pops at most one word per cycle and loads it, or a CRC beat, into the output register
  or its spare entry.
* ``m_axis_*`` come straight from the output register.
* The CRC runs one word behind, so that its XOR tree starts from a register.

A word that reaches the egress in cycle t is on ``m_axis`` in cycle t + 2 when the output is idle and the
framer is ready.

Read path interface
-------------------

All signals are on ``clk``, and the egress is held by ``rst_n`` after its reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - signal
     - dir
     - meaning
   * - ``rd_valid``
     - in
     - a word of a cell is on ``rd_*`` this cycle
   * - ``rd_express``
     - in
     - the word belongs to the express channel
   * - ``rd_data[63:0]``
     - in
     - the word, byte 0 in bits 7:0
   * - ``rd_bytes[3:0]``
     - in
     - valid bytes, 1 to 8, less than 8 only on a frame's last word
   * - ``rd_sof``
     - in
     - first word of a frame, not used because a frame starts after the previous one ends
   * - ``rd_eof``
     - in
     - last word of a frame
   * - ``rd_abort``
     - in
     - with ``rd_eof``, the frame was aborted at ingress
   * - ``rd_cell_last``
     - in
     - last word of the cell that carries data
   * - ``release_express``, ``release_preempt``
     - out
     - one-cycle pulse for each cell whose last word has left that FIFO
   * - ``express_waiting``
     - out
     - registered, an express frame is open or its word is in the express FIFO
   * - ``preempt_fragment_short``
     - out
     - registered, the open preemptable fragment has fewer than 8 beats
   * - ``preempt_needed``
     - out
     - registered, a waiting express frame is held by an open fragment that lacks the bytes for a cut
   * - ``preempt_feeding``
     - in
     - registered in the scheduler, more cells of the preemptable frame in progress can be picked
   * - ``bist_active``
     - in
     - the memories belong to BIST, so the egress takes and starts nothing

The words of a cell arrive in order, and the cells of a frame in order. The two channels may interleave word
by word. A cell that ends early sends only its words with data. ``preempt_fragment_short`` rises in the cycle
after a fragment's first beat is selected and falls in the cycle after its eighth is selected. The scheduler
uses neither ``express_waiting`` nor ``preempt_fragment_short``.

FIFO sizes
----------

Each FIFO holds cells of four 64-bit words, ``EXPRESS_FIFO_CELLS`` = 5 (20 words) and ``PREEMPT_FIFO_CELLS`` =
7 (28 words). A word is stored with its byte count and its end, abort and cell-last flags. The data sits in a
circular buffer, while the flags shift toward the head on every pop, so that the preemption rules can read the
first eight positions without a rotator. The head word is kept in a register of its own, loaded on a pop with
the word after it or with a word pushed into an empty FIFO, so the wide read ends at that register and the
output path starts from it.

The size follows from the loop between a pick and the return of its room, with a framer that is always ready.
The read path delivers word w of a picked cell in phase w of the next slot. On the express channel:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - p
     - the scheduler picks a cell and takes one credit
   * - p + 4 to p + 7
     - its four words reach the egress
   * - p + 8
     - its last word is popped by the selection stage
   * - p + 9
     - the release pulse is high, and the scheduler's credit counter counts it at the end of the cycle
   * - p + 12
     - the pick three slots later can use the credit, 2 cycles after it returned

Three cells therefore sustain one cell per slot. We add one cell for each register stage on the path back to
the pick, here the release flop in the egress and the credit counter in the scheduler, so the express FIFO
holds five cells, which leave 10 cycles of slack on the loop. With two cells the express FIFO would allow two
picks in three slots, 4.27 Gb/s.

The preemptable channel keeps 64 bytes of its frame behind the word that it sends (see the reserve below), so
the last word of a cell waits for the eight words of the two cells picked after it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - p
     - the scheduler picks a cell and takes one credit
   * - p + 4 to p + 7
     - its four words reach the egress
   * - p + 15
     - the last word of the cell picked at p + 8 is stored, eight words behind this cell's last word
   * - p + 16
     - this cell's last word is popped by the selection stage
   * - p + 17
     - the release pulse is high, and the credit counter counts it at the end of the cycle
   * - p + 20
     - the pick five slots later can use the credit, 2 cycles after it returned

Five cells sustain one cell per slot, and with the same two register stages the preemptable FIFO holds seven,
with the same 10 cycles of slack. A cut needs at most the cell being sent and 64 more bytes in the preemptable
FIFO, three cells, so the FIFO always has room for the preemptable cells that a cut needs. The registered head
word adds no cycle to either loop, because a word pushed into an empty FIFO is loaded straight into it. The
bench's express-only and preemptable-only phases each dequeue 6.400 Gb/s (figures ``dequeue_express_gbps`` and
``dequeue_preempt_gbps``, ``+test=workload`` at commit 89ba01a).

Room credit timing
------------------

The scheduler's credit counter of each channel is set to the FIFO size in cells by ``rst_n``, falls by one for
each pick and rises by one for each release pulse. A pulse is high in the cycle after the selection stage pops
the word with ``rd_cell_last``, whatever the number of words in the cell. The egress does not check for
overflow, and only this rule keeps a push out of a full FIFO. The credit counts cells, not words, so a cell of
one word holds four words of room until it leaves.

Selection and cuts
------------------

An express frame is never cut. Once its first word is selected it owns the output until its last beat, with
idle cycles if its next cell has not arrived yet. Between the fragments of a preemptable frame only express
frames are sent. The selection stage works in this order of priority:

#. the last word of an aborted frame, parked for one cycle,
#. the next word of the open express frame,
#. the open preemptable fragment, with the reserve, cut and hold below,
#. the first word of a waiting express frame,
#. the first word of a preemptable fragment, of a new frame or the continuation of a cut one.

An express frame waits when its first word is at the head of the express FIFO while a preemptable fragment is
open. The open fragment is handled as follows:

* Below 8 data beats (64 bytes), the fragment goes on as its words arrive.
* From 8 data beats on, while ``preempt_feeding`` is high, a word is sent only when the FIFO holds 64 more
  bytes of the frame behind it, or the frame's end. This reserve makes the cut legal as soon as an express
  frame waits.
* From 8 data beats on, a waiting express frame cuts the fragment if the FIFO holds at least 64 more bytes of
  the frame. The cut is the mCRC beat in place of the next word, so the fragment ends on a beat boundary.
* From 8 data beats on, while an express frame waits and the FIFO holds neither 64 more bytes nor the frame's
  end, preemptable beats are held until one of them arrives.
* If the FIFO holds the frame's end with fewer than 64 bytes to go, the frame is finished.

``preempt_feeding`` is high while the scheduler has a preemptable frame in progress whose queue is eligible,
the port credit is not used up and the core is running. Without it, as when the port credit runs out in
mid-frame or the rest of the frame has not reached the ingress, no reserve is kept and every word already
read is sent, so the bytes charged to a radio frame leave in it. ``preempt_needed`` is high in the cycle
after an express frame waits behind an open fragment that cannot be cut yet, because the fragment has fewer
than 8 beats or fewer than 64 bytes of its frame are stored, while the frame's end is not stored.

Every word but a frame's last carries 8 bytes, so 64 bytes are in the FIFO when its first eight positions hold
no end, or only an end with 8 bytes in the eighth. The continuation starts when no express frame is open or
waiting, and its first 64 bytes are already in the FIFO.

Without the hold, a ready framer keeps the preemptable FIFO nearly empty, no cut is ever allowed, and an
express frame can wait 1,152 cycles behind a 9,216-byte frame. Without the reserve, the FIFO is still nearly
empty when an express frame arrives, and the hold idles the wire until the bytes for the cut are read.

The reserve costs one pause in each long preemptable frame. A frame that starts from an empty FIFO and is read
at one cell per slot sends its eighth beat at p + 12, where p is its first pick, and its seventeenth word, the
eighth behind the ninth, arrives at p + 20. The ninth beat therefore goes at p + 21, after 8 idle cycles, and
the frame then runs at one beat per cycle. A one-off run of ``+test=model_cases`` at commit 89ba01a, with a
print added, showed exactly these 8 idle cycles for frames of 200, 512 and 1,500 bytes. The pause costs no
throughput, because the picks go on during it and the FIFO has room for them.

CRC
---

The CRC register r of each channel is held reflected, with bit 0 holding the coefficient of x^31, the first
bit on the wire. r starts at all ones on the frame's first word and is advanced by each 64-bit word, byte 0
first and every byte LSB first, with the polynomial 0xEDB88320 in this order. An FCS at that point would be
the complement of r. The mCRC is the complement of r XOR 0x0000FFFF, which is r XOR 0xFFFF0000, and it goes
out in bits 31:0 of a beat with ``m_axis_tkeep`` 0x0F, bits 7:0 first.

The running CRC is kept per channel, because a cut frame resumes after express frames. A selected word is
folded in during the next cycle, and a CRC beat selected right after it takes the result of that step
directly. A cut falls on a beat boundary and the final fragment carries the frame's own FCS unchanged, so the
running CRC only ever takes whole words. The one partial step is the first half of an aborted frame's last
word, which has its own 32-bit step.

The last word of an aborted frame, the one with ``rd_abort``, goes out with all 8 bytes valid, and its bytes 4
to 7 are replaced by r after bytes 0 to 3 of the word. The word is held in the CRC's pending register for one
cycle before it is sent, so that both CRC steps start from registers. This leaves one idle cycle before the
last beat of every aborted frame.

We checked the inverted half of the mCRC against the check values of the interface note, which come from
Wireshark's FPP dissector and one other independent implementation. The text of the standard itself was not
available to us.

Express wait
------------

The bench figure ``express_wait_cycles`` is the time from an express frame's first beat on ``s_axis`` to its
first beat on ``m_axis``, with a ready framer and the preemptable frame already in its queue and read at one
cell per slot. The worst case is an express frame picked in the slot after the preemptable frame's first pick
p. The fragment then has only 4 beats when the express frame arrives, and the preemptable cells that it still
needs come only after the express cells. With the read timing of the queue manager (a cell committed in P3 is
picked in the next P0, and its word w reaches the egress in phase w of the slot after), an express frame of two
cells goes as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - p - 4
     - first express beat on ``s_axis``, its word 0 is written at p
   * - p
     - the scheduler picks the preemptable frame's first cell
   * - p + 4, p + 8
     - the two express cells are picked, and the fragment's first beat is selected at p + 5
   * - p + 8
     - the first express word reaches the egress, and the fragment has 4 beats and no more words
   * - p + 10
     - ``preempt_needed`` is high, so no further express cell is picked before the cut
   * - p + 12
     - the next preemptable cell is picked, and its words bring the fragment to 8 beats at p + 20
   * - p + 16, p + 20
     - two more preemptable cells are picked, and their last word arrives at p + 27
   * - p + 28
     - 64 bytes are stored and the mCRC beat is selected, then the first express word at p + 29
   * - p + 30
     - the first express beat is on ``m_axis``

This gives 34 cycles. Each express cell that the scheduler picks before the preemptable cells adds one slot,
whether it belongs to this frame or to one queued behind it, so the wait is 26 + 4n cycles, where n is the
number of express cells picked before the hold ends. From the second P0 after the first express pick
``preempt_needed`` gives the preemptable frame the picks, so n is at most 2. That is 30 cycles for an express
frame of one cell and 34 cycles at most for any express frame, as long as the preemptable frame can be cut.

A preemptable frame of 121 to 127 bytes can never be cut. It has 16 words, the last one partial, so after its
eighth beat fewer than 64 bytes are left and no cut could leave a final fragment of 64 bytes. Once its end is
stored, the egress finishes the frame instead of holding it, and the express frame waits for all 16 beats.
With the same picks as above, from cycle p + 28 on:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - p + 28
     - the frame's last word is stored, so the hold ends, and beat 9 is selected in place of the mCRC
   * - p + 35
     - beat 16, the frame's last, is selected
   * - p + 36
     - the first express word is selected
   * - p + 37
     - the first express beat is on ``m_axis``

This gives 41 cycles, which is the 34 above plus the eight beats that a cut would have left to the
continuation, less the mCRC beat that the cut would have taken. With one express cell (n = 1) it is 37
cycles. Shorter frames that cannot be cut end sooner (39 cycles at most for a frame of 120 bytes), so 41
cycles bounds the wait of any express frame, and the interface note states both bounds.

The bounds assume that the preemptable queue stays eligible and that port credit remains. If the rest of the
preemptable frame has not arrived at ingress yet, the hold lasts until 64 more bytes of it, or its end, have.
The 16-cycle cut-through goal does not apply while a preemptable fragment is open.

The bench's own case, an express frame that finds a continuation fragment just started, measured 20 cycles
(``express_wait_cycles``, ``+test=latency`` at commit 89ba01a). That is not the worst case above.
``+test=model_cases`` drives the worst cases and holds every express frame to 34 cycles behind 200-byte and
132-byte frames and to 41 cycles behind the 124-byte frame.
The one-off run of that test with a print of each wait added (commit 89ba01a) saw at most 34 cycles behind
the 200-byte and 132-byte frames and at most 41 behind the 124-byte frame, each reached at one of the 48
offsets.

Output register
---------------

``m_axis_tready`` only loads the output register. A spare entry takes the beat that was on its way when the
framer stalled, and the selection stage sees only the registered state of that entry. With the framer always
ready, either channel alone sends one cell per slot.

``rst_n`` empties both FIFOs and clears the channel state, the frame and fragment counts and the output
register, and the scheduler's credits return to the FIFO sizes on the same reset. While ``bist_active`` is
high the egress stores no word from the read path and selects no new beat. A beat already in the output
register or its spare entry is still delivered, as the AXI4-Stream rules require, and a frame that was in
progress stays unfinished. BIST ends only with a core reset, after which the next preemptable frame is a
start fragment with frame count 0.

Register port
=============

The register port's front end runs on ``reg_clk`` and takes one request at a time. It hands each access to
the core clock through a four-phase handshake whose data is held stable, and on the core side the ``csr`` unit
runs the access on the register bus and answers its own registers. The host's handshake and the register map
are given in the interface note.

Crossing into the core clock
----------------------------

The front end keeps its own copy of the request fields and raises a level ``request``. The core side sees it
through a ``sync_bit``, loads the held fields into its register bus and raises ``engaged``. When the access is
acknowledged, it stores the read data in ``response`` and raises ``done``. The front end sees ``done`` through
a ``sync_bit``, copies ``response`` into ``csr_rdata``, raises ``csr_ack`` and drops ``request``. The core side
drops ``engaged`` and ``done`` together once it sees ``request`` low. The front end keeps the access
``active`` until the host drops ``csr_req``, then drops ``csr_ack`` and clears ``csr_rdata``, and accepts the
next request only when it sees ``engaged`` and ``done`` low.

``engaged`` is a signal of its own so that a front end that has lost its state in a reset never takes a new
request while the core side is still finishing an old one. Its synchronizer resets to 1, so after a reset the
front end waits for a true sample. The held request fields and ``response`` have no reset, so a reset of one
side never changes data that the other side may be sampling.

The core reset also clears ``csr_ack``, ``csr_rdata`` and ``u_done_sync`` asynchronously, through an AND with
the front end's own reset. Without it an acknowledge, or a ``done`` still inside the synchronizer, would
reach the host after the core reset had undone the access. The release needs no synchronizer in
``reg_clk``, because ``done`` stays low through the initialization pass, so these flops and their inputs are
all 0 when the reset ends.

Acceptance reads ``done`` through a second ``sync_bit``, ``u_done_accept_sync``, which only ``reg_rst_n``
clears. The core reset can fall at any time in a ``reg_clk`` cycle, and an asynchronous clear of a
synchronizer that acceptance reads would move the load enable of ``active``, ``request`` and the held fields
between edges, so that some of the held bits could take a new request and the rest keep the old one. The two
``done`` synchronizers can differ by one edge while ``done`` falls, which acceptance allows for, because a
request taken at one edge is answered no earlier than the next, when the answering copy has caught up.

.. list-table:: Crossings of the register port
   :header-rows: 1
   :widths: 32 12 12 44

   * - signal
     - from
     - to
     - scheme
   * - ``request``
     - ``reg_clk``
     - ``clk``
     - ``sync_bit`` ``u_request_sync``
   * - ``hold_write``, ``hold_addr``, ``hold_wdata``
     - ``reg_clk``
     - ``clk``
     - held, loaded into the register bus when ``request_seen`` takes a request
   * - ``engaged``
     - ``clk``
     - ``reg_clk``
     - ``sync_bit`` ``u_engaged_sync``, reset value 1
   * - ``done``
     - ``clk``
     - ``reg_clk``
     - ``sync_bit`` ``u_done_sync``, which answers, and ``u_done_accept_sync``, which acceptance reads
   * - ``response``
     - ``clk``
     - ``reg_clk``
     - held, loaded into ``csr_rdata`` when ``done_seen`` is high with ``request``
   * - ``core_rst_n``, the core reset
     - ``clk``
     - ``reg_clk``
     - asynchronous clear of ``csr_ack``, ``csr_rdata`` and ``u_done_sync``, released while their inputs are 0

Register bus
------------

The ``csr`` unit drives the register bus on ``clk``, and starts an access only when ``core_ready`` is high.

* ``reg_req`` is a one-cycle pulse. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are loaded with it and stay
  until the next access.
* The unit that owns the address answers with a one-cycle ``reg_ack`` after any number of cycles, with
  ``reg_rdata`` valid in that cycle and 0 otherwise. The top ORs the units' acknowledges and read data.
* The ``csr`` unit answers its own registers, and every address that no unit owns, one cycle after
  ``reg_req``.

The ``csr`` unit holds ``ID``, ``CONTROL`` (output ``control_shaper_enable``), ``STATUS``,
``EXPRESS_RESERVE`` (output ``express_reserve``) and the drop counters, which count one-cycle pulses from the
units. Other units own ``FREE_CELLS`` (0x0003), ``PORT_CREDIT`` (0x0005), ``ACM_CAPACITY`` (0x0010 to 0x001F),
``GROUP_RATE`` and ``GROUP_BURST`` of the existing groups (0x0100 to 0x0100 + 2 x ``GROUPS`` - 1),
``GROUP_BUCKET`` (0x0180 to 0x0180 + ``GROUPS`` - 1) and the registers of the existing queues (0x1000 to
0x1000 + 64 x ``GROUPS`` - 1). The ``csr`` unit takes ``GROUPS`` from the top to know these limits.

Test access port
================

The TAP has the standard's 16-state controller on ``tck``. ``jtag_tms`` and ``jtag_tdi`` are sampled on the
rising edge, and ``jtag_tdo`` changes on the falling edge. Instruction and data register updates take effect
on the falling edge of ``tck`` in Update-IR and Update-DR. The TAP's flops are not scanned, and its
instructions and data registers are listed in the interface note.

Note that ``jtag_tdo`` is launched on the falling edge, so with the port budget of 22.5 ns it has 2.5 ns from
that edge to the pin.

``test_mode`` comes straight from the flop ``u_tap.test_mode_reg``, and the timing modes name that flop's
output in their case analysis. ``test_mode`` is static within each mode.

Memory BIST
===========

The ``mbist`` unit tests all twelve macros at once through their BIST ports, with one March C- sequencer for
each macro shape and one collar at each macro. The eight banks share one sequencer, the link RAM has its own,
and the three 256x32 tables share the third. Each sequencer steps only through its own address range and makes
one access in every cycle.

March C- runs with a solid data background (all zeros or all ones in a word):

#. up: write 0
#. up: read 0, write 1
#. up: read 1, write 0
#. down: read 0, write 1
#. down: read 1, write 0
#. up: read 0

That is 10 accesses per word. A read and its write in one element go to the same word in consecutive cycles.
The two-port macros run the whole sequence on port A and then again on port B, with no gap between them. Both
ports use the wrapper's capture flop, so read data reaches the collar two cycles after the access.

.. list-table:: Run length
   :header-rows: 1
   :widths: 34 22 14 30

   * - memory
     - words
     - ports
     - cycles
   * - banks (8)
     - 512
     - 1
     - 5,120
   * - link
     - 1,024
     - 2
     - 20,480
   * - head, tail, deficit
     - 256
     - 2
     - 5,120

The first access is sampled at the tenth ``clk`` edge after the first edge that sees ``bist_run`` high. All
twelve macros are then accessed in every cycle for 5,120 cycles, and the link RAM alone for the rest.
``bist_done`` rises 20,493 ``clk`` edges after the first edge that sees ``bist_run`` high, against the
specification's limit of 50,000 cycles. Of these, 2 are the synchronizer, 8 the wait before the first access,
20,480 the link RAM's run and 3 the compare pipeline and the status flops. These counts are derived from the
RTL. The bench measures from the first March access to done as read through the TAP, which adds the crossing
to ``tck`` and its polling of the status register, and gave 20,511 cycles (figure ``bist_cycles``,
``+test=mbist`` at commit 89ba01a).

Taking the memories
-------------------

A rising edge of run, seen through a ``sync_bit`` in ``clk``, raises ``bist_active``. The core then stops
every macro access, holds ``s_axis_tready`` low and keeps the egress idle. The macros' datasheet forbids any
access in the cycle before and the cycle after ``BIST_EN`` changes, so ``mbist`` waits before it takes the
macros. Counting the edge at which ``bist_active`` rises as edge 0:

* the core's last macro access may be sampled at edge 5,
* ``bist_en`` changes at edge 6, and no access is sampled at edges 6 and 7,
* the first BIST access is sampled at edge 8.

``bist_active`` stays high until ``rst_n``, because the memories' contents are lost. The core reset clears
``bist_active`` and ``BIST_EN`` together, and the initialization pass rebuilds every table. A run bit that is
still set when the core reset ends must not start BIST again, so the rising edge is counted only after the
core has seen run at 0 since its reset.

Compare, record and loop
------------------------

Each collar compares every read word with the expected background, and keeps a fail bit and the address of
the first failing read on either port. The record is cleared when a run starts, and never by a repeated run in
loop mode. ``bist_done`` rises two cycles after the last compare of the longest run, so it never reaches the
TAP ahead of a fail bit, and ``bist_pass`` follows one cycle later.

When a sequencer finishes a run while run and loop are both set, it starts the next run in the following
cycle. Each sequencer loops on its own, so during HTOL and burn-in all twelve macros are accessed in every
cycle, which is the condition the power grid is sized for. Clearing run or loop lets each sequencer finish its
current run and stop. The record is kept throughout, and done stays high after the first complete run. A new
rising edge of run starts a fresh run with a clear record only once done is high and no sequencer is running,
and an edge at any other time is ignored.

In the TAP, done, pass and each fail bit cross from ``clk`` to ``tck`` through their own ``sync_bit``. A
failing address is captured only when its fail bit has crossed and never changes after that bit is set, so it
is stable when captured.

The memory numbers of the status register (interface note) map onto the instances as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - m
     - memory
     - instance
   * - 0 to 7
     - packet buffer banks 0 to 7
     - ``u_bank0`` to ``u_bank7``
   * - 8
     - link
     - ``u_link_ram``
   * - 9
     - queue head
     - ``u_head_ram``
   * - 10
     - queue tail
     - ``u_tail_ram``
   * - 11
     - deficit
     - ``u_deficit_ram``

Wrappers
========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - wrapper
     - contents
   * - ``sram_1p_512x64``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and a 64-bit read capture flop
   * - ``sram_2p_1024x32``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` and a 32-bit capture flop on each port
   * - ``sram_2p_256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and a 32-bit capture flop on each port
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``, with ``test_enable`` on its ``SCE`` pin
   * - ``sync_bit``
     - two flops with an asynchronous reset to ``RESET_VALUE``
   * - ``reset_sync``
     - two flops, asserted asynchronously and released on the second edge, bypassed in test mode

In the SRAM wrappers ``enable`` drives the memory enable, ``write`` the write enable and its inverse the read
enable, so ``enable`` with ``write`` low is a read. The BIST ports take ``bist_en`` and the BIST enables,
address and data, with the BIST clock on ``clk``. A read sampled at rising edge t gives ``rdata`` after edge
t + 1, usable by logic clocked at edge t + 2. The capture flop takes the macro output every cycle with no logic
in between, and it is placed at the macro's pins.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - period
     - domain
   * - ``clk``
     - 10 ns, 40 ns in scan shift
     - everything but the two below
   * - ``reg_clk``
     - 40 ns
     - register port front end
   * - ``tck``
     - 50 ns
     - TAP, not scanned

In functional use the three clocks are asynchronous. Every crossing goes through a ``sync_bit`` or through a
handshake whose data is held stable. In the constraints each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, never by clock groups. In shift and capture the tester
pulses ``clk`` and ``reg_clk`` from one tester clock, so there the paths between the two keep their setup and
hold checks from edge to edge, and only the crossings with ``tck`` keep the bound. The flow times ``clk`` and
``reg_clk`` in the same way, so that it repairs hold on those paths. Clock uncertainty is 0.3 ns for setup and
50 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - mode
     - ``clk``
     - held by case analysis
   * - ``func``
     - 10 ns
     - test mode 0, scan enable 0, BIST off
   * - ``shift``
     - 40 ns
     - test mode 1, with scan enable free, so that its paths and the functional paths are timed at 40 ns
   * - ``capture``
     - 10 ns
     - test mode 1, scan enable 0
   * - ``mbist``
     - 10 ns
     - BIST on, test mode 0

Test mode is the TAP data register bit ``u_tap.test_mode_reg``, so its case analysis names that flop's output
pin.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a
``reset_sync``. The top synchronizes ``rst_n`` and ``reg_rst_n``, and the TAP synchronizes ``trst_n`` itself.
In test mode the synchronizers of ``rst_n`` and ``reg_rst_n`` pass the reset ports straight through, so scan
controls every reset. The TAP is never scanned, so its synchronizer is not bypassed. What each reset alone
does at the ports is given in the interface note.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - reset alone
     - clears
     - leaves untouched
     - minimum low time
   * - ``rst_n``
     - the core, the core side of the register port, every register, the BIST record and ``bist_active``,
       and in the front end ``csr_ack``, ``csr_rdata`` and the ``done`` synchronizer
     - the rest of the register port front end and the TAP
     - 10 ns (one ``clk`` period)
   * - ``reg_rst_n``
     - the register port front end, with ``request`` and ``csr_ack`` low and ``csr_rdata`` 0
     - every register, the core side of the port, the TAP and BIST
     - 40 ns (one ``reg_clk`` period)
   * - ``trst_n``
     - the TAP, which enters Test-Logic-Reset with ``IDCODE`` selected and ``test_mode``, run and loop 0
     - BIST ownership and its record, the core, the register port
     - 50 ns (one ``tck`` period)

No reset needs more than one period of its own clock for the handshakes that it clears, and we specify that
period so that the asynchronous clear is certain. The bench tests each reset at that length.

* ``rst_n``. The reset clears every core flop at once, and the core's reset stays asserted for two ``clk``
  edges after the release, which the clock-gated registers also see. ``engaged`` and ``done`` then stay low
  for at least the 256 cycles of the initialization pass, far longer than the front end needs to see them.
  In the front end the same reset drops ``csr_ack`` and clears ``csr_rdata`` and the ``done`` synchronizer,
  while ``active``, ``request`` and the held fields stay. A request that the front end holds stays pending
  and is performed after the pass, against the default values. If the reset withdrew an acknowledge while
  ``csr_req`` is still high, the front end raises ``request`` again with the same held fields. The access is
  then performed after the pass, unless the host drops ``csr_req`` first because it had already sampled the
  acknowledge. Every write in the register map gives the same result when repeated, and no read has a side
  effect.
* ``reg_rst_n``. An access that the core side has already taken completes there, and only its acknowledge is
  lost. An access that the reset meets before the core side takes it is not performed. Either way it is
  performed whole or not at all, with the fields the host gave. ``request`` stays low for at least four
  ``reg_clk`` periods after the release, which the core side always sees, and the front end takes a request
  at the fifth or sixth rising edge of ``reg_clk`` after the release, counting two edges for the reset
  synchronizer and two for a fresh sample of ``engaged``.
* ``trst_n``. The TAP drops ``test_mode``, ``bist_run`` and ``bist_loop`` at once. A BIST run in progress
  completes, and a looping BIST finishes its current run and stops. The BIST record and ``bist_active`` stay,
  so the status can be read after the reset. The controller ignores ``jtag_tms`` for the first two or three
  rising edges of ``tck`` after the release.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - interface
     - edge
     - budget
     - reason
   * - ingress
     - west
     - 4.0 ns in and out
     - the switch is adjacent
   * - egress
     - east
     - 5.0 ns out, 4.5 ns in
     - the framer is across a channel
   * - ACM
     - east
     - 4.5 ns in
     - from the framer
   * - register port
     - south
     - 16 ns on ``reg_clk``
     - 40% of 40 ns
   * - TAP
     - south
     - 22.5 ns
     - 45% of 50 ns
   * - scan
     - south
     - 18 ns in shift
     - 45% of 40 ns

The 4.0 ns of the west edge applies to ``s_axis_tready`` as an output delay too. Drivers are ``sg13g2_buf_4``
and loads 10 fF. Port budgets count from the mean clock arrival at the registers.

Test
====

* Full scan with 16 chains, balanced to within two flops and stitched in placement order by our own script.
  The estimate of about 5,000 scan flops gave about 313 a chain, and run place_9 (commit bf5ae09) has 16
  chains of 477 flops. A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain changes clock domain or
  clock-tree branch. No hop is longer than 250 um except into a lockup latch.
* Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.
* The TAP selects scan mode, starts BIST with a loop bit for HTOL and burn-in, and reads done, pass and the
  first failing address of each memory.
* BIST runs March C- on all 12 macros at once. While BIST owns the memories, ingress is not ready and egress
  is idle. The contents are lost, so the block leaves BIST only through a core reset.

Qualification runs HTOL and dynamic burn-in at 125 C with BIST looping from the TAP, so the power grid must
carry concurrent BIST as well as traffic.

BIST power
----------

All 12 macros are accessed in every cycle only during the first 5,120 cycles of a run, and that interval sets
the grid. The concurrent BIST run (``+test=mbist``) prints ``bist_start_ns`` and ``bist_end_ns`` around it, and
sign-off's power and IR checks average over exactly that window in mode ``mbist``. Averaged over the whole
20,480-cycle run, eleven macros would sit idle for three quarters of the window.

By the typical Liberty of the macros, an access costs about 69 pJ (read) or 80 pJ (write) in a bank, 48 to 59
pJ in the link RAM and 26 to 33 pJ in a 256x32 macro. With March C-'s even mix of reads and writes this gives
about 74 mW in the macros alone at 100 MHz, against about 15 mW for the one bank write and one bank read per
cycle of full traffic. These are estimates, and our own power script is to report both runs' power from the
bench's activity, so that the heavier one is shown, not assumed.

Sizes and margins
=================

Each value below is derived in this specification, except where a run is named.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - size
     - value
     - derivation and margin
   * - packet buffer
     - 1,024 cells
     - 8 x 512 x 64 bits = 32 KB, in cells of 32 bytes
   * - cell rate
     - 6.4 Gb/s each way
     - 256 bits per 40 ns slot, 2.56 times the radio's top profile of 2.5 Gb/s
   * - frame-byte rate
     - 4.33 Gb/s at 65 bytes
     - 65 bytes in three cells per 120 ns, the worst Ethernet size, still 1.7 times 2.5 Gb/s
   * - ``MAX_FRAME``
     - 9,216 bytes
     - 288 cells or 1,152 beats, FCS included
   * - admission
     - 288 and ``EXPRESS_RESERVE`` + 288 free cells
     - an admitted frame always fits, and with the default reserve preemptable frames hold at most
       1,024 - 576 + 288 = 736 cells
   * - queue counts
     - 11 bits, wrapping at 2,048
     - a length is at most 1,024
   * - egress FIFOs
     - 5 cells (20 words) express, 7 cells (28 words) preemptable
     - 3 and 5 cells for the pick-to-release loops, the preemptable one with its 64-byte reserve, plus 2
       register stages each, 10 cycles of slack
   * - quantum
     - 9,216 to 16,383 bytes
     - 14 bits, at least ``MAX_FRAME``
   * - deficit
     - -9,215 to 16,383 bytes
     - a turn ends above -9,216 and the next starts at most at the largest quantum, which fills a 15-bit
       signed field exactly
   * - group bucket
     - -9,216 to 65,535 bytes
     - one started frame below zero and the 16-bit ceiling, in a 25-bit signed register of 1/16 byte
       (about one million bytes either way)
   * - port credit
     - -32 to 2\ :sup:`24` - 1 bytes
     - one cell below zero when the shaper is enabled, 25-bit signed, floor -2\ :sup:`24` when disabled
   * - initialization pass
     - 256 cycles
     - one word per table per cycle, against 1,024 allowed
   * - cut-through latency
     - 11 to 14 cycles
     - two cycles below the limit of 16, and the bench measured 14 (``+test=latency`` at commit 89ba01a)
   * - express wait
     - at most 34 cycles, 41 behind a frame of 121 to 127 bytes
     - 26 + 4n with n at most 2 express cells picked before ``preempt_needed`` reaches the pick, plus 7 when
       the frame is too short to cut
   * - RAM-held register access
     - at most 9 cycles
     - waits for the owner's free phase
   * - BIST
     - 20,493 cycles to done
     - the link RAM's 2 x 10 x 1,024 accesses plus 13, against 50,000
   * - core area
     - 5.15 mm2 (2,778.24 x 1,852.20 um)
     - 2.66 mm2 placed, macros included, at 51.8% utilization in run place_9 (commit bf5ae09), against an
       estimate of 4.6 mm2
   * - static IR drop
     - at most 19.2 mV, 1.6%
     - limit of 24 mV at 1.25 times the heavier run's power, our aim 1.3%; sign-off measured 0.71% on VSS at
       the BIST power, 0.88% at 1.25 times it (run signoff_h)
   * - clock tree
     - at most 3.0 ns insertion, 0.6 ns skew
     - limits, with our aims at 2.5 ns and 0.4 ns. The first tree gave 3.162 ns and 0.606 ns at the slow
       corner (run cts_1, placement estimate). Release 1.0's database read 2.741 ns and 0.547 ns on
       extracted wires by the clock script of that time (run final_9), which took every sink's rising
       edge; measured at each sink's active edge its skew was 0.610 ns (run clocks_final_9b). Release
       1.0.1 reads 2.496 ns and 0.407 ns at the slow corner (run clocks_final_10)

Floorplan
=========

The outline is a 3:2 rectangle, wider than tall, at 52% utilization with the macros counted. The macros take
8 x 150,100 + 264,200 + 3 x 96,300 = 1,754,000 um2 by their LEF sizes. We estimated about 5,000 scan flops at
64 um2 and 26,000 other cells at 10 um2, 580,000 um2, and 15 to 20% more for the clock tree and repair. That is
about 2.4 mm2 placed, so a core of about 4.6 mm2, near 2,640 x 1,760 um.

The floorplan script computes the outline from the synthesized netlist. It counts every flop at the area of
its scan twin, adds 17.5% for the clock tree and repair, and divides by 0.52. The core corner sits on a
multiple of both track pitches, and the die adds a margin of 10.08 um on the west and east and 11.34 um on the
north and south. The outline is fixed at RTL freeze from the measured area.

Run place_9 (commit bf5ae09, ``GROUPS`` = 8) is the latest placement with recorded figures. Its placed cells
take 910,225 um2, about a third more than our estimate of 580,000 um2 plus 17.5%, and the outline absorbs
that.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - run place_9
   * - cells after synthesis
     - 39,871
   * - placed cells
     - 54,952, 910,225 um2
   * - macros (LEF)
     - 1,753,786 um2
   * - utilization, macros counted
     - 51.8%
   * - core
     - 2,778.24 x 1,852.20 um
   * - die (core and margins)
     - 2,798.40 x 1,874.88 um

::

                        north edge: 3 supply taps per rail
  +----------------------------------------------------------------------------+
  |          | bank 0  R0, pins down    |s| bank 1  R0              |          |
  |          |== channel A: bank flops, write in, read out =======  |          |
  | ingress  | bank 2  MX, pins up      |e| bank 3  MX              | egress   |
  |  (west)  | bank 4  R0               |a| bank 5  R0              | (east)   |
  |          |== channel B =========================================| ACM      |
  |          | bank 6  MX               |m| bank 7  MX              |          |
  |          | clock root, queue manager, scheduler, shapers, BIST  |          |
  |          | link MX | head/tail stack | deficit MX               |          |
  | clk >  csr, tap, mbist sequencer, scan ports                               |
  +----------------------------------------------------------------------------+
                        south edge: 2 supply taps per rail

* The packet buffer is a block in the north, in facing pairs, so that every bank's pins open onto one of two
  west-to-east channels. The macros have their pins on one long edge, so R0 faces them down and MX up. Write
  data enters the channels from the ingress side and read data leaves them toward the egress side, and the
  wrappers' capture flops sit in the channels at the pins.
* The channels are sized from the congestion map. The upper channel is 100 um tall and the lower one 110 um.
  At 90 um the lower channel left 78 gcells over by one track at its west mouth and west of the seam (runs
  groute_1 and groute_2), and the upper one 4 gcells at its west mouth once every macro pin had its own
  cell (run C). The via stacks under the TopMetal1 straps take horizontal tracks in every row of a channel.
  A seam of about 40 um between the two bank columns carries the clock and scan.
* Each macro output is captured by its flop, and each macro input that logic drives has a buffer of its
  own. Both are placed in the first rows off the pin edge before global placement, held there through it,
  and checked to stay within 110 um of the pin. Left to the placer, capture flops were pulled up to 274 um
  from their pins, and one write word register drove the same word of two banks across the bank block (run
  signoff_b).
* The bank block is 2 x 784.48 + 40 = 1,609 um wide and 4 x 191.34 + 100 + 110 + 7.56 = 983 um tall, which
  leaves about 585 um on each side for the ingress and egress logic.
* The control RAMs sit in a row above the south logic band with their pins facing north, toward the queue
  manager and scheduler between them and the bank block. The head and tail tables are stacked, so the row is
  685 + 703 + 703 = 2,091 um wide and 385 um tall.
* Macros get halos, and channel mouths get soft blockages. All of it is placed by a script that finds the
  macros by query and computes their positions from the outline.
* Ingress pins are on the west edge, egress and ACM pins on the east edge, and the register port, TAP, scan
  and reset pins on the south edge, with ``clk`` at the southwest corner next to the modem's clock
  generator.

Clock tree
==========

The clock enters at the southwest corner and must reach the northeast bank and the east egress within 3.0 ns,
with at most 0.6 ns of skew, macro clock pins included. We aim for 2.5 ns and 0.4 ns, to leave 0.5 ns and
0.2 ns for routing and corners.

A pre-placed trunk on Metal4 and Metal5, with a double-width and double-spacing rule, runs from the corner to
a root in the logic band just south of the bank block, and a balanced tree grows below it. The trunk must not
end at the die centre, which lies inside the bank block under its Metal1 to Metal4 obstructions. The branches
reach the two channels through the seam between the bank columns and through the channel mouths.

The root feeds one tap in each region: the ingress column west of the bank block, the egress column east of
it, the band between the bank block and the control row on each side of the seam, each channel, and the strip
south of the control row. The strip's tap is fed from the trunk's first buffer at the clock pin, because a
feed from the root crosses the control row and made that branch the latest by 0.3 ns (run cts_3). Every
branch below a tap is then delayed at its head until the middle of its earliest and latest sink is within
half a buffer of the latest branch. Skew is the spread of the extremes, and balancing mean arrivals left
0.685 ns on final_5. A sink that the tree builder left on a branch net, as it did with lockup latches, moves
to the nearest leaf of its tree, since a branch wire's slew broke the clock slew limit (signoff_b).

Shift hold at the fast corner across this long tree is the main test risk. Lockup latches at every change of
clock-tree branch keep each hop of a chain within one branch.

Power grid
==========

Signals route on Metal2 to Metal5. TopMetal2 belongs to the chip. The grid has:

* Metal1 rails along the cell rows,
* horizontal Metal5 straps, 5 um wide, one of each net every 50 um, each centred on a rail of its own net and
  crossing the macros' Metal4 supply pins,
* vertical TopMetal1 straps, 10 um wide, one of each net every 50 um, which carry the current north and south
  from the taps.

Supply enters only at five TopMetal1 taps per rail, three on the north edge and two on the south, and
sign-off is fed at exactly those points. Each tap is a 10 x 10 um pin at the end of the rail's TopMetal1
strap nearest its share of the edge: one sixth, one half and five sixths of the core width on the north edge,
and one quarter and three quarters on the south. The grid stage writes the resulting coordinates into its
report, and the sign-off configuration takes its power sources from them. For the outline of run place_9
(commit bf5ae09) the tap centres are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - ``VDD`` (x, y in um)
     - ``VSS`` (x, y in um)
   * - north
     - 472.58, 1,869.88
     - 497.58, 1,869.88
   * - north
     - 1,422.58, 1,869.88
     - 1,397.58, 1,869.88
   * - north
     - 2,322.58, 1,869.88
     - 2,347.58, 1,869.88
   * - south
     - 722.58, 5.00
     - 697.58, 5.00
   * - south
     - 2,072.58, 5.00
     - 2,097.58, 5.00

These positions move with the outline until RTL freeze.

The static IR drop may be at most 24 mV (2% of 1.2 V) per rail at 1.25 times the power of the heavier of the
sustained traffic workload and concurrent BIST. Static drop scales with current, so at the heavier run's own
power the limit is 24 / 1.25 = 19.2 mV, 1.6%. We aim for 1.3%. Concurrent BIST is expected to be the heavier
run, which is why sign-off's power and IR checks run on ``+test=mbist`` in mode ``mbist``. The block is flat,
so the whole budget is its own, and the chip's drop from its pads to our taps is not part of it.

Wire estimates
==============

Repair before routing is only as good as its wire estimates. The platform's layer values came from small
designs and gave Metal5 half its extracted capacitance and each via a tenth of its resistance, so global
route read setup 1.6 ns better than extraction on one netlist (run signoff_b). The flow therefore takes
its layer and via values from a fit to the extraction of our own routed design (``make correlate``), with
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one as the sign-off SPEF is. On that
netlist the fitted estimate reads setup 0.28 ns and hold 0.02 ns worse than extraction, so the global
route margins of 0.03 ns for setup and hold are kept and the ECO on extracted wires fixes what remains.

16-group derivative
===================

Release 2.0 is revision 2 built with ``GROUPS`` = 16 and ``QUEUES`` = 256, the size that the requirements
plan. Its RTL is revision 2 with only ``GROUPS`` changed at the top, so the units, memories, slot
schedule, ports and registers are those of the sections above, and the interface note gives what software
sees differently. It is built beside the released designs, in a build folder of its own, by the released
stage scripts (``make g16-src``, ``make g16-synth``, ``make g16-place``, ``make g16-gds``). Its macro, global
route, detailed route and ECO stages have scripts of their own, and releases 1.0.2 and 1.1.1 take its
detailed route and ECO stages. Its routing stages hold every congestion report's name for the whole
session, because the installed router writes each report later, under a name that the released scripts'
calls have freed by then. Its ECO stage repairs on the extracted wires in rounds that each route only the
nets whose pins changed: it legalizes only new and resized cells, repairs setup by resizing and pin swaps
alone, resizes or buffers every driver with over 0.6 ns of slew on a path under 0.1 ns of slack, and
keeps 10% of the slew limit in hand.

The stage scripts size the outline from the synthesized netlist and find the macros, pins and clock
regions by query, so the same rules give the derivative a floorplan of its own. Below we derive it again
and compare it with the first build, run g16_a, which covers synthesis, placement and the clock tree.
Placement is timed with ideal clocks and the tree with placement estimates for its wires. The release's
figures are those of its placement (run place_15, which release 1.0.1 keeps) and its clock tree (cts_9).

Outline at 16 groups
--------------------

The floorplan script counts every flop at the area of its scan twin, adds 17.5% for the clock tree and
repair, adds the macros and divides by 0.52. The 3:2 rectangle of that area sets the height, which is
rounded to a step of ten rows (37.8 um), and the width is 1.5 times the height on the site grid. The margins
are those of the release.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - release 1.0.1 (place_15)
     - derivative (g16_a)
   * - cells after synthesis, macros left out
     - 41,025
     - 47,863
   * - cell area by LEF size
     - 682,029 um2
     - 779,893 um2
   * - added by every flop at its scan twin's area
     - 116,107 um2
     - 128,866 um2
   * - placed estimate, with 17.5% for tree and repair
     - 937,810 um2
     - 1,067,791 um2
   * - macros by LEF size
     - 1,753,786 um2
     - 1,753,786 um2
   * - core area needed at 52%
     - 5.18 mm2
     - 5.43 mm2
   * - height of the 3:2 rectangle, in steps of ten rows
     - 1,857.6 um, 49.1 steps, so 49
     - 1,901.9 um, 50.3 steps, so 50
   * - core
     - 2,778.24 x 1,852.20 um
     - 2,834.88 x 1,890.00 um
   * - die, 10.08 um added west and east and 11.34 um north and south
     - 2,798.40 x 1,874.88 um
     - 2,855.04 x 1,912.68 um
   * - placed cells and utilization with the macros
     - 57,544, 0.522
     - 67,003, 0.526

The height rounds down, so the estimate fills 52.7% of the core, and placement reads 0.526. The outline is
2.0% longer on each side than the release's, with 5.36 mm2 of core against 5.15 mm2. The core grew by
212,067 um2 and the placed cells by 133,502 um2. The die is 5.46 mm2, within the 5,470,000 um2 that the
derivative's sign-off configuration allows.

Floorplan at 16 groups
----------------------

The twelve memories are the same macros with the same jobs, and the number of groups changes no word, bank
or table depth. The bank traffic is one word in and one word out per cycle at any size. We therefore keep
the release's arrangement, and the macro script places it from the new outline by the same rules:

* The bank block keeps its 1,609 x 983 um, its two channels of 100 and 110 um and its 40 um seam, centred
  against the north edge.
* The control row keeps its 2,091 um of macros and its height of 385 um, centred under the bank block with
  the head RAM stacked on the tail RAM.
* A third of the height between the control row and the bank block goes to the strip south of the row,
  now 174 um against 161 um. The band between the link RAM and the bank block is 348 um tall against
  321 um, and each side column is 613 um wide against 585 um.
* The west and east pins keep their order and move north with the bank block by 37.8 um. The south pins
  keep their places.

The cells that the groups add are per-group and per-queue state in the scheduler and the queue manager
(Cells by unit). From 8 to 16 groups the scheduler grows from 787 to 1,411 registers. Its group buckets
go from 200 to 400 flops, the rate and burst registers from 256 to 512, the DRR pointers ``current`` from
32 to 64 with twice the turn bits, and the channel bit of each queue from 128 to 256. The queue manager
doubles its eligibility and class flops, from 256 to 512. The pick now searches 16 groups of 16 queues.
These units belong in the band between the control row and the bank block. The pick drives the addresses
of the head, tail and deficit RAMs in P0, and the queue manager reads and writes the head and tail words.
The band is also where the larger outline adds room.

Two things of the derivative's own follow from its routed runs (runs/g16_flow.rst):

* The strip south of the control row is kept free of cells east of the south pins, by a soft blockage
  from the middle of the core to its east edge (flow/g16_macros.tcl). In g16_a, placement put 491 of the
  512 group rate and burst flops there, south of the deficit RAM, while the buckets that they refill sat
  north of it. The refill selects one group's rate, burst and bucket in a cycle, and its wires around the
  RAM left it at -0.312 ns at sign-off (so_g16_d). The western half of the strip still holds the register
  port, the port shaper and the drop counters beside their pins. The blockage takes 246,000 um2, 4.6% of
  the core.
* A macro pin that lies under a TopMetal1 strap can only be reached from the rows next to the macro,
  because the strap's via stacks take every track of Metal2 to Metal5 in the rows under it. The global
  route stage moves each tie whose pins it shares a strap with sideways out from under the strap (577
  ties in g16_d), since one tie three rows up the same strap could not be routed at all (g16_b).

Placement at 16 groups
----------------------

Placement (g16_a) has 67,003 cells at 0.526 utilization, and its worst setup slack with ideal clocks is
-0.069 ns (TNS -0.202 ns), against -0.033 ns in place_15. The worst paths are the scheduler's pick. They
start at ``u_sched.express_queue``, the queue of the express frame in progress, whose decode masks that
queue out of the preemptable requests. They pass through the 16 DRR searches and the search over groups,
and end at ``u_queue.deq_queue`` (-0.069 ns), at the address pins of the deficit RAM (-0.059 ns) and of
the head and tail RAMs, and at the DRR pointers ``u_sched.current`` (-0.014 ns).

The other paths near the top are the bucket refill from ``u_sched.refill_count`` to ``refill_sum``, which
selects one of 16 buckets and rates, and the ingress admission from ``u_ingress.admit_queue`` to
``drop_nobuf_inc`` (-0.050 ns). Of the 300 worst ``clk`` paths, 105 lie inside ``u_sched``. In place_15 the
worst path ran from the queue manager's head word (``u_queue.w1_word``) to the scheduler's turn bits.

The flop positions below were read from both placed databases with OpenROAD (lower left corners, x and y
in um).

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - registers
     - flops (16 / 8 groups)
     - g16_a
     - place_15
   * - pick: ``express_queue``, ``preempt_queue``, ``picked_queue``
     - 24 / 24
     - x 909 to 1,021, y 609 to 722
     - x 1,104 to 1,250, y 612 to 673
   * - DRR pointers ``current``
     - 64 / 32
     - x 1,114 to 1,419, y 669 to 854
     - x 1,258 to 1,377, y 680 to 805
   * - group buckets
     - 400 / 200
     - mean 2,005, 536
     - mean 1,981, 480
   * - group rate and burst registers
     - 512 / 256
     - x 1,401 to 2,118, y 11 to 166
     - x 1,376 to 1,908, y 53 to 155
   * - ``u_queue.deq_queue``
     - 8 / 8
     - x 482 to 556, y 635 to 714
     - x 1,008 to 1,092, y 624 to 643
   * - every flop of ``u_queue``
     - 640 / 384
     - mean 565, 747
     - mean 841, 683
   * - every flop of ``u_egress``
     - 3,878 / 3,878
     - mean 2,391, 1,031
     - mean 2,301, 950

The arrangement is the release's. The pick and the DRR pointers sit in the band north of the head RAM and
the east end of the link RAM, the buckets north of the deficit RAM, and the rate and burst registers in the
strip south of the control row, east of the register unit. The egress fills the east column and the east
part of the band. Only the queue manager has moved, west to the band north of the link RAM. Its dequeue
registers ``deq_queue`` now lie about 450 um west of the pick, where in place_15 they sat 120 um from it,
and the worst path runs between the two.

Scan at 16 groups
-----------------

Scan stitching (g16_a) gives 16 chains of 542 or 543 flops, 8,686 scan flops with the TAP's 192 flops left
out, 99 lockup latches and a longest hop of 234.5 um, within the specification's 250 um. The release has
chains of 487 or 488 flops and 159 lockup latches, with a longest hop of 222.3 um at placement. The stitcher
lowers its penalty for leaving a clock branch until the longest hop is within 240 um. At 16 groups the first
value, 150 um, already met it, where the release needed 100 um, so the chains keep closer to the clock
branches and need fewer lockup latches.

Clock tree at 16 groups
-----------------------

The tree is built by the released script, so it has the structure of the section Clock tree. The trunk
runs north from ``clk`` at the south-west corner to the middle of the band between the control row and the
bank block, east along the band to the seam, and north to the root 20 um south of the bank block. The
band's middle and the seam both move with the outline, so the trunk is 2,296 um long against 2,229 um. It
keeps its six ``sg13g2_buf_16``, one at the pin and five spaced 459 um apart (446 um in the release). The
root feeds the same seven regions.

The specification's limits are 3.0 ns of insertion delay and 0.6 ns of skew. At the tree stage (g16_a,
placement estimates, every sink at its active edge) the clock report reads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - fast
     - limit
   * - insertion delay
     - 2.548 ns
     - 1.091 ns
     - 3.0 ns
   * - skew
     - 0.212 ns
     - 0.105 ns
     - 0.6 ns
   * - sinks
     - 8,734
     - 8,734
     -

The sinks are 8,604 flops, 98 lockup latches and 32 macro clock pins. The latest sink is a lockup latch
at its falling edge (``scan_lockup_15_117``). The insertion delay is 48 ps above our aim of 2.5 ns, so
routing has 0.45 ns of the limit left where the aim keeps 0.5 ns. The skew is within the aim of 0.4 ns.
The release's tree read 0.177 ns of skew at the same stage (cts_9). After the tree stage setup reads
+0.059 ns and hold +0.022 ns (cts_9: +0.120 ns and +0.045 ns).

On the extracted wires of g16_f's final database the clock script read 2.519 ns of insertion and 0.326 ns
of skew at the slow corner, and 1.147 ns and 0.175 ns at the fast corner, within the limits of 3.0 ns and
0.6 ns (runs/register_port_mend.rst). Release 1.0.1 read 2.496 ns and 0.407 ns at the slow corner
(clocks_final_10), so the larger outline cost 23 ps of insertion. On release 2.0's final database
(g16_j, signed off by so_g16_k) the script read 2.519 ns and 0.349 ns at the slow corner, and 1.139 ns and
0.174 ns at the fast corner.

Power grid at 16 groups
-----------------------

The grid is the release's: Metal1 rails, horizontal Metal5 straps 5 um wide and vertical TopMetal1 straps
10 um wide, one of each net every 50 um. The taps follow the same rule, at the TopMetal1 strap of their
rail nearest to one sixth, one half and five sixths of the core width on the north edge and one quarter
and three quarters on the south. On the wider core four of the ten taps move east by one strap pitch, and
the north taps move up with the north edge. The grid stage of g16_a reports these centres, and the
derivative's sign-off configuration takes its power sources from them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - ``VDD`` (x, y in um)
     - ``VSS`` (x, y in um)
   * - north
     - 472.58, 1,907.68
     - 497.58, 1,907.68
   * - north
     - 1,422.58, 1,907.68
     - 1,447.58, 1,907.68
   * - north
     - 2,372.58, 1,907.68
     - 2,347.58, 1,907.68
   * - south
     - 722.58, 5.00
     - 697.58, 5.00
   * - south
     - 2,122.58, 5.00
     - 2,147.58, 5.00

On g16_f's final database sign-off's static analysis at the power of concurrent BIST (143.4 mW) read a
worst drop of 9.60 mV, 0.80%, against the limit of 1.6% at that power (so_g16_f). Our power script gave
145.04 mW for BIST against 104.03 mW for the traffic workload, so BIST stays the heavier case (1.39 times). On
g16_j, release 2.0's final database, so_g16_k read the same worst drop, 9.60 mV (0.80%) at 143.5 mW, and
our power script gave 144.91 mW for BIST against 103.99 mW for traffic (1.39 times).
