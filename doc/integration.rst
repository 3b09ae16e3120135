==================================
Gnateater-TM integration notes
==================================

Gnateater-TM is the QoS scheduler of the modem, one flat block in IHP SG13G2 that runs at 100 MHz at the slow
corner. It sits between the Ethernet switch on its west side and the radio framer across a channel on its east
side, and it takes its core clock from the modem's clock generator at its southwest corner. The die of run
final_10 is 2,798.40 x 1,874.88 um, with the core inset by 10.08 um on the west and east and 11.34 um on the
north and south. Every position in this note is in um from the die's southwest corner.

We hand over the GDS, the final netlist, the SDC of each mode, the abstract LEF and the Liberty and SPEF of
each corner, all written by ``make views`` from the final database, together with the test description.
This note is for release 1.0.1. Its figures come from the final database of run final_10, from sign-off run
record_101 on that database, and for the clock tree from run clocks_final_10 of our clock script on it.
final_10 was rebuilt from the clock tree stage on, with the clock tree fix, on the placed database of
release 1.0 (final_9, run H). Each figure names its run.

Release 1.1 is an ECO on final_10 that keeps the pins, the supply taps, the outline and the clock tree, so
this note holds for it as well. It has a sign-off of its own, and its figures go in the README and in the
run record "Release 1.1: saturating drop counters and ID revision 2, as an ECO".

Releases 1.0.2 and 1.1.1, which carry the register port mend, and release 2.0 at 16 groups have sections of
their own at the end of this note.

The pin and tap tables are generated, and ``make pin-map`` rewrites them from a final database and the tap
currents of a sign-off run. The make variables ``PIN_MAP_DB``, ``PIN_MAP_RUN``, ``PIN_MAP_IR`` and
``PIN_MAP_IR_RUN`` name the inputs and their runs. The tables below were written from final_10 and the
tap currents of record_101. The PINS section of final_10's DEF is identical to that of final_9.

Pins
====

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge. The ingress stream is
on the west edge next to the switch. The egress stream and the ACM port are on the east edge, facing the
framer. The south edge carries ``clk`` at its west end, followed from west to east by the resets, the
register port, the TAP and the scan ports, all in the western half of the edge. The north edge has only
supply taps. Positions are the centres of the pins, x along the south and north edges and y along the west
and east edges.

.. include:: pin_map.rst
   :end-before: .. supply taps

Supply
======

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps. In run final_10 the
TopMetal1 straps are 10 um wide, with one strap of each net every 50 um. The two nets alternate, so a strap
stands every 25 um. The first ``VDD`` strap is centred at x = 22.58 um and the first ``VSS`` strap at
x = 47.58 um, and all of them run the full height of the die. The Metal5 straps are 5 um wide, one of each net
every 50 um, and spread the current east and west between the TopMetal1 straps.

Supply enters only at five TopMetal1 taps per rail, three on the north edge and two on the south edge. Each
tap is a square pin at the end of a strap of its rail, and the chip's supply ring must reach all ten.
Sign-off feeds the grid as ideal sources at these pins, so the chip's drop up to them is not in our
figures.

The currents below are those of sign-off's static IR drop analysis at the heavier power case, concurrent
BIST (see `Static IR drop`_). The analysis writes the current of each resistor of the grid, and
``flow/pin_map.tcl`` adds up, for each tap, the resistors that leave the tap's pin. The five taps of each
rail carry the BIST power divided by 1.2 V, within rounding. Static currents scale with power, so at 1.25
times the power each tap carries 1.25 times its figure. The table holds the currents of signoff_h. The
supply nets of final_10 are the same as those of final_9 in the DEF, and the currents of record_101, summed
in the same way, are within 0.02 mA of the table at every tap (112.88 mA on ``VDD`` and 112.87 mA on
``VSS``).

.. include:: pin_map.rst
   :start-after: .. supply taps
   :end-before: .. top metals

Top metals
----------

TopMetal1 holds the block's straps and taps over the whole die, so the chip should route nothing on
TopMetal1 across the block. TopMetal2 belongs to the chip, and the whole block area is free on it. The table
counts the shapes of the final database of final_9 on both layers. A KLayout count of the GDS found no
shape on TopMetal2 and 18,509 on TopMetal1, in final_9 and in final_10 alike.

.. include:: pin_map.rst
   :start-after: .. top metals

Clock
=====

``clk`` enters at the west end of the south edge, next to the clock generator, and is the first row of
the south edge table. A trunk on Metal4 and Metal5 takes it to a root in the logic band south of the bank
block, and a balanced tree reaches the macros and the east-edge egress from there. ``reg_clk`` and ``tck``
enter on the south edge with the register port and the TAP.

Timing at ``clk``
-----------------

The Liberty timing models written by ``make views`` on final_10 (``gnateater_func_slow.lib``,
``gnateater_func_fast.lib`` and the shift models) contain the block's clock tree. Their setup, hold and
clock-to-output arcs count from the edge at the ``clk`` pin and already include the insertion delay, so the
chip must not add a clock latency of its own at ``clk``. The models also give the range of the tree as
minimum and maximum clock tree path arcs on ``clk``. The func and shift models carry the same values.

.. list-table:: Clock tree path at ``clk`` in the Liberty models of final_10 (ns)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - min rise
     - min fall
     - max rise
     - max fall
   * - slow
     - 1.992
     - 2.018
     - 2.439
     - 2.448
   * - fast
     - 0.852
     - 0.873
     - 1.184
     - 1.200

``write_timing_model`` leaves out the SDC's derates, and the model sessions leave out the SDC's driving cell
at the ports, so these are nominal delays from an ideal edge at the pin. The chip times its own driver and
wire up to ``clk``. The minimum arcs are early arrivals and the maximum arcs late ones, over the register
clock pins at both edges. The maximum rise and fall are the rising and falling edges at the clock
script's latest sink (``u_queue.lookup_limit_patch[10]_reg/CLK`` at the slow corner and
``u_tail_ram.b_rdata[13]_reg/CLK`` at the fast one). The maximum rise lies 57 ps below the clock script's
figure at the slow corner and 21 ps below it at the fast corner, because the clock script includes the
``sg13g2_buf_4`` that the SDC puts on every input. With the views' parasitics, that flop's rising edge
arrives at 2.439 ns without the driver and 2.496 ns with it at the slow corner (run clocks_check_10, four
OpenROAD sessions on final_10, with and without the driver at both corners, whose script is not kept).

Clock tree
----------

We measure the tree with the clock script (``make clock-report``) at nominal cell and wire delays, without
the SDC's 5% derates, taking the late (max) arrival at each sink's active edge. That is the rising edge at
the flops and at the SRAM clock pins, and the falling edge at ``GATE_N`` of the 158 lockup latches
(``sg13g2_dllrq_1``) on ``clk``, which opens them. Every sink of the tree counts, the 32 SRAM clock pins
included, because the tree balances them too. The parasitics are the kit's extraction with capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one, the same as sign-off's.

This is the measure that the specification's skew limit of 0.6 ns is held to. The setup and hold checks
already apply the 5% OCV to launch and capture, so a skew taken between an early and a late derated arrival
would count that margin twice. Late derates on every sink would only scale the skew by 1.05.

.. list-table:: ``clk`` tree of final_10 (run clocks_final_10, clock script)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - slow (ns)
     - fast (ns)
     - limit (ns)
   * - insertion, latest sink
     - 2.496
     - 1.205
     - 3.0
   * - earliest sink
     - 2.089
     - 0.904
     -
   * - skew over every sink
     - 0.407
     - 0.301
     - 0.6
   * - skew over the register sinks
     - 0.398
     - 0.301
     -
   * - mean over the register sinks
     - 2.194
     - 0.977
     -
   * - SRAM clock pins
     - 2.089 to 2.351
     - 0.915 to 1.097
     -

The clock script counts 7,915 sinks: 7,725 flops, 158 lockup latches and 32 SRAM clock pins. The register
figures leave the SRAM clock pins out. The latest sink is the rising edge at
``u_queue.lookup_limit_patch[10]_reg/CLK`` at the slow corner and at ``u_tail_ram.b_rdata[13]_reg/CLK`` at
the fast corner, two flops between the tail and head RAMs. The earliest sink is
``u_link_ram.u_macro/B_BIST_CLK`` at the slow corner and ``u_sched.refill_sum[0]_reg/CLK`` at the fast
corner.

Both limits are met at both corners. At the slow corner the skew of 0.407 ns leaves 0.19 ns to the limit,
and the insertion delay leaves 0.50 ns.

Release 1.0 (final_9) was 10 ps over the skew limit, with 0.610 ns at the slow corner in run
clocks_final_9b (run record "Clock skew measure on final_9"). Its tree was balanced on the rising edge at
every sink, while the lockup latches open on the falling edge, and tree nets that had been placed across
the control RAMs were routed round them (run record "Clock tree: lockup latches at their active edge, and
the strip's tree kept in the strip").

Sign-off's figures
------------------

Sign-off (run record_101) reads the same parasitics, since its SPEF differs from the clock script's only in
the date line. It takes each register clock pin at its active edge, at the midpoint of its early (0.95) and
late (1.05) derated arrivals, which is close to nominal, and leaves the macro clock pins out. Over the 7,883
register clock pins of ``clk`` that gives a spread of 0.3946 ns at the slow corner, its figure
``clock_skew_ns``, to which sign-off holds no bar. The port budgets count from the mean of these arrivals
over all registers of the clock (see `Port budgets`_).

.. list-table:: Register clock arrivals in sign-off (run record_101, mode func)
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - clock
     - register clock pins
     - mean, slow (ns)
     - mean, fast (ns)
     - port registers
     - port skew, slow (ns)
   * - ``clk``
     - 7,883
     - 2.170
     - 0.960
     - 723
     - 0.198 (at most 0.5)
   * - ``reg_clk``
     - 83
     - 0.425
     - 0.179
     - 76
     - 0.015 (at most 1.2)
   * - ``tck``
     - 192
     - 0.936
     - 0.427
     - 22
     - 0.109 (at most 1.5)

Port skew is the largest distance of a port register's arrival from the mean over all registers. The 723
port registers of ``clk`` average 2.161 ns at the slow corner. To balance the chip's tree against the block,
the chip should treat ``clk`` as a sink whose own insertion delay is the mean over all registers. For
timing, the Liberty models apply as they are.

Port budgets
============

Each budget is an external delay against the clock edge at the mean arrival over all registers of its clock
in the routed layout, as sign-off measures it (2.170 ns for ``clk`` at the slow corner, see `Sign-off's
figures`_). The SDC gives that edge as a ``-reference_pin`` at the register nearest the mean. An input
budget is the time after that edge by which the chip delivers the input at our pin. An output budget is
the time that the chip's path after our pin needs before the next edge. Every minimum delay is 0 ns, so an
input may change from the edge on, and the block's outputs do not change before it.
Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF. Clock uncertainty is 0.3 ns for setup and
50 ps for hold, with 5% on-chip variation.

The budgets are the same in every mode, except for the scan ports, which take 45% of the ``clk`` period. The
specification's budgets bind the functional ports in func, capture and mbist and the scan ports in shift,
and sign-off holds the same figures in the other modes.

.. list-table:: Port budgets (maximum external delay, ns)
   :header-rows: 1
   :widths: 38 10 10 22 20

   * - ports
     - clock
     - dir
     - func, capture, mbist (``clk`` 10 ns)
     - shift (``clk`` 40 ns)
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``
     - ``clk``
     - in
     - 4.0
     - 4.0
   * - ``s_axis_tready``
     - ``clk``
     - out
     - 4.0
     - 4.0
   * - ``m_axis_tready``
     - ``clk``
     - in
     - 4.5
     - 4.5
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``
     - ``clk``
     - out
     - 5.0
     - 5.0
   * - ``acm_profile``, ``acm_strobe``
     - ``clk``
     - in
     - 4.5
     - 4.5
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - in
     - 4.5
     - 18.0
   * - ``scan_out``
     - ``clk``
     - out
     - 4.5
     - 18.0
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - in
     - 16.0
     - 16.0
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - out
     - 16.0
     - 16.0
   * - ``jtag_tms``, ``jtag_tdi``
     - ``tck``
     - in
     - 22.5
     - 22.5
   * - ``jtag_tdo``
     - ``tck``
     - out
     - 22.5
     - 22.5

``jtag_tdo`` is launched on the falling edge of ``tck``, so it has 2.5 ns from that edge to the pin. The
reset ports are not budgeted against a clock. Each gets 10 ns from the pin to the flops that it reaches,
with no hold check, in every mode.

Resets
======

Each clock domain has its own active-low reset. It is asserted asynchronously and released through a
two-flop synchronizer on its clock. The synchronizers of ``rst_n`` and ``reg_rst_n`` are bypassed in
test mode, and that of ``trst_n`` is not. The minimum low times are those of the specification
(Gnateater-TM specification, Resets), one period of the reset's clock.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - reset
     - clock
     - minimum low time
     - after the release
   * - ``rst_n``
     - ``clk``
     - 10 ns
     - The core stays in reset for two ``clk`` edges and then runs its initialization pass of 256 cycles.
       Until the pass is over, ``s_axis_tready``, ``m_axis_tvalid`` and ``csr_ack`` are low and
       ``acm_strobe`` is ignored.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 40 ns
     - A request is taken at the fifth or sixth rising edge of ``reg_clk``, so ``csr_req`` may be held high
       from the first cycle after the release.
   * - ``trst_n``
     - ``tck``
     - 50 ns
     - The TAP ignores ``jtag_tms`` for two or three rising edges of ``tck`` and stays in Test-Logic-Reset.
       With ``jtag_tms`` held high for three edges it follows the standard from the fourth.

At power-up the chip must assert all three resets. The clocks may start before or during the resets, and
each must run after its release, because the release goes through its synchronizer. The three can be
released in any order. Traffic can start once ``s_axis_tready`` rises, after the two synchronizer edges and
the 256-cycle pass that follow the release of ``rst_n``. The interface allows the pass up to 1,024 cycles,
so the chip should wait for ``s_axis_tready`` rather than count. A register access made earlier waits for
the pass. After power-up each reset can be used alone, and what it clears is given in the interface
note (Gnateater-TM interface, Resets). A core reset is also the only way back to traffic after BIST.

Test modes
==========

The TAP follows IEEE 1149.1 with a 4-bit instruction register that loads 0001 in Capture-IR, and its
IDCODE is 0x10A7E001. ``jtag_tdo`` has no enable and is driven at all times, 0 outside Shift-IR and
Shift-DR, so the chip must select it rather than share a wire with another TDO. Registers shift least
significant bit first, and a new value takes effect on the falling edge of ``tck`` in Update-DR.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - mode
     - ``clk``
     - how the tester enters it
   * - func
     - 10 ns
     - ``trst_n`` asserted, or Test-Logic-Reset, leaves test mode, run and loop at 0. ``scan_en`` must be
       low, and ``rst_n`` must have been pulsed since any BIST run.
   * - shift
     - 40 ns
     - Reach Test-Logic-Reset, load ``SCAN_MODE`` (0010) and scan its 1-bit register with 1, then return to
       Run-Test/Idle and stop ``tck``. ``scan_en`` is high. ``rst_n`` and ``reg_rst_n`` act on the flops
       directly and must be held high. ``clk`` and ``reg_clk`` are pulsed together from one tester clock.
   * - capture
     - 10 ns
     - As shift, with ``scan_en`` low and ``clk`` pulsed at speed. ``reg_clk`` is pulsed only together with
       a ``clk`` pulse, at most once in 40 ns.
   * - mbist
     - 10 ns
     - With test mode 0 and ``scan_en`` low, and ``rst_n`` released, load ``BIST_RUN`` (0011) and scan its
       2-bit register with run (bit 0) set, and with loop (bit 1) set as well for HTOL and burn-in. Read
       the result with ``BIST_STATUS`` (0100), a 134-bit register holding done, pass, a fail bit per memory
       and each memory's first failing address.

Scan mode ends when its register is scanned with 0, in Test-Logic-Reset, or with ``trst_n``. The 16 chains
run from ``scan_in[i]`` to ``scan_out[i]`` and hold 487 or 488 flops each, so a load takes 488 shift
cycles, 19.52 us at 40 ns (``flow/check_scan.tcl`` on run final_10). The chains and lockup
latches are listed in the test description (Test description, Chains).

BIST starts on a rising edge of run that the core sees after it has seen run at 0 since its last reset. It
then keeps the memories, with ``s_axis_tready`` low and the egress idle, until the next ``rst_n``, because
their contents are lost. Done
rises 20,493 ``clk`` edges after the first edge that sees run, as derived in the specification (Memory
BIST), and the bench measured 20,511 cycles from the first access to done read through the TAP (``+test=mbist``,
run record_101).

Static IR drop
==============

Sign-off's static analysis in run record_101 feeds each rail at its five taps and draws the power of
concurrent BIST, 135 mW in mode mbist at the typical corner (its analysis log gives two digits). That is
averaged over the 5,120 cycles in which all 12 macros are accessed (6,681 to 57,881 ns of ``+test=mbist``).
Concurrent BIST is the heavier case, and our power script gave 136.77 mW for BIST against 95.68 mW for the
sustained traffic workload, 1.43 times (``make power`` on run final_10).

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 26 16 16

   * - rail
     - worst drop
     - at 1.25 times the power
     - worst point (um)
     - limit at 1.25 times
     - run
   * - ``VDD``
     - 8.06 mV, 0.67%
     - 10.08 mV, 0.84%
     - 2,700.72, 960.12
     - 24 mV, 2%
     - record_101
   * - ``VSS``
     - 8.47 mV, 0.71%
     - 10.59 mV, 0.88%
     - 2,776.08, 918.54
     - 24 mV, 2%
     - record_101

The worst points lie at mid-height near the east edge, furthest from the taps on the north and south edges.
The specification gives the whole limit of 24 mV to the block and leaves out the chip's drop from its pads
to our taps (Gnateater-TM specification, Power grid). In the chip the two drops add. At 1.25 times the BIST
power the block takes 44% of that limit on its worse rail. If the chip holds 2% from its pads to the
cells, 13.41 mV (1.12%) is left for the chip's grid up to our taps.

Open and estimated items
========================

Sign-off passed on final_10. Run record_101 (``signoff run --record``) ended in ``SIGNOFF PASS gnateater:
30 passed; not applicable: frozen, rebuilt, levels, record``, with setup +0.398 ns and hold +0.042 ns worst
over every mode and corner. Sign-off does not measure the specification's insertion and skew limits, and
the clock script that does passes both at both corners (run clocks_final_10). Our own scripts also pass on
final_10: the scan check (16 chains of 487 or 488 flops, 159 lockup latches, longest hop 225.9 um), the
scan shift through every chain, the four-state check on the synthesized and final netlists, and the power
comparison above. The release run release_1_0_1 (``signoff run --release`` on final_10, commit 9636dec)
ended in SIGNOFF PASS with 31 checks passed, and run clean_12, one ``make signoff`` from a fresh clone and an
empty build folder, rebuilt final_10 and release 1.1's final database byte for byte (README, Status).

These items are open:

* Releases 1.0.1 and 1.1 keep the register port's front end and constraints in which a core reset can
  load a register access's held fields partly with a new request, shift and capture time ``reg_clk`` as
  a clock unrelated to ``clk``, and ``scan_en`` is held constant in every mode, so its budget times no
  path. Releases 1.0.2 and 1.1.1 (below) carry the mend.
* The chip's IR budget from its pads to our taps, and how the 2% is split between chip and block, are not
  given in our specification and are not known to us.

These figures are estimates or were not checked:

* Power, tap currents and IR drop come from activity of a simulation without cell delays, so glitch power is
  left out. They are at the typical corner. Burn-in runs BIST at 125 C, and no power or IR figure has been
  made at that temperature.
* Sign-off's DRC and LVS take the three SRAM macros as black boxes, the kit's layouts not checked inside,
  and its DRC did not check density (notes of record_101).
* The fast-corner figures use the SRAMs' fast Liberty, which is characterized at -55 C, while the cells' is
  at -40 C.
* ``make views`` on final_10 read every view back in a fresh session and reported a port's arrival, and
  ``flow/check_abstract.tcl`` passed the abstract LEF on its outline, signal pins, supply pins,
  obstructions and the empty TopMetal2.

Releases 1.0.2 and 1.1.1
========================

Releases 1.0.2 and 1.1.1 are releases 1.0.1 and 1.1 with the register port mend: acceptance reads a
``done`` synchronizer that the core reset does not clear, and the mode constraints time ``reg_clk`` and
``clk`` in shift and capture from the tester's one clock, with ``scan_en`` free in shift (Test modes,
above). Each was laid out anew from synthesis, with final databases v102_d and v111_d, and signed off by
so_v102_d and so_v111_e and by the release runs rel_v102 and rel_v111 (README, With the register port
mend).

Their outline, pins, supply taps and top-metal shapes are those of final_10: ``make pin-map`` on each final
database wrote the tables above again, and they differ from them only in the tap currents. The totals are
113.36 mA on VDD and 113.37 mA on VSS (v102_d, rel_v102) and 112.45 mA and 112.44 mA (v111_d, rel_v111),
against 112.88 mA of record_101. Sign-off's static IR analysis read a worst drop of 8.49 mV (0.71%) at
136.05 mW on v102_d and 8.45 mV (0.70%) at 134.93 mW on v111_d.

The clock trees are built anew. Our clock script read insertion delays of 2.591 ns (slow) and 1.217 ns
(fast) with skew of 0.498 ns and 0.316 ns on v102_d, and 2.367 ns and 1.109 ns with 0.372 ns and 0.241 ns
on v111_d. The chains hold 488 or 489 flops, with 124 lockup latches and a longest hop of 234.7 um on v102_d
and 95 latches and 225.5 um on v111_d (``flow/check_scan.tcl``), so a load takes 489 shift cycles, 19.56 us
at 40 ns. The scan shift through every chain and the four-state check passed on both final netlists.

Release 2.0 at 16 groups
========================

Release 2.0 is the same design at 16 groups and 256 queues, in a larger outline of its own. Its ports,
modes, TAP, IDCODE, instructions and register formats are those above, and so are the port budgets and
resets. This section gives what differs, from release 2.0's final database (run g16_j), its sign-off run
so_g16_k, which ended in SIGNOFF PASS, and our scripts on it.

The die of g16_j is 2,855.04 x 1,912.68 um, with the core inset as in release 1.0.1 by 10.08 um on the west
and east and 11.34 um on the north and south. The west and east pins keep their order and move north by
37.8 um with the bank block, and the south pins keep their positions. The supply grid has the same layers,
widths and pitches, and its five taps a rail sit at the same shares of the edges.

.. include:: pin_map_g16.rst
   :end-before: .. supply taps

The tap currents below are those of sign-off's static IR analysis of so_g16_k at the power of concurrent
BIST (143.5 mW), where the worst drop was 9.60 mV (0.80%). At 1.25 times that power it is 12.0 mV, 1.00%
of 1.2 V, against the specification's 24 mV.

.. include:: pin_map_g16.rst
   :start-after: .. supply taps
   :end-before: .. top metals

Clock and test
--------------

The clock enters at the same southwest corner, and the trunk reaches the same regions of the floorplan.
Our clock script on g16_j read an insertion delay of 2.519 ns at the slow corner and 1.139 ns at the fast
corner, with skew of 0.349 ns and 0.174 ns over all 8,736 sinks.

The 16 chains hold 543 flops each, so a load takes 543 shift cycles, 21.72 us at 40 ns. There are 8,688
scan flops, the TAP's 192 flops on ``tck`` are not scanned, and 101 lockup latches sit where a chain
changes clock-tree branch (``flow/check_scan.tcl`` on g16_j, longest hop 207.8 um). The scan shift through
every chain and the four-state check passed on g16_j's final netlist, the latter with ``ID`` 0x474E5402.

BIST runs as in release 1.0.1, since the memories and sequencers are the same. The bench measured 20,511
cycles from the first access to done read through the TAP (``+test=mbist``, run so_g16_k), and the
bench's runs, BIST with a planted fault among them, passed on g16_j's final netlist (gatesim, so_g16_k).
