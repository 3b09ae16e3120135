================
Test description
================

Gnateater-TM is a full-scan design. Every flop on ``clk`` and ``reg_clk`` is a scan flop
(``sg13g2_sdfrbpq_1``), and they form 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The flops of the TAP
on ``tck`` are plain flops and are on no chain, because the TAP holds scan mode while the chains shift.

The chain figures below come from ``flow/check_scan.tcl`` on the final database of run final_6 (run C,
RTL of commit 89ba01a, synthesis that keeps every RTL register): 7,807 scan flops and 159 lockup
latches. The release database final_9 (run H) gave the same chain report, line for line. On run final_2 there were 7,762 scan flops, 165 lockup latches and 192 TAP flops. The lockup latch table further on
is from the trial placement of commit 62ac267, which is not in the runs table.

Chains are stitched by ``flow/scan_stitch.tcl`` right after global placement, in placement order. The chain
list (chain, position, cell, lockup latches, clock branch and hop) is written to
``build/gnateater/reports/scan_chains.txt`` on every run.

Scan ports
==========

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - port
     - direction
     - width
     - function
   * - ``scan_en``
     - in
     - 1
     - shift when high, capture when low. It also opens every clock gate.
   * - ``scan_in``
     - in
     - 16
     - serial input of chain ``i``
   * - ``scan_out``
     - out
     - 16
     - serial output of chain ``i``, the ``Q`` of its last flop

All scan ports are on the south edge. In shift they are timed with 18 ns of external delay, 45% of the
40 ns shift period. Chains do not invert, so the bit shifted in at ``scan_in[i]`` leaves ``scan_out[i]`` the
chain's length of shift cycles later.

Scan mode
=========

Scan mode is a TAP data register bit. Its output (``u_tap.test_mode_reg``) bypasses the synchronizers of
``rst_n`` and ``reg_rst_n``, so that the reset ports act on the flops directly and a chain can shift through
the synchronizer stages. The TAP itself keeps its own reset synchronizer.

.. list-table:: Entering scan mode
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - Pulse ``trst_n`` low, or clock ``jtag_tms`` high for five ``tck`` edges, to reach Test-Logic-Reset.
       After ``trst_n`` the TAP needs three edges with ``jtag_tms`` high before it follows ``jtag_tms``.
   * - 2
     - Load the instruction ``SCAN_MODE`` (0010), least significant bit first.
   * - 3
     - Scan the 1-bit data register with 1. Test mode is set on the falling edge of ``tck`` in Update-DR.
   * - 4
     - Return to Run-Test/Idle and stop ``tck``. A second scan of the register reads back the test mode.

Test mode ends when the register is scanned with 0, in Test-Logic-Reset, or when ``trst_n`` is asserted.
``scan_en`` must be low outside scan mode.

In scan mode:

* ``rst_n`` and ``reg_rst_n`` must be held high while shifting, because they reset the flops directly.
* ``scan_en`` is high for shift and low for capture. It must settle at the port at least 5.5 ns before the
  next tester clock edge. On the final database of release 2.0 (run g16_j) at the slow corner it
  reached its farthest scan enable pin 4.28 ns after the port (``make timing-report`` in shift; 4.27 ns
  on run g16_f), and shift leaves it free, so sign-off times these paths against its 18 ns budget.
* ``clk`` and ``reg_clk`` are pulsed from one tester clock. In shift both are pulsed at 40 ns. In capture
  ``clk`` is pulsed at 10 ns and ``reg_clk`` only together with a ``clk`` pulse, at most once in 40 ns.
  Chains run across both domains, and the lockup latches cover the skew between their trees.
* A load or unload takes as many shift cycles as the longest chain has flops, 433 (17.3 us at 40 ns) in the
  trial placement and 477 (19.1 us) in run place_9.

Chains
======

The chains are balanced to within one flop (487 or 488 in runs final_6 and final_9). Lengths count flops, and a lockup latch adds no shift cycle.

.. list-table:: Chains in run final_6
   :header-rows: 1
   :widths: 16 16 24 44

   * - chain
     - flops
     - lockup latches
     - longest hop (um)
   * - 0
     - 488
     - 45
     - 225.9
   * - 1
     - 488
     - 34
     - 173.9
   * - 2
     - 488
     - 0
     - 48.4
   * - 3
     - 488
     - 0
     - 77.6
   * - 4
     - 488
     - 0
     - 121.4
   * - 5
     - 488
     - 0
     - 56.0
   * - 6
     - 488
     - 0
     - 51.9
   * - 7
     - 488
     - 0
     - 53.0
   * - 8
     - 487
     - 0
     - 50.7
   * - 9
     - 488
     - 0
     - 52.6
   * - 10
     - 488
     - 0
     - 57.2
   * - 11
     - 488
     - 0
     - 92.7
   * - 12
     - 488
     - 0
     - 53.6
   * - 13
     - 488
     - 0
     - 51.5
   * - 14
     - 488
     - 0
     - 118.4
   * - 15
     - 488
     - 80
     - 160.5

A hop is the Manhattan distance between the centres of two consecutive cells of a chain. No hop may be longer
than 250 um except one into a lockup latch. The wires from ``scan_in`` to the first flop and from the last
flop to ``scan_out`` are port connections and are not held to that limit. They reach up to about 2.7 mm,
because all scan ports sit together on the south edge, and the place stage buffers them like any other port
net.

Ordering
--------

The stitcher builds a minimum spanning tree over the scan flops in Manhattan distance and walks it depth
first, listing a flop on the way down at even depth and on the way up at odd depth. Each step of that walk
spans at most three tree edges. A long hop is then shortened where reversing a nearby stretch of the walk
makes both ends shorter without adding a change of clock branch. The walk starts next to the scan ports and
is cut into 16 pieces of equal length.

An edge between two clock branches costs a penalty on top of its length, so that each register bank behind
a clock gate tends to stay in one piece and needs only two lockup latches. Those banks are spread along the
south edge, one bit beside the same bit of the other banks, so a high penalty stretches the hops inside them.
The stitcher starts at 150 um and lowers the penalty until no hop is longer than 240 um, which leaves 10 um
for legalization and later stages. The trial placement, made while the target was still 225 um, took
100 um, and its longest hop is 206.0 um.

The scan ports are timed on ``clk``, so every chain starts and ends on a flop of ``clk``. On ``reg_clk`` the
port path would become a crossing between the two clocks. The flops of ``reg_clk`` sit beside the register
port, next to the scan ports, so they are walked on their own and go into the first chain after its first
flop, between two lockup latches.

A synchronizer's first stage is always followed by its own second stage. It therefore feeds no other flop,
and no chain ends on it.

Lockup latches
--------------

A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) stands wherever a chain changes clock domain
(``clk`` and ``reg_clk``) or clock-tree branch, where the output of each clock gate is a branch of its own and
the free clock is another. Its ``GATE_N`` is on the clock of the launching flop, so it is transparent while
that clock is low and holds through the rising edge that closes the hop. The receiving flop then has half a
period of hold margin against any skew between the two branches. Each latch is placed at its receiving flop,
so the long wire of such a hop is the one into the latch.

.. list-table:: Lockup latches in the trial placement of commit 62ac267
   :header-rows: 1
   :widths: 60 40

   * - change
     - latches
   * - between ``clk`` and ``reg_clk``
     - 2
   * - between clock-tree branches of one domain
     - 155
   * - total
     - 157

Checks and simulations
======================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - what it holds
     - result on the trial placement of commit 62ac267
   * - ``flow/check_scan.tcl``
     - traces every chain from port to port: full scan, TAP unscanned, ``scan_en`` on every ``SCE`` through
       buffers, balance, hops, lockup latches at exactly the changes of branch, chain ends
     - pass
   * - scan shift simulation (``tests/scan_shift``)
     - flushes a different pseudo-random sequence through each chain on the netlist written from the
       database, after entering scan mode through the TAP, and compares every bit after the chain's length
     - pass, 552 shifts, on the final netlist of run final_9 (``make signoff``, run H)
   * - four-state simulation (``tests/xcheck``)
     - ``s_axis_tready``, ``m_axis_tvalid``, ``csr_ack`` and ``jtag_tdo`` are never unknown from reset through
       1,500 cycles, a register read and an IDCODE scan, and none of them nor ``scan_out`` is unknown in
       shift once the chains are flushed
     - pass on the synthesized netlist and the final netlist of run final_9 (run H); with ID 0x474E5402,
       pass on revision 2's resynthesized netlist and on eco1_n's final netlist
   * - saturation bench, revision 2 (``tests/saturation``)
     - presets each of the five drop counters by a force on its flops: 0x5A5A5A5A in trials that find
       the lead of ``reg_clk`` at which a clear meets an increment, then 0xFFFFFFFD; drops five frames
       of the matching kind past the top, reads 0xFFFFFFFF, then clears with an increment in the same
       cycle and reads one
     - pass on revision 2's RTL, its resynthesized netlist and eco1_n's final netlist; fail on the
       released RTL and on both planted faults (``tests/faults/drop_counter_wrap.patch``,
       ``drop_counter_early_stop.patch``)

Each check was also run on a damaged input and failed: a database with one hop pulled to 400 um, three flops
taken off a chain, one lockup latch removed and one scan enable left open; a netlist with a chain three flops
short; and a netlist whose initialization counter has lost its reset.

The simulations use the kit's cell models with zero delay, except 100 ps on the outputs of flops and
latches, because with zero delay a flop behind a deeper clock branch samples its neighbour's new value. In run H
both ran on the final netlist of final_9, clock tree included. No capture cycle, ATPG or timing simulation of
the chains has been run.

Memory BIST
===========

BIST is started and read through the TAP, with ``BIST_RUN`` (0011) and ``BIST_STATUS`` (0100) as the
interface note gives them. Writing run from 0 to 1 runs March C- once on all 12 macros. Once done is read,
the status gives pass, a fail bit for each memory and the first failing address of each failed memory. The
memories stay with BIST until the next core reset, whose initialization pass rebuilds every table.

Loop runs for qualification
---------------------------

HTOL and dynamic burn-in run at 125 C with BIST looping from the TAP. The tester scans ``BIST_RUN`` with run
and loop both set (11). Each of the three March sequencers then repeats its own run back to back, so all 12
macros are accessed in every cycle for as long as the loop lasts.

* The status can be read at any time. Done rises after the first run of the link RAM (20,480 cycles, the
  longest) and stays high.
* A failure in any later run clears pass and sets the fail bit of its memory. The first failing address is
  kept until BIST is started afresh, whatever fails after it.
* The loop is stopped by clearing run or loop. Each sequencer finishes the run it is in, which can take up
  to 20,480 cycles, and the record stays readable until the core reset that gives the memories back.

The design's list of bench runs is full at twelve, so the two loop cases run at the end of
``+test=mbist_fault``. ``+test=bist_loop`` runs them alone. Each status read is timed from the first March
access, which the bench finds from the fall of ``s_axis_tready``, and ``s_axis_tready`` and ``m_axis_tvalid``
must stay low throughout.

* Clean loop. The whole status must read done and pass, with no fail bit or address, after the first,
  second and third runs of the link RAM. Loop is cleared inside the third run. An edge of run 1,000 cycles
  before that run ends must be ignored, and one 300 cycles after it must start a fresh run with a clear
  record. This shows that BIST looped into its third run and stopped at its end.
* Fault in a later run. Once the first run has read clean, bit 41 of address 0x0C6 is held at 1 in bank 5
  (memory 5) alone. After the second run the status must show done without pass, and a fail of memory 5
  only, at 0x0C6. The fault then moves to 0x031 and run is cleared. After the third run the record must
  still give 0x0C6, and a new edge of run must clear it.

.. list-table:: Loop cases on the RTL of commit 89ba01a, with the bench of this note
   :header-rows: 1
   :widths: 30 46 24

   * - ``signoff run`` with
     - result
     - wall time on 4 cores
   * - ``--only bench``
     - 12 of 12 runs pass. ``+test=mbist_fault`` takes 176,536 cycles and 1.9 s, and all runs together
       11.1 s of simulation. Done was read 20,521 cycles after the first March access in both loops.
     - 86 s, the build included
   * - ``--only gatesim``, on the synthesized netlist and the final netlist of run final_5 (signoff_h's
       gatesim passed 24 of 24 on final_9's netlist as well)
     - 12 of 12 runs pass on both netlists, from three random starts and from all ones. A start of
       ``+test=mbist_fault`` takes 10 to 12 s on the synthesized netlist and 50 to 55 s on the final one.
     - 9 min 6 s, the flattening and builds included

The loop cases were also run alone on three bad inputs, each in a copy of the project, and failed every time:

* with the fault planted before the first run, ``fault loop, first pass: BIST_STATUS pass is 0`` and two
  more errors,
* with RTL in which the loop bit is ignored, ``loop stopping, edge of run inside the last pass: BIST_STATUS
  done is 0`` and nine more errors,
* with a collar that records every failing address, ``fault loop ended after the third pass: memory 5
  reports failing address 31, expected c6``.

The simulations are functional, with zero-delay cells on the netlists, and model no temperature. Timing at
125 C in mode ``mbist`` is left to sign-off's timing checks at the slow corner.

Bench, coverage and mutants
===========================

The self-checking testbench in ``tb/`` drives the block only at its ports and judges every frame, register
access and figure against the specification and the reference model in ``model/``. Its twelve runs are the
plusargs listed in ``design.json``, and sign-off's ``bench``, ``coverage`` and ``mutants`` checks use all of
them. CI runs each of the three as a step of its own, the bench first.

.. list-table:: Functional checks on the RTL of commit 89ba01a, with the bench of this note
   :header-rows: 1
   :widths: 24 50 26

   * - ``signoff run`` with
     - result
     - wall time on 6 cores
   * - ``--only lock,design,bench``
     - 12 of 12 runs pass, with 7.4 s of simulation for all of them together
     - 56 s, the build included
   * - ``--only coverage``
     - 99.85% of lines (1,375 of 1,377) and 99.69% of branches (646 of 648)
     - 63 s
   * - ``--only mutants``
     - 29 of 30 caught over all modules and 20 of 20 in control logic, where the tool proved two more
       equivalent and set one aside
     - 3 min 24 s

No run reaches the credit floor of the port shaper (``rtl/port_shaper.sv``, lines 90 and 91), which a
disabled shaper only meets after 2\ :sup:`24` bytes of cells without a strobe. The other branch not taken is
the else arm of the ``buf_first`` test in ``rtl/ingress.sv`` (line 482), an admission decision that finds a
later cell of its frame in a cell buffer.

Mutants
-------

Before this bench the same draw left five survivors. Four of them now fail a run, and the fifth is
equivalent.

.. list-table::
   :header-rows: 1
   :widths: 8 42 20 30

   * - mutant
     - change
     - status
     - run that fails
   * - 9
     - ``u_buffer.list_tail[1]`` inverted at the register's output
     - equivalent
     - none, see below
   * - 23
     - ``release_express`` stuck at 0 where it lowers the express drain count
     - caught
     - ``+test=registers``
   * - 24
     - the set value of ``preempt_mark_at_end`` stuck at 1
     - caught
     - ``+test=registers``
   * - 26
     - ``preempt_needed`` stuck at 0
     - caught
     - ``+test=model_cases``
   * - 103
     - ``u_csr.u_engaged_sync.first_stage`` without reset
     - caught
     - ``+test=resets``

Mutant 9 inverts bit 1 at the output of the free list's tail register. In Yosys's reading the register has no
enable, so its hold path feeds the inverted bit back to its input, and the stored bit flips at every edge
without a push. The tail is read in one place only, as the port B address of the link write that appends a
pushed cell to the list. A push happens only in P3, and the register loads only at the edge that ends P3. After
a load, the stored bit flips at the three edges that end P0, P1 and P2, so in the next P3 the inverted output
shows the loaded value. A P3 without a push reloads the register with what it shows, so the same holds in every
later P3. After ``rst_n`` the register holds 0 and the slot phase is P0, and in the first P3 the output shows 0
again. The link RAM therefore gets the true tail address in every cycle that uses it, and in the other cycles
its port B address comes from the read path. No output and no RAM pin differs in any cycle. Sign-off's proof
left the mutant undecided, since it needs the slot phase as an invariant.

We still added a test of the free list's tail (below). It fails on a copy of the RTL in which bit 1 of the
link write address is inverted outright, where the frame loops and the watchdog ends the run.

New bench checks
----------------

Each of these checks failed on the mutant that it was written for, or on the altered copy named above.

* ``+test=registers``, class writes inside a frame. A queue is moved to the other class while its 600-byte
  frame is in progress and 60 one-cell preemptable frames of another queue wait behind it. Its next frame
  must start only after the current one has ended. An express one must then start within 41 cycles, the
  express wait of any frame, counted from that end (mutant 24 took 249), and a preemptable one must leave at
  all (mutant 23 never sent it).
* ``+test=model_cases``, long express frames. Express frames of 3 to 48 cells meet the shortest fragment of a
  1,500-byte frame at 48 offsets and are held to 34 cycles, the express wait behind a frame that can be cut
  (Gnateater-TM specification, Express wait). With the preemptable frame taking the picks at most two
  express cells go first, and the longest wait was 34 cycles. Mutant 26 let five go first and waited 46.
* ``+test=model_cases``, free list fed while the port pauses. The port credit stops a frame after its first
  cell, so cells return to the free list while the rest of the frame waits. The pattern moves by one cell in
  each of eight rounds, and every frame is compared byte for byte.
* ``+test=resets``, register port reset alone. A request held from the first cycle after ``reg_rst_n`` ends
  is taken at the fifth or sixth rising edge of ``reg_clk``, so its acknowledge must come four or five periods
  later than that of an access to an idle port. The bench measured four, and mutant 103 three.

The express wait of any frame is now held to 41 cycles in ``+test=latency`` and ``+test=model_cases``, where
the bench had allowed 46.

Release 2.0 at 16 groups
------------------------

At 16 groups the bench checks at the start of every run that ``GROUP_RATE`` shows 16 groups. Every run
ends with a line that counts the frames offered to queues 128 to 255 and those of them that left on egress,
for example ``queues 128 to 255: 678 frames offered, 678 left on egress`` in workload. Frames reach the
upper queues in workload (two preemptable queues in every group, express queues 132 and 196), admission,
preempt (queue 16g + 5 of groups 1 to 15, and express queue 255), fairness, mbist, mbist_fault, paced and
resets.

* Admission begins by sending every queue an express frame and then, with the queue moved to the
  preemptable class, a preemptable one, and each must leave within 200 cycles. It prints
  ``queues 128 to 255: 128 express and 128 preemptable frames admitted and left on egress``.
* Fairness shapes group 12 between unshaped groups 4 and 13 and reads ``GROUP_BUCKET`` of group 14.
* Registers sends no frame to the upper queues, but it reads the reset values of ``GROUP_RATE`` and
  ``GROUP_BURST`` of all 16 groups and the registers of queue 255.
* Acm, latency and model_cases stay in queues 0 to 127.
* At 256 queues the saturation bench sends a frame to queue 255, and ``DROP_QUEUE`` must stay at 0.

These bench changes are in g16/tb.patch, applied to the derivative's copy of the bench. On the
derivative's RTL (run g16v/bench_new and the runs beside it in the record of the 16-group bench), all 12
runs pass, coverage is 99.855% of lines and 99.691% of branches, and the mutants check catches 29 of 30
and 20 of 20 in control logic, with mutant 9 the equivalent one above. Mutant 24 of that draw, which the
released bench let through in the copy for queue 179, fails in admission.

On g16_f's final database the 16 chains hold 543 flops each, 8,688 scan flops in all, with 101 lockup
latches and a longest hop of 207.8 um (``flow/check_scan.tcl``). The scan shift through every chain (607
shifts) and the four-state check after reset passed on its final netlist, and the bench's BIST runs
passed on it in sign-off's gatesim (so_g16_f), with 20,511 cycles from the first access to done. Release
2.0's final database, g16_j, has the same chains, lockup latches and longest hop, and the same checks
passed on it (``make g16-own``; gatesim in so_g16_k, with 20,511 cycles). The TAP, its instructions and
the BIST are those of release 1.1.
