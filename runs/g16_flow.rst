Release 2.0: the 16-group derivative through the flow
=====================================================

Release 2.0 is revision 2 at ``GROUPS`` = 16, built in ``build/gnateater_g16`` by the released stage
scripts on 7 threads (``make g16-gds``), except where the derivative has a stage script of its own. The
runs below decided its global route. Slack is at the slow corner with the flow's constraints.

``g16_a``: synthesis to the clock tree (commit 4581662)
-------------------------------------------------------

Synthesis gave 47,863 cells besides the 12 macros, and the floorplan stage sized the core at
2,834.88 x 1,890.00 um from them. Placement took 6 min 40 s from synthesis on. The worst placed paths
were the scheduler's pick, ``u_sched.express_queue`` to ``u_queue.deq_queue`` (-0.069 ns) and to the
deficit RAM's address (-0.059 ns). Of the 300 worst ``clk`` paths, 105 lay inside ``u_sched``. The tree
repaired setup to +0.059 ns and hold to +0.022 ns.

.. code-block:: text

   stage cts, corner slow, placement estimate, late arrivals without the SDC's derates at each sink's active edge
   sinks 8734 (flops 8604, lockup latches 98, macro clock pins 32)
   insertion_ns 2.548 (limit 3.000) at scan_lockup_15_117/GATE_N fall
   skew_ns 0.212 (limit 0.600)

The global route of this run was stopped by hand once it was found to run the released script, whose
report names the installed router frees before it writes them (runs/incremental_route_report.rst). The
derivative's routing stages now hold those names (flow/route_report_names.tcl).

``g16_b``: one trapped tie
--------------------------

The first global route ended with one overflowed gcell, and the stage stopped there:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:net701
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (1368.0000, 1620.0000) - (1375.2000, 1627.2000) on Layer -

``net701`` is the tie of ``u_bank2``'s ``A_BM[61]``. The pin (x = 1,373.78 um) lies under the VDD
TopMetal1 strap at x = 1,367.58 to 1,377.58 um, and placement had put its tie under the same strap three
rows up (y = 1,634.2 um). The via stacks from the rails to the strap leave no Metal2 to Metal5 track in the
rows under it, so the global router saw no way out for that net.

``g16_c``: every macro-pin tie at its pin
-----------------------------------------

flow/g16_groute.tcl moved each of the 1,662 ties that drive only one macro's pins into the row next to its
first pin before the route. Legalization moved cells by 22.7 um at most. The route ended with four
overflowed gcells: two in the upper channel west of the seam, where the ties now crowded the pin rows
(capacity 23 and 30, each one over), and two under a strap in the band (capacity 0), whose cells
legalization had shifted there. ``net701`` was still among the congested nets.

``g16_d``: ties moved out from under their pins' straps
-------------------------------------------------------

Only the 577 ties that sit under the same strap as one of their pins now move, sideways to the nearest
side of that strap, and legalization moves cells by 8.1 um at most. The first route had no overflow, and
neither had the two incremental routes after repair.

==================================  ===============  ===============  ===============
 figure                              ``g16_b``        ``g16_c``        ``g16_d``
==================================  ===============  ===============  ===============
 ties moved before the route         0                1,662            577
 overflowed gcells, first route      1                4                0
 WNS, first global route             stopped          stopped          -8.733 ns
 WNS after repair                                                      -0.557 ns
 TNS after repair                                                      -0.936 ns
 worst hold after repair                                               +0.001 ns
 cells                               70,069           70,069           70,639
==================================  ===============  ===============  ===============

The first route of ``g16_d`` read -8.733 ns on the scheduler's refill path, ``u_sched.refill_ceiling`` to
``u_sched.bucket``, whose unbuffered wires (up to 0.33 pF) run from the strip south of the control row
around the deficit RAM to the buckets above it. Repair buffered them. After repair five endpoints missed,
all by wire: the ingress admission path ``u_ingress.admit_queue[5]`` to ``u_ingress.drop_nobuf_inc``
(-0.557 ns, with 0.15 to 0.50 pF on four of its nets), two more ends of that path, and the pick to the
deficit RAM's address and to ``u_queue.deq_queue`` (-0.072 and -0.066 ns). Read on placement parasitics
in a session of its own, the same database met setup by 0.64 ns at every ``clk`` endpoint, so the miss is
in the routes' detours. The detailed route started from here, for the ECO stage to repair on extracted
wires.

``g16_d``: detailed route, ECO and a first sign-off
---------------------------------------------------

The detailed route ended with no violation, and two antenna rounds left none. On extracted wires the ECO
stage found the admission path at -0.606 ns and repaired it to +0.008 ns in its first round, but the
reroute of the changed nets put a new detour on the bank write data to the egress's preemptable FIFO
(-1.068 ns). The second round, which only resizes, left the bucket refill:

==================================  ===============  ===============  ===============
 figure (extracted wires)            before the ECO   first round      second round
==================================  ===============  ===============  ===============
 WNS                                 -0.606 ns        -1.068 ns        -0.530 ns
 TNS                                 -2.469 ns        -87.834 ns       -4.415 ns
 worst hold                          -0.131 ns        +0.020 ns        +0.020 ns
==================================  ===============  ===============  ===============

The refill path starts at ``u_sched.refill_count``, the group being refilled, and selects that group's
rate and burst and its bucket. On this placement 491 of the 512 rate and burst flops lay in the strip
south of the deficit RAM and the buckets north of it, and the select's wires ran round the RAM (one of
0.447 pF behind a buf_4). Two further rounds for the electrical limits could not resize the driver of
the BIST table address bit 4, ``place34825``, a buf_16 that drove the pin buffers of the head, tail and
deficit RAMs from the BIST sequencer at x = 212 um.

Sign-off on this database (run so_g16_d, ``signoff run signoff/gnateater_g16.toml -j 6``, 1 h 0 min)
passed 28 checks, DRC, LVS, antennas, IR, gatesim, mutants and faults among them, and failed three:

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 584 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst pin_buffer_u_head_ram_u_macro_B_BIST_ADDR_4_/A 2.997 ns (at most 2.507)
   FAIL  slack        81 of 84 items passed, 598 s
           fail setup/func/slow_1p08V_125C: -0.31153 ns (at least 0), u_sched.refill_count[5]_reg/Q to u_sched.refill_sum[23]_reg/D; 8 of 19508 endpoints miss, by 1.245 ns in all
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 2941 s
           error run: runs/signoff.csv has no row for gnateater_g16: run once with --record, and commit it
   SIGNOFF FAIL gnateater_g16 (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels

Its other figures: hold +0.043 ns at the fast corner, IR drop 0.81% (9.76 mV) at 143.6 mW of BIST power,
clock latency 2.308 ns and skew 0.382 ns by sign-off's measure, 71,486 placed cells. The record check
asks for the figures of a run made with ``--record``, which the release run will give.

Two fixes followed, each in a script of the derivative's own. The macro stage keeps the strip east of
the south pins free of cells (flow/g16_macros.tcl), so that the group registers are placed with the
buckets and the refill. The ECO gives a driver that is already the strongest cell a buf_8 for its loads
more than 400 um away (flow/g16_eco.tcl).

``g16_e``: the strip kept free
------------------------------

With the strip east of the south pins blocked, placement read +0.034 ns with ideal clocks (g16_a
-0.069 ns), the tree +0.056 ns and +0.039 ns hold, and the first global route -5.328 ns (g16_d
-8.733 ns), with no overflow in any of its three routes. After repair the worst path was the BIST enable
``u_mbist.bist_active`` to the egress's output words (-0.305 ns, TNS -5.639 ns), whose reroute after hold
repair had lengthened it. Repair before that reroute had read +0.017 ns.

The detailed route stage then stopped in its first antenna repair, after 624 diodes:

.. code-block:: text

   [INFO GRT-0015] Inserted 624 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The released stage does not let that incremental route leave congestion, which the ECO's antenna rounds
do (``grt::set_allow_congestion 1``), and the detailed route that follows clears it. flow/g16_droute.tcl
is the released stage with that setting, and the run went on from the detailed route.

The second attempt, with congestion allowed, stopped at the same point with the same error, in the
second iteration of the first repair (624 diodes, then 8). flow/g16_droute.tcl now repairs one iteration
a round, as the ECO does, for up to three rounds, with a detailed route after each. That third attempt
started from the global route of g16_e and ended with a routed database. Its rounds left 241, 29, 4 and
then 1 net over the antenna ratio (624, 68 and 10 diodes), and the last one is left to the ECO's antenna
rounds. On global-route parasitics the routed database reads setup -0.284 ns (TNS -4.675 ns) and hold
-0.037 ns, against -0.551 ns and -0.151 ns for g16_d. Its ECO stage had started, and had not ended, when
this record was written.

Our scripts on g16_d
--------------------

Run with ``make GIVEN_DB=1 DESIGN=g16/design.json OUT=build/gnateater_g16`` on g16_d's final database
(``clock-report``, ``check-scan``, ``scan-shift``, ``xcheck`` with ``XCHECK_ID=474E5402``, ``power``), and
``tests/saturation/run.sh`` on its final netlist:

.. code-block:: text

   insertion_ns 2.567 (limit 3.000) at u_tail_ram.a_rdata[15]_reg/CLK rise       (slow)
   skew_ns 0.387 (limit 0.600)
   insertion_ns 1.192 (limit 3.000) at u_ingress.snap_limit[3]_reg/CLK rise      (fast)
   skew_ns 0.228 (limit 0.600)
   check_scan: every rule passed on build/gnateater_g16/final.odb
   SCAN SHIFT PASS: 16 chains of up to 543 flops, 607 shifts
   XCHECK PASS: s_axis_tready, m_axis_tvalid, csr_ack, jtag_tdo and scan_out known after reset and flush
   BIST     +test=mbist     4481.0 to 55681.0     mbist        145.02      0.0204      65.56    145.04
   traffic  +test=workload  15681.0 to 377801.0   func         104.01      0.0207      21.99    104.03
   PASS: BIST is 1.39 times traffic, and sign-off's power and IR checks run on it
   SATURATION PASS

The four-state check passed on the synthesized netlist as well. The worst extracted path of each mode of
so_g16_d is in runs/paths_so_g16_d.txt (``make path-excerpts``).
