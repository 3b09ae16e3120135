Register port reset crossing and tester clocks: releases 1.0.2, 1.1.1 and 2.0
==============================================================================

Three faults of commit c86aaa7 lay in the register port's front end and in the mode constraints, so every
release carried them. This record covers the change and the layouts that carry it: release 2.0 (run
g16_f), release 1.0.2 (release 1.0.1 with the change, run v102_a) and release 1.1.1 (release 1.1 with the
change, run v111_a). Each was laid out anew from synthesis, on the stage scripts that the plan names.

Acceptance and the core reset
-----------------------------

The front end took a new request on ``accept``, which read ``done_seen``. The core reset clears that
synchronizer at once, so a reset that fell between ``reg_clk`` edges, while ``done_seen`` still held a
late-resolved 1, raised ``accept`` between edges. ``active``, ``request`` and the 49 held-field flops have no
reset, and each of them could then take the load enable either way.

eco/csr_accept.patch gives acceptance a second ``done`` synchronizer, ``u_done_accept_sync``, that only
``reg_rst_n`` clears. The answering synchronizer and its clear by the core reset stay as they were.
tests/reset_crossing drives two back-to-back writes from a host that answers each level 2 ns after it
changes, holds ``u_done_sync``'s first stage one edge late after the first write, and asserts ``rst_n``
for 10 ns between two ``reg_clk`` edges in the cycle in which ``engaged_seen`` is 0 and ``done_seen`` is 1:

.. code-block:: text

   released rtl/ (tests/reset_crossing/bad.sh)
   FAIL accept changed to 1 at 717.000 ns, between reg_clk edges
   FAIL reset crossing: 1 errors

   build/gnateater_g16/src, build/gnateater_v102/src, build/gnateater_v111/src
   PASS reset crossing: the held fields loaded only at reg_clk edges, access B taken whole

The sign-off bench passed on all three patched sources, 17 of 17 items (``--only lock,design,bench``).

Tester clocks and scan enable
-----------------------------

constraints/tester_clock holds the mode files of the three designs. In shift and capture ``reg_clk`` and
``clk`` are timed from one edge with no exception between them, and in shift ``scan_en`` is free. The
flow reads the same timing (``FLOW_SDC``), so its hold repair sees the 50 endpoints from ``reg_clk`` to
``clk``. ``signoff run signoff/gnateater_v111.toml --early`` on v111_a's placement passed sdc (40 of 40),
constrained (33 of 33) and exceptions (3 of 3).

On g16_f's clock tree database the flow's timing read, on placement parasitics:

.. code-block:: text

   min paths from reg_clk to clk, slow corner (hold)
   u_csr.reg_addr[15]_reg/D (sg13g2_sdfrbpq_1)    1.934    2.318    0.384 (MET)
   min paths from reg_clk to clk, fast corner (hold)
   u_csr.reg_addr[10]_reg/D (sg13g2_sdfrbpq_1)    0.882    0.996    0.114 (MET)

Hold repair put three ``sg13g2_dlygate4sd3_1`` on each of these paths. flow/mode_report.tcl
(``make timing-report``) lists these paths and those from ``scan_en`` for shift and capture. In shift,
on the same database at the slow corner, ``scan_en`` reached its farthest SCE pin 4.4 ns after the port,
with 16.5 ns of setup slack against its 18 ns budget.

The three layouts
-----------------

Each design was built from synthesis in its own folder: ``make g16-gds`` (7 threads), ``make v102-gds`` and
``make v111-gds`` (8 threads), at commits c1d5f9c to this record's. Release 2.0 ran its own stage scripts
(flow/g16_*.tcl). Releases 1.0.2 and 1.1.1 ran the released scripts up to the global route. v111_a's
released detailed route stage stopped in its first antenna repair, as g16_e's had:

.. code-block:: text

   [INFO GRT-0015] Inserted 1 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So both now take release 2.0's detailed route and ECO stages (flow/g16_droute.tcl, flow/g16_eco.tcl), and
v111_a went on from its global route. A first attempt with release 2.0's global route stage as well
crashed in the rebuffer-chain removal after setup repair (signal 11 in ``grt::GlobalRouter::removeNet``
under ``remove_buffers``), and the released global route stage was kept. Slack is at the slow corner with
the flow's constraints, on the stage's own parasitics (extracted from the ECO stage on).

==========================  ===============  ===============  ===============
 figure                      g16_f            v102_a           v111_a
==========================  ===============  ===============  ===============
 cells after synthesis       47,998           41,056           40,985
 placement WNS               -0.095 ns        -0.013 ns        +0.034 ns
 clock tree WNS, hold        +0.051, +0.043   +0.086, +0.030   +0.072, +0.042
 global route WNS (TNS)      -0.790 (-22.8)   -0.679 (-7.8)    -0.941 (-23.4)
 overflow                    0                0                0
 detailed route WNS          -0.778 ns        -0.602 ns        -0.977 ns
 extracted, before the ECO   -0.724 ns        -0.113 ns        -0.406 ns
 after ECO round 1           -0.984 ns        -0.550 ns        -0.735 ns
 after ECO round 2           -0.579 ns        -0.415 ns        -0.269 ns
 ECO stage's last figure     -0.551 ns        -0.389 ns        -0.305 ns
==========================  ===============  ===============  ===============

The worst paths differ by design. In g16_f the scheduler's pick, ``u_sched.preempt_queue`` to the deficit
RAM's address and to ``u_queue.deq_queue``, missed from the global route on (-0.790 ns), and after the
ECO's reroutes the buffer's read word, ``u_buffer.stage_word[0]`` to the express FIFO's data, led with
long wires behind small drivers (a buf_2 on 0.458 pF, a nand3_1 on 0.130 pF). In v102_a the tail RAM's
read data to the deficit RAM's address led (-0.602 ns). In v111_a the bank read data to the preemptable
FIFO led (``u_bank6.rdata[21]``), and the global route's report, written after the stage, named three
gcells one track over at x = 1,440 um, y = 1,101 to 1,152 um, between the banks' two columns, with the
read data of banks 4 and 6 among their nets.

Every ECO stage followed one pattern. Its first round repaired on extracted wires to a positive estimate,
and the reroute of the changed nets then put detours on nets through the banks' channels, so that the
extracted figure after the round was worse than before the stage. The second round, which only resizes,
recovered part of it. Release 1.0.1's clean rebuild (clean_12) met setup at +0.398 ns on the released
scripts, from a global route at +0.013 ns (groute_8). These runs' global routes read -0.68 to -0.94 ns,
and what made them worse than release 1.0.1's was not traced.

Sign-off
--------

Each final database was signed off with ``signoff run --record`` in a folder of its own (so_g16_f,
so_v102_a, so_v111_a, 5 cores each, beside one another).

.. code-block:: text

   so_g16_f
   FAIL  crossings    16 of 17 items passed
           fail unlisted/shift: 3935 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
           u_port_reset.second_stage_reg (reg_clk), rst_n (asynchronous) to u_csr.u_done_sync.q_reg (reg_clk), ...
   FAIL  clocks       40 of 44 items passed
           fail slew/func/typ_1p20V_25C: 160.11 ps (at most 150), u_tap.instruction[3]_reg/CLK; 8 of 8981 pins over
   OPEN  electrical   33 of 37 items passed
           fail slew/func/slow_1p08V_125C: 8 pins over; worst pin_buffer_u_tail_ram_u_macro_B_BIST_ADDR_2_/A 2.598 ns (at most 2.507)
   OPEN  slack        81 of 84 items passed
           fail setup/func/slow_1p08V_125C: -0.39743 ns (at least 0), u_buffer.stage_word[0]_reg/Q to
           u_egress.u_express_fifo.data_store[2][52]_reg/D; 102 of 19514 endpoints miss, by 13.14 ns in all
           fail setup/mbist/slow_1p08V_125C: -0.11683 ns (at least 0), u_mbist.u_bank_march.check_value_reg/Q to
           u_mbist.g_bank_collar[0].u_collar.fail_addr[2]_reg/D; 16 of 18660 endpoints miss
   SIGNOFF FAIL gnateater_g16 (not signed off): 26 passed; failed: crossings, clocks, record; open: slack, electrical

With ``scan_en`` free in shift, the crossings check searched shift's functional paths, where test mode
passes the reset ports straight through the synchronizers as in capture. The configuration's entry for
that case now names shift as well as capture, and ``signoff run --only crossings`` then passed 17 of 17
(so_g16_f_crossings). The record check failed only because its pending row was still listed; the run
wrote its 27 figures to runs/signoff.csv.

The clock-pin slew at the typical corner fails in all three designs on the same 8 pins: the TAP's
falling-edge flops (``test_mode``, ``run``, ``loop``, ``jtag_tdo`` and ``instruction[3:0]``). On v102_a their
clock net ``_00558_`` is driven by the ``sg13g2_inv_1`` that synthesis put in for the falling edge, which no
stage of the flow resizes, and it read 154.9 ps (so_v102_a), 160.78 ps (so_v111_a) and 160.11 ps
(so_g16_f) against 150 ps. g16_d and the releases had passed with the same inverter, so it has no
margin, and where placement spreads the eight flops the slew crosses the limit. Hold, IR drop (0.80% at 143.4 mW), DRC, LVS, gatesim,
mutants and faults passed on g16_f.

.. code-block:: text

   so_v111_a
   FAIL  slack        79 of 84 items passed
           fail setup/func/slow_1p08V_125C: -0.11505 ns (at least 0), u_buffer.stage_word[0]_reg/Q to
           u_egress.u_preempt_fifo.data_store[4][16]_reg/D; 28 of 17735 endpoints miss, by 1.634 ns in all
           fail hold/func/fast_1p32V_m40C: -0.001186 ns (at least 0), u_tail_ram.b_rdata[18]_reg/Q to
           u_tail_ram.u_macro/B_DIN[18]; 1 of 17710 endpoints miss
   FAIL  clocks       40 of 44 items passed
           fail slew/func/typ_1p20V_25C: 160.78 ps (at most 150), u_tap.instruction[1]_reg/CLK; 8 of 8096 pins over
   SIGNOFF FAIL gnateater_v111 (not signed off): 28 passed; failed: slack, clocks

   so_v102_a
   FAIL  slack        78 of 84 items passed
           fail setup/func/slow_1p08V_125C: -0.25662 ns (at least 0), u_buffer.stage_word[0]_reg/Q to
           u_egress.u_preempt_fifo.data_store[25][21]_reg/D; 17 of 17764 endpoints miss, by 1.921 ns in all
           fail hold/func/fast_1p32V_m40C: -0.002889 ns (at least 0), u_ingress.g_stage[1].g_word[0].value[9]_reg/Q
           to u_bank0.u_macro/A_DIN[9]; 1 of 17739 endpoints miss
           fail setup/mbist/slow_1p08V_125C: -0.00846 ns (at least 0), u_csr.reg_addr[9]_reg/Q to
           u_sched.reg_rdata[8]_reg/D; 1 of 16910 endpoints miss
   FAIL  clocks       40 of 44 items passed
           fail slew/func/typ_1p20V_25C: 154.9 ps (at most 150), u_tap.jtag_tdo_reg/CLK; 8 of 8125 pins over
   SIGNOFF FAIL gnateater_v102 (not signed off): 28 passed; failed: slack, clocks

Both passed electrical (37 of 37), crossings (17 of 17, with shift in the test-mode reset entry), IR
(0.70% and 0.71% at the worse rail), LVS, DRC, gatesim (24 of 24), mutants and faults (4 of 4 in v111_a,
2 of 2 in v102_a, which has no saturation bench). Their
worst setup path is the one that g16_f ends on, the buffer's read word ``u_buffer.stage_word[0]`` to the
egress FIFOs' data, which sign-off reads better than the ECO stage's own extraction did (-0.115 against
-0.305 ns, -0.257 against -0.389 ns).

Our scripts
-----------

On the final databases, with the mended designs' mode files (``MODE_SDC=constraints/tester_clock``):

=======================================  ====================  ====================  ====================
 script                                   v102_a                v111_a                g16_f
=======================================  ====================  ====================  ====================
 clock, slow: insertion, skew             2.591, 0.493 ns       2.365, 0.361 ns       2.519, 0.326 ns
 clock, fast: insertion, skew             1.217, 0.315 ns       1.110, 0.237 ns       1.147, 0.175 ns
 check-scan                               PASS, 124 lockups     PASS, 95 lockups      PASS, 101 lockups
 longest hop                              234.7 um              225.5 um              207.8 um
 scan shift                               PASS, 553 shifts      PASS, 553 shifts      PASS, 607 shifts
 four-state check (XCHECK)                PASS                  PASS, 0x474E5402      PASS, 0x474E5402
=======================================  ====================  ====================  ====================

The views, the power script and the saturation bench were not run on these databases. The mode report
on g16_f's final database, extracted, read in shift +0.579 ns setup and +0.149 ns hold at the slow
corner, and in capture -0.551 ns setup at the slow corner and +0.033 ns hold at the fast one. The paths
between the clocks met:

.. code-block:: text

   capture, fast, min paths from reg_clk to clk
   u_csr.reg_addr[0]_reg/D (sg13g2_sdfrbpq_1)    1.064    1.114    0.050 (MET)
   shift, slow, min paths from reg_clk to clk
   u_csr.reg_wdata[3]_reg/D (sg13g2_sdfrbpq_1)    2.287    2.646    0.360 (MET)
   shift, slow, max path from scan_en
   Endpoint: u_egress.u_preempt_fifo.data_store[24][8]_reg
     18.000   20.386 ^ input external delay
              24.659   data arrival time
              16.548   slack (MET)

So ``scan_en`` must settle at the port 5.5 ns before the next tester clock edge (40 - 18 - 16.55 ns),
which the test description gives.

The ECO in place: runs v102_b, v111_b and g16_g
-----------------------------------------------

The three designs were built again from synthesis at commit 7f1cb75, each on its released thread
count. Every stage up to the detailed route gave the same figures as v102_a, v111_a and g16_f, to the
last digit (cells, placement, tree, global and detailed route, and the extracted slack before the ECO).
v111_b's first detailed route was killed by the kernel's out-of-memory handler while three detailed
routes ran side by side (18.9 GB for that session alone after its antenna rounds), and was run again
beside one ECO stage.

flow/g16_eco.tcl was then changed, and only the ECO stage ran again:

- Only new and resized cells are legalized; every other cell is LOCKED around ``detailed_placement``.
- Setup repair only resizes and swaps pins; repair_design, the electrical repair and hold repair add
  buffers. Timing rounds repeat while the extracted slack improves, at most three.
- The inverter that clocks the TAP's falling-edge flops is made an ``sg13g2_inv_4`` (on v102_b it was
  ``_65316_`` on net ``_00558_``, the only clock driver of drive 1 or 2 outside the tree).
- The electrical checks of the rounds hold the slew limit at 2.256 ns, 90% of the library's 2.507 ns.
- ``sg13g2_buf_2`` and the delay cells are kept out of repair_design and setup repair; the delay cells
  are free for hold repair alone.
- On the extracted wires, after the round's repair_design, every driver with over 0.6 ns of output slew
  on a path under 0.1 ns of setup slack is made stronger, and one that has no stronger cell takes a
  ``sg13g2_buf_8`` beside it for its loads.

Each attempt's first round, on the round's own extraction at the slow corner (setup) and the fast one
(hold):

.. code-block:: text

   design  attempt (commit)                                           nets rerouted  setup    hold
   v102    before the ECO (extracted)                                                -0.113   -0.010
   v102    old ECO, round 1 (v102_a, 7f1cb75)                                        -0.550
   v102    locked placement, resizing only, buf_2 allowed (see below)  240           -0.337   -0.216
   v102    and buf_2 kept out: repair_design took dlygate4sd3_1 (ad06a38)            -1.370   +0.028
   v102    and the delay cells kept out (e729c8a)                      258           -0.421   +0.034
   v102    and the slow stages resized or buffered (c446957)           278           -0.143   -0.255
   v111    before the ECO (extracted)                                                -0.406   -0.033
   v111    old ECO, round 1 (v111_a, 7f1cb75)                                        -0.735
   v111    the slow stages resized or buffered (c446957)               349           -0.301   +0.018
   g16     before the ECO (extracted)                                                -0.724   -0.032
   g16     old ECO, round 1 (g16_f, 7f1cb75)                                         -0.984
   g16     the slow stages resized or buffered (c446957)               465           -0.286   +0.038

The first attempt ran from a working copy of ad06a38 that kept only ``sg13g2_buf_1`` out and ran
repair_design in the first round alone; it was not committed.

The first attempt died in its second round with EST-0104 (inconsistent parasitics state), because
that round resized drivers before repair_design; repair_design now opens every round. The attempt that
resized the slow stages ahead of repair_design (df2569a) stopped the same way in all three designs, and
they now follow it.

What the rounds showed:

- Setup repair on the extracted wires reads a resized cell's nets from placement estimates. In the
  fourth row it resized 6 cells and read +0.107 ns, and the round's extraction read -0.421 ns on
  ``u_buffer.stage_word[0]`` to ``u_egress.u_preempt_fifo.data_store[25][21]``: the flop of drive 1 on
  0.230 pF (1.45 ns of slew), a buf_2 on 0.393 pF and the nand3_1 behind it (1.25 and 0.75 ns). Resizing
  the slow stages on the extracted wires took that path off the top of the list.
- In v102_b's last attempt, after the first round, every ``clk`` path met setup (+0.019 ns, ``scan_en`` to
  an SCE pin of the scheduler). The worst setup path, -0.143 ns, runs from ``scan_en`` to the SCE pin of
  ``u_csr.csr_rdata[21]``, a ``reg_clk`` flop: the flow's constraints time ``scan_en`` from the 10 ns
  core clock's mean arrival, 1.9 ns later than ``reg_clk``'s, where shift gives it 40 ns. The worst hold
  is a bank's data pin, ``u_ingress.g_stage[1].g_word[0].value[9]`` to
  ``u_bank1.u_macro/A_DIN[9]``, -0.255 ns at the fast corner. The data arrived as before (1.442 ns on
  the routed database's extraction, 1.449 ns after the round), but the bank's clock came 0.364 ns later
  (``u_bank1.u_macro/A_CLK`` at 0.957 ns, then 1.321 ns). The net from ``clock_tap_upper`` to the
  banks' balance chains read 0.162 pF on the routed database and 0.416 pF after the round, and the wire
  to ``clock_balance_14`` added 0.36 ns. No cell of that net changed: each reroute of the ECO destroys
  and routes again the wires of every net with the tree's non-default rule (flow/reroute.tcl), and this
  one came back on a detour. The query ran in a session of its own on v102_b's routed database with a
  fresh extraction at the fast corner's scale.
- v111_b's first round gained 0.105 ns of setup, where the old first round lost 0.329 ns, and g16_g's
  gained 0.438 ns (-0.724 to -0.286 ns, TNS -5.846 ns), where the old one lost 0.260 ns. g16_g's worst
  path after it is again ``u_buffer.stage_word[0]`` to the egress FIFOs' data (bit 49).

At c446957 the second round met setup and hold on the ECO's own extraction in both designs that reached
it, so each left its timing rounds there:

.. code-block:: text

   design  round  nets rerouted  slow stages resized  setup (TNS)         hold
   v111_b  2       97            29                   +0.113 ns (0.000)   +0.034 ns
   g16_g   2       84             8                   +0.102 ns (0.000)   +0.038 ns

g16_g then had one pin over the ECO's slew limit of 2.256 ns, and its electrical round made
``u_bank4.rdata[17]_reg`` an ``sg13g2_sdfrbpq_2``; the stage's last figures were +0.102 ns setup and
+0.038 ns hold (v111_b: +0.113 and +0.034 ns). These
figures are the flow's, on its own extraction with capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one; sign-off extracts on its own.

Neither stage saved its database. OpenROAD reads its script as it runs, and flow/g16_eco.tcl was
changed (ed60e1a) while both sessions ran c446957's. v111_b's session passed its patch check
(41,498 nets with patches after the stage, 41,356 before) and then stopped on a line of the changed file
(``invalid command name ".6"``) before ``save_stage``; g16_g's stopped the same way. Both ECO stages must
run again, and no script of a running stage may be changed.

v102_b's ECO was started again at ed60e1a, whose rounds keep the wires of the tree's nets after the
detour above. Its first round read -0.019 ns setup and +0.016 ns hold (TNS -0.127 ns), where the same
round that routed the tree's nets again read -0.143 and -0.255 ns. Both worst setup paths start at
``scan_en``: -0.019 ns into a ``reg_clk`` flop's SCE pin and -0.001 ns into a ``clk`` one, in the flow's
timing of ``scan_en`` from the core clock. The round's extraction found no open tree net. Its second round
was running when this record was written.

The ECO at ed60e1a: runs v102_c, v111_c and g16_h
-------------------------------------------------

The ECO stage of ed60e1a ran on the detailed routes of v102_b, v111_b and g16_g, each at 5 cores. v102_c's
first round is the one recorded above as v102_b's at ed60e1a. On each round's own extraction, setup at
the slow corner and hold at the fast one:

.. code-block:: text

   run     round               setup (TNS)          hold      cells   area um2   nets rerouted
   v102_c  before the ECO      -0.113 (-0.196)      -0.010
   v102_c  1                   -0.019 (-0.127)      +0.016    62038   1040248    278
   v102_c  2                   +0.008 (0.000)       +0.016    62071   1040618     45
   v111_c  before the ECO      -0.406 (-5.318)      -0.033
   v111_c  1                   -0.280 (-8.554)      -0.051    61540   1034994    349
   v111_c  2                   +0.131 (0.000)       +0.036    61565   1035554     81
   g16_h   before the ECO      -0.724 (-24.995)     -0.032
   g16_h   1                   -0.184 (-2.703)      -0.111    71923   1190477    465
   g16_h   2                   +0.114 (0.000)       +0.031    71974   1191184     84
   g16_h   electrical round    +0.114 (0.000)       +0.031            1191215

v111_c's first round left -0.051 ns of hold on a path of the scan chain into an SCD pin, which the second
round's hold repair closed. The first round made the clock inverter of the TAP's falling-edge flops an
``sg13g2_inv_4`` in each design (v111_c: ``_65172_``).

The reconnect stage then found tree nets open after the ECO in every design: 12 in v102_c, 15 in v111_c
and 13 in g16_h, each with the pins it had in droute.odb, and restored them from there. The nets in
violation with a restored wire (v102_c: ``clock_tap_east_feed_2_out``; v111_c:
``u_egress.u_preempt_fifo.size_store[32]``; g16_h: ``net30406``, ``_23133_`` and ``net36133``) were
routed again, and the second pass found no open net. The released reconnect stage stopped on v111_c
with ``invalid command name "NULL"``: it looked the flattened name up without the backslashes that the
database keeps before its brackets (``size_store\[32\]``). flow/g16_reconnect.tcl, the stage of these
three designs, looks every name up in the database's own form (1d18b81).

``signoff run --only slack,clocks,electrical``, each in a folder of its own, on the three final
databases: every check passed, and each run failed only its record items, since the pending rows of
v102_a, v111_a and g16_f were still listed.

.. code-block:: text

   run              setup, slow   hold, fast
   so_v102_c_timing +0.154 ns     +0.062 ns
   so_v111_c_timing +0.158 ns     +0.049 ns
   so_g16_h_timing  +0.340 ns     +0.058 ns

The clock-pin slew of the TAP's tree and the BIST address slew of g16_f passed in all three. The full
run on v102_c (so_v102_c) failed its antenna check on two Metal3 nets, ``net28970`` at ``_60887_/A2``
(ratio 635.51) and ``net28974`` at ``pin_buffer_u_bank2_u_macro_A_BIST_ADDR_1_/A`` (267.41), against
200. The ECO's second round had repaired antennas three times (5, 4 and 2 nets over the ratio) and
did not check the last repair again. The reconnect stage now checks the antenna rule once every net is
whole, and while a net is over the ratio it repairs it and routes again (50d282e). The full runs on
v111_c and g16_h had passed every check that they had reached (27 and 16) when the machine was
replaced, and every database of these runs was lost with its build folder.

Rebuilt from synthesis: runs v102_d, v111_d and g16_i
-----------------------------------------------------

The three designs were built again from synthesis at 50d282e in an empty build folder, side by side
(``make v102-gds``, ``make v111-gds`` and ``make g16-gds`` at their released thread counts, each held to
5 cores by ``taskset`` at first). Every stage that has run repeated the earlier runs' figures:

.. code-block:: text

   run     detailed route WNS   ECO round 1 (setup, hold)   ECO round 2 (setup, hold)
   v111_d  -0.977 ns            -0.280, -0.051 ns           +0.131, +0.036 ns
   v102_d  -0.602 ns            -0.019, +0.016 ns

v111_d's reconnect stage found the same 15 open tree nets as v111_c and routed
``u_egress.u_preempt_fifo.size_store[32]`` again. Its second pass found no open net, no net in
violation with a restored wire, and no net over the antenna ratio, so the antenna repair of 50d282e
did nothing there. Its reconnect.odb, final.odb, final.v and final.def are byte for byte those of
v111_c (SHA-256 bb938a63..., cd17d9ce..., 0a16c2b3..., 58a25d8c...), so the sign-off figures of v111_c
above belong to the same database.

Three detailed routes side by side did not fit in 48 GB. v111_d's stage reached 19.3 GB in its last
iterations, before its antenna rounds, and v102_d's 16.7 GB. v102_d's stage was stopped (SIGSTOP) for
the rest of v111_d's, and with 1.17 GB left a guard ended g16_i's detailed route, the latest of the
three, before the kernel could pick another. g16_i's detailed route was started again once both others
had ended, at the lowest priority beside the ECO stages.

``bash tests/run.sh`` at 50d282e, beside these runs: 26 passed, 0 failed.

Sign-off of v102_d and v111_d, and g16_i's detailed route lost: run g16_j
--------------------------------------------------------------------------

The build folder of v102_d, v111_d and g16_i was kept, and the checkout was laid anew at 92c62fa. so_v111_d, the first full run on v111_d, had ended with the earlier session before its last checks.
``make v102-gds`` ran v102_d's reconnect stage again from eco.odb, since the earlier session had ended
inside it. Pass 0 restored the same 12 tree nets and routed ``clock_tap_east_feed_2_out`` again. From
pass 1 on no net was open and none in violation with a restored wire, and the antenna check read:

.. code-block:: text

   pass  nets over the ratio                                          diodes inserted
   1     net28970 (the two pins that so_v102_c named)                 2
   2     bank_wdata[314] at place25982/A (261.06 on Metal3)           2
   3     bank_wdata[316] at place25980/A, net25981 at a bank DIN buffer  4
   4     none

Each pass's route destroys and routes again the 23 nets with the tree's non-default rule (flow/reroute.tcl),
and its first iteration began with 498 violations in pass 3, so each route moves wires of nets that
were not repaired: the routes of passes 1 and 2 each put other nets over the ratio. The loop ends at the fifth
pass with an error, and v102_d ended in its fourth. The final stage and the GDS followed.

The antenna row of release 1.0.2 was taken off signoff/pending, and the two full runs were started
side by side at ``-j 4`` each, beside g16_i's detailed route:

.. code-block:: text

   run        database  verdict                                    setup, slow   hold, fast   power
   so_v102_d  v102_d    SIGNOFF PASS gnateater_v102: 30 passed     +0.153 ns     +0.062 ns    136.05 mW
   so_v111_e  v111_d    SIGNOFF PASS gnateater_v111: 30 passed     +0.158 ns     +0.049 ns    134.93 mW

In both, not applicable: frozen, rebuilt, levels and record (each run wrote its 27 figures to
runs/signoff.csv). Every check passed: lock, design, size, structure, placement, equiv, crossings 17
of 17, antenna, grid, power, bench 17 of 17, ir, routing, parasitics, electrical 37 of 37, slack 84
of 84, corners, lvs 12 of 12, rtl, macros, exceptions, clocks 44 of 44, constrained, sdc, coverage,
gatesim 24 of 24, drc 3 of 3 (density was not checked, as the run notes), mutants, goals and faults
(4 of 4 items in so_v111_e, 2 of 2 in so_v102_d). The mutants check's one survivor is the released
RTL's ``u_buffer.list_tail[1]`` (doc/test.rst). Each run took about 2 h 13 min. The worst paths of each
mode are in runs/paths_so_v102_d.txt and runs/paths_so_v111_e.txt (``make path-excerpts``).

Own scripts on v102_d (``make v102-own``): core clock insertion 2.591 ns slow and 1.217 ns fast, skew
0.498 and 0.316 ns (CLOCK PASS); check-scan passed every rule, 16 chains of 488 or 489 flops with 124
lockup latches and a longest hop of 234.7 um; SCAN SHIFT PASS (553 shifts); XCHECK PASS on the
synthesized and the final netlist; power at the typical corner 137.39 mW in BIST against 96.41 mW of
traffic (1.43 times).

g16_i's detailed route, started again at 07:56 at 7 threads, was ended by the kernel's out-of-memory
killer at 10:05 in its first antenna round (17.6 GB resident), while the two sign-off runs (about 7 GB
for each run's own process, and 2 to 3.6 GB for each DRC deck) and v102_d's own scripts ran beside it.
It was started again at 10:23 as run g16_j, with the sign-off processes given a higher out-of-memory
score than the route. A detailed route at this size needs about 19 GB; two sign-off runs and one route
are more than 48 GB can hold at their peaks. g16_j's detailed route ended at 12:40 with g16_g's
figures (droute.summary.txt: -0.778 ns setup, -22.277 ns TNS, +0.033 ns hold, 71,670 cells,
1,186,309 um2), after antenna rounds of 48, 12 and 4 nets, and its ECO stage began. The ECO's
starting point (-0.724 ns setup, -24.995 ns TNS, -0.032 ns hold) and its first round (-0.184 ns,
-2.703 ns, -0.111 ns hold, 71,923 cells, 1,190,477 um2, 465 nets routed again) are g16_h's, and so
are its second round (+0.114 ns, 0.000 ns, +0.031 ns hold, 71,974 cells, 84 nets routed again) and its
electrical round (+0.114 ns, +0.031 ns, 1,191,215 um2). The ECO stage ended at 14:35. The reconnect
stage restored the 13 tree nets that it had restored on g16_h and routed ``net30406``, ``_23133_`` and
``net36133`` again; its pass 1 found no open net, no net in violation with a restored wire and no net
over the antenna ratio. The final stage and the GDS followed (final.odb SHA-256 ea4607ca...).

so_g16_j_timing (``--only slack,clocks,electrical``, -j 14, 8 minutes) on g16_j: setup +0.340 ns, hold
+0.058 ns, every clock and electrical item passed; the only failures were the pending rows of so_g16_f,
"nothing fails under the pending row" for each of slack, clocks and electrical. signoff/pending, which
held only those three rows, was removed.

Sign-off of release 2.0: so_g16_k, and the release runs of all three
---------------------------------------------------------------------

The build folder of the previous session was kept, and the checkout was laid anew at 62fd1c0. so_g16_j
had ended with that session after 26 checks had passed and none had failed; its lvs, drc, faults,
goals and record had not ended. Nothing in the build was redone: ``make g16-picture`` and ``make g16-own``
found every stage's key unchanged and ran only their own steps.

so_g16_k (``signoff run signoff/gnateater_g16.toml --record``, -j 14, at 62fd1c0, 16:46 to 18:45) on
g16_j ended in ``SIGNOFF PASS gnateater_g16: 30 passed; not applicable: frozen, rebuilt, levels,
record``. Its figures: setup +0.340 ns at the slow corner, hold +0.058 ns at the fast corner, power
143.47 mW on ``+test=mbist`` at the typical corner, static drop 0.749% on VDD and 0.800% on VSS (9.60 mV),
47,986 cells after synthesis, 1,191,215 um2 of cells, 5.91 m of wire. Its DRC was the last check to end,
at 6,855 s, and noted that density was not checked. runs/paths_so_g16_k.txt holds its worst paths
(``make path-excerpts``).

The release runs (``signoff run signoff/gnateater_NAME.toml --release``) judged the same databases and
compared their figures with runs/signoff.csv (record, 29 of 29 items each):

=========  ==========  =========  ===========  ==========================================================
run        database    commit     -j, time     verdict
=========  ==========  =========  ===========  ==========================================================
rel_v102   v102_d      62fd1c0    6, 68 min    ``SIGNOFF PASS gnateater_v102: 31 passed``
rel_v111   v111_d      62fd1c0    8, 43 min    ``SIGNOFF PASS gnateater_v111: 31 passed``
rel_g16    g16_j       6993905    6, 58 min    ``SIGNOFF PASS gnateater_g16: 31 passed``
=========  ==========  =========  ===========  ==========================================================

Each had frozen, rebuilt and levels not applicable, and the figures of its ``--record`` run: +0.153 ns
and +0.062 ns, +0.158 ns and +0.049 ns, +0.340 ns and +0.058 ns. rel_g16's DRC ended at 3,189 s, against
6,855 s in so_g16_k, which had run beside rel_v102 and rel_v111.

Our scripts on g16_j (``make g16-own``, 18:49 to 20:00, beside rel_v111, rel_g16 and tests/run.sh):

- clock report, every sink (8,736: 8,604 flops, 100 lockup latches, 32 macro clock pins): insertion
  2.519 ns slow and 1.139 ns fast, skew 0.349 ns and 0.174 ns, CLOCK PASS at both corners;
- check_scan on final.odb: every rule passed; 16 chains of 543 flops, 101 lockup latches, longest hop
  207.8 um (chain 2);
- SCAN SHIFT PASS (607 shifts) and XCHECK PASS on the synthesized and the final netlist, ``ID``
  0x474E5402;
- power at the typical corner on extracted wires: traffic 103.99 mW, BIST 144.91 mW, BIST the heavier
  by 1.39 times, PASS;
- SATURATION PASS on the synthesized and on the final netlist.

``make timing-report REPORT_STAGE=final`` on g16_j (the flow's own extraction, which reads +0.133 ns
setup and +0.035 ns hold where sign-off reads +0.340 ns and +0.058 ns) gave the tester-clock paths: hold
on the 50 ``reg_clk`` to ``clk`` endpoints +0.051 ns fast and +0.360 ns slow in capture and shift, and
``scan_en`` in shift at its farthest scan enable pin 4.28 ns after the port at the slow corner, with
16.59 ns of setup slack against its 18 ns budget.

``bash tests/run.sh`` at 6993905 (run tests_k, on 7 cores beside rel_g16 and ``make g16-own``):
26 passed, 0 failed, in 31 minutes. ``make pin-map`` wrote doc/pin_map_g16.rst again from g16_j and the
tap currents of so_g16_k (119.57 mA on VDD, 119.58 mA on VSS).

What is open
------------

- Releases 1.0.2, 1.1.1 and 2.0 are signed off, each by a ``--record`` run (so_v102_d, so_v111_e,
  so_g16_k) and a ``--release`` run (rel_v102, rel_v111, rel_g16).
- The reconnect stage's antenna loop moves wires of nets that it does not repair, and on v102_d it
  needed four of its five passes. A design that needs more stops there with an error.
- No ``make signoff`` from a clean checkout with these designs in it. v102_d and v111_d were built from
  an empty build folder at 50d282e; g16_j was built from synthesis at 50d282e, and its detailed route was
  started again from its global-route database after the out-of-memory kill of g16_i.
- Sign-off's DRC notes on all three that density was not checked.
