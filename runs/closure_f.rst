Run F: the ECO as a stage of its own, with the router's patches kept
====================================================================

Cause of signoff_c's routing and DRC failure
--------------------------------------------

``signoff_c`` failed routing (Min_Area markers on Metal2 to Metal4) and DRC (M2.d, M3.d and M4.d,
58,470 markers), and its ECO database had lost the patch rectangles that the detailed router adds for
minimum area. The ECO extracted the routed wires in the routing session before it repaired. A session
that read run C's ``droute.odb`` and ran only ``extract_parasitics`` showed the cause:

.. code-block:: text

   before: 103912 rects on 41436 nets
   [INFO RCX-0045] Extract 60914 nets, 393984 rsegs, 393984 caps, 557971 ccs
   after extraction: 0 rects on 0 nets

The extraction rewrites every routed wire in tree order and drops its patch rectangles. Every later
detailed route in that session then wrote the wires back without them.

A second session read the same ``droute.odb`` and did not extract. It destroyed the wires of 30 signal
nets, routed them again with ``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route``, and ended with 0 violations:

.. code-block:: text

   before: 103912 rects on 41436 nets
   [INFO DRT-0199]   Number of violations = 0.
   after droute: 103912 rects on 41438 nets

It stopped on no pin stub, so the DRT-1010 stop that had kept the ECO in the routing session
(runs/route.rst) is not seen on a database that was never extracted.

Changes (commits 7a6ec0f to 9bfefc5)
------------------------------------

* The ECO is a stage of its own (``make eco``, flow/eco.tcl). It reads ``droute.odb``, and the final
  stage reads ``eco.odb``.
* ``extract_apart`` (flow/extraction.tcl) writes a copy of the database and extracts it in a child
  session (flow/extract.tcl). The ECO reads the SPEF back and its own wires stay as routed.
* The ECO stops if fewer than 90% of the nets with patches at its start still have them at its end.
  Run on run C's in-session ``eco.odb``, the check fails as it should:

  .. code-block:: text

     patches: 0 nets after run C's in-session ECO, 41436 before
     Error: ... left patches on 0 nets of 41436: the routed wires lost their patches

* repair_design judges a net on its own estimate of the wire, so it left the nets that extraction put
  over a limit. One example is the BIST address to the bank pin buffers, a buf_4 at x = 556 um driving
  9 loads out to x = 1,840 um, 2.87 ns against 2.51 ns. After repair_design, each round now resizes
  the driver of every pin that the extracted wires put over its slew or capacitance limit:

  * a buffer or inverter to four times its drive;
  * any other cell to its next drive.

  On run C's routed database this left no pin over a limit.
* The ECO's fanout limit of 6 is gone. The first try of run F (below) shows why.
* After the first round of run F, the child's SPEF held the clock port's net ``clk`` with an empty
  connection list, and the SPEF reader stopped (STA-1670). In the ECO session that net still had its
  port and its one pin. The ECO now names such a net and leaves it out of the SPEF, so that it is
  estimated from placement. The cause in the extraction is not known.

Run F
-----

Run F reads run C's ``droute.odb`` (commit 76051f4, run C's groute_7 and droute_7). The stages up to
detailed route are unchanged, since their keys are equal or differ only in the lines that moved out of
flow/droute.tcl.

* **First try**, with the fanout limit of 6: repair_design found 5,046 fanout violations and put 5,319
  buffers on 5,058 nets. Setup repair then found 905 failing endpoints on those nets, with a margin of
  0.1 ns, and 18,390 nets were to be routed again. The run was stopped.
* **Second try:** the SPEF reader stopped after the first round on the ``clk`` entry (see above).
* **Third try** (commit 3608b9a, pending list of 4281f66): the ECO ran to its end and saved ``eco.odb``.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - what the round did
   * - eco_before (droute_7 extracted)
     - -0.150 ns
     - -1.060 ns
     - -0.029 ns
     -
   * - eco_1
     - -0.335 ns
     - -1.958 ns
     - -0.057 ns
     - repair_design: 55 fanout, 10 slew and 9 capacitance misses, 93 buffers on 72 nets; 6 drivers
       resized for extracted slew and capacitance; setup repair on 84 endpoints (margin 0.1 ns), 1 buffer,
       3 resized; 24 hold buffers on 12 endpoints; 496 nets routed again, 3 antenna passes
   * - eco_2 (eco)
     - +0.049 ns
     - 0
     - -0.057 ns
     - resizing and pin swaps only for setup; 0 drivers over a limit; 63 nets routed again, 3 antenna
       passes

Figures are the flow's own report on the ECO's extraction (kit rules, capacitance times 1.12 slow and
0.88 fast), after each round. The final ECO database has 61,671 cells and 1,035,493 um2 of cell area.
Nets with patches: 41,436 at the start and 41,562 at the end.

The worst path after the first round is the BIST's check value broadcast to the bank collars, in mbist
mode. It runs through two buf_2 that repair_design added for fanout (the diodes of the routing stage had
taken their nets past 8), each driving 0.23 to 0.29 pF once routed. The sizing of the second round met it.

.. code-block:: text

   ^ u_mbist.u_bank_march.check_value_reg/Q (sg13g2_sdfrbpq_1)        0.595    2.824
   ^ place27553/X (sg13g2_buf_2)                                      0.662    3.487
   ^ fanout30824/X (sg13g2_buf_2)               0.289 pF             0.906    4.393
   ^ fanout30823/X (sg13g2_buf_2)               0.230 pF             0.970    5.363
   ...
   v u_mbist.g_bank_collar[6].u_collar.fail_addr[6]_reg/D                     11.581
                                                                    -0.335   slack (VIOLATED)

Left by the ECO:

* Hold -0.057 ns at the fast corner, in the ECO's own report. That report was read with ten clock
  nets open (next section). Sign-off passed hold in every mode once the nets were restored.
* Slew at one antenna diode, ANTENNA_768/A, 2.62 ns against 2.51 ns. The last antenna pass hung it after
  the round's electrical repair.
* Antenna: three nets of the BIST broadcast to the bank pin buffers stay over the ratio after three
  diode passes (net25510, net26812 and net27562, 405.85 at worst). Their drivers had been resized to
  sg13g2_buf_16, and the nets were routed again. These nets carry 1.3 mm of wire from one buffer to
  nine loads. The cause lies ahead of the ECO, in the buffering of the broadcast at placement.

Open nets after the ECO
-----------------------

The first sign-off run on run F's final database stopped every timing check at the SPEF (STA-1670),
on the same empty connection list of ``clk`` that the ECO had met. In the ECO's database the wire of
``clk`` begins with a single Metal2 point on the port at (30.24, 0.42) um. It lacks the Metal2 segment
from there to (30.24, 7.56) um that ``droute.odb`` has, so the port was open. Repair had not touched the
net; the ECO's detailed route rewrote it. That run was stopped.

* Routing ``clk`` again in a session of its own left 62 violations. It stopped on the clock trunk's nets
  (DRT-0206, "pin not visited" on eight trunk and tap nets).
* The first version of the reconnect stage restored ``clk`` alone from ``droute.odb``. The second sign-off
  run then failed parasitics: "9 of 61036 loaded nets have no or partial parasitics (unrouted or open?)",
  on clock_trunk_5_out, clock_trunk_4_out and seven tap and feed nets. These are the nets of the
  DRT-0206 stop, and they were open in the ECO's database already. That run passed antenna and setup in
  every mode. It failed hold by -0.028 ns at the fast corner on 2 endpoints, and electrical on one slew
  pin (ANTENNA_768/A, 2.603 ns) and one capacitance pin (fanout30876/X, 670.6 fF against 600 fF). It
  was stopped.
* flow/reconnect.tcl, a stage between the ECO and the final stage, extracts the ECO's database apart. It
  finds every net whose pins do not all lie in the resistor network of the SPEF, which reads exactly
  those nine nets from sign-off's SPEF. Each such net whose pins are as in ``droute.odb`` gets its wire
  back from there, operation by operation, patch rectangles included. The stage stops if such a net has
  other pins, or if a net is still open after that.

On run F's ``eco.odb`` (commit fd90aee):

.. code-block:: text

   reconnect pass 0: 10 open nets in the extraction: clk clock_trunk_5_out clock_trunk_4_out
     clock_tap_west_feed_2_out clock_tap_southeast_feed_1_out clock_tap_east_feed_1_out
     clock_tap_southwest_out clock_tap_east_feed_3_out clock_tap_southwest_feed_1_out clock_tap_strip_out
   reconnect: clk takes its wire from droute.odb (26 operations)
   ...
   reconnect pass 1: 0 open nets in the extraction:
   patches: 41560 nets after reconnect, 41562 before

Both ECO tries that reached a detailed route broke clock nets whose pins did not change: the trunk and
tap nets carry the tree's non-default rule. Why the ECO's detailed route leaves them open is not known.
The reconnect stage mends the result and does not remove the cause.

The final database ``final_7`` is run F's ``eco.odb`` (the ECO of commit 3608b9a), with the reconnect
and final stages and the GDS of commit fd90aee. It was made in a build folder of its own by running
those two stages' scripts directly. The keys were then written with ``make``, so that the own scripts
and the views find them current.

signoff_f on final_7
--------------------

``signoff run signoff/gnateater.toml --record`` at commit 3ded8de. This was the third start on this
database: the first stopped at the stale lock of the second, which had been stopped by hand.

* Passed: design, size, structure, antenna, bench, equiv, placement, crossings, grid, parasitics, slack
  (84 of 84 items: setup and hold in every mode and corner), corners, coverage, exceptions, constrained,
  clocks, sdc, gatesim (24 of 24), rtl, power, macros, mutants and ir.
* Open: electrical. One slew pin, the antenna diode ANTENNA_768/A at 2.603 ns against 2.507 ns, and
  one capacitance pin, fanout30876/X at 670.6 fF against 600 fF, in every mode at the slow corner.
* Failed: routing and lvs, on the same two Metal2 shorts. One short is between the restored
  clock_tap_southwest_out and clock_macro_head_ram_out at (1390.56, 565.32) um. The other is between the
  restored clock_tap_southeast_feed_1_out and net30872 at (2081.76, 699.25) um, with one spacing miss
  there. Both other nets had been routed by the ECO after the wires that were restored.
* DRC failed on one marker, M2.b (Metal2 space) at (2081.57, 678.68) um, beside the second short.
* Faults passed. Record: 27 figures written to runs/signoff.csv.
* Verdict: ``SIGNOFF FAIL gnateater (not signed off): 25 passed; failed: routing, drc, lvs; open:
  electrical``.

Worst slacks in sign-off's reports on final_7, read from timing/MODE/CORNER/setup.rpt and hold.rpt:

* setup: +0.149 ns at the slow corner, in func and capture, from u_buffer.stage_word[0]_reg to
  u_egress.u_preempt_fifo.data_store[11][61]_reg;
* hold: +0.053 ns at the fast corner, in capture, from u_port_shaper.reg_rdata[22]_reg to
  u_port_shaper.reg_rdata[20]_reg.

Shorts with restored wires
--------------------------

The reconnect stage (commit 6cb93d3) now runs ``drt::check_drc`` after it restores wires. It routes
again every net that a violation pairs with a restored net, and then extracts again. On run F's
``eco.odb``:

.. code-block:: text

   reconnect pass 0: 10 open nets in the extraction: clk clock_trunk_5_out ...
   reconnect pass 0: 2 nets in violation with a restored wire: clock_macro_head_ram_out net30872
   [INFO DRT-0199]   Number of violations = 0.
   reconnect pass 1: 10 open nets in the extraction: clk clock_trunk_5_out clock_trunk_4_out
     clock_trunk_2_out clock_tap_lower_out clock_tap_upper_out clock_tap_southeast_feed_1_out
     clock_tap_southwest_out clock_tap_southwest_feed_1_out clock_tap_strip_out
   reconnect pass 1: 0 nets in violation with a restored wire:
   reconnect pass 2: 0 open nets in the extraction:
   reconnect pass 2: 0 nets in violation with a restored wire:
   patches: 41560 nets after reconnect, 41562 before

The detailed route of two nets opened ten clock nets again, clk and three other nets among them that
no detailed route of theirs had touched before. Every detailed route in a session that reads a routed
database back has done this to the clock trunk and tap nets, which carry the tree's non-default rule.
The stage restores them after each route, and its last pass runs no router.

The database ``final_8`` is run F's ``eco.odb`` with the reconnect, final and GDS stages of commit
6cb93d3, made in a third build folder in the same way as ``final_7``. Sign-off's routing check on it
(run signoff_f8, started at commit 6cb93d3) found one short left, between the restored
clock_tap_lower_out and net30821 at (981.12, 1128.54) um. LVS failed on it as well, and DRC on one M2.b
marker at (981.41, 1129.16) um. Slack passed all 84 items (setup +0.146 ns and hold +0.053 ns worst in
the reports), as did gatesim, IR (0.71% and 0.67%) and faults. Electrical stayed open on the same two
pins. Verdict: ``SIGNOFF FAIL gnateater (not signed off): 25 passed; failed: routing, drc, lvs; open:
electrical``. runs/signoff.csv holds this run's figures (``signoff run --record``).

The check inside the stage had read 0 violations there. After a detailed route in the same session,
``drt::check_drc`` reads the router's own state, not the wires that the stage has written since. The
check now runs on a copy in a child session (flow/check_routes.tcl). On final_8's ``reconnect.odb`` it
names the short that sign-off found:

.. code-block:: text

      5   srcs: net:clock_tap_lower_out net:net30821

With the check in a child session, the stage was run again on run F's ``eco.odb`` (commit 2b2549c) and
stopped by hand after four passes, since it did not converge:

.. code-block:: text

   reconnect pass 0: 10 open nets in the extraction: clk clock_trunk_5_out ...
   reconnect pass 0: 2 nets in violation with a restored wire: clock_macro_head_ram_out net30872
   reconnect pass 1: 10 open nets in the extraction: clk clock_trunk_5_out clock_trunk_4_out clock_trunk_2_out ...
   reconnect pass 1: 1 nets in violation with a restored wire: net30821
   reconnect pass 2: 10 open nets in the extraction: (the same ten)
   reconnect pass 2: 1 nets in violation with a restored wire: net30821
   reconnect pass 3: 10 open nets in the extraction: (the same ten)
   reconnect pass 3: 1 nets in violation with a restored wire: net30821

Each route of net30821 rips up the same ten clock nets and lays net30821 where clock_tap_lower_out ran.
Each restore puts that wire back over it. Restoring wires cannot close this. The router has to be kept
off the clock trunk and tap nets, or route them itself under their rule. That is the next step, and the
committed reconnect stage stops with an error on such a database after five passes.

Run G: hold repair in the ECO's second round
--------------------------------------------

Run G ran the ECO of commit 9fca08a on the same ``droute.odb``. That ECO also repairs hold in its second
round, with a margin of 0.03 ns. It was started before the open clock nets were found, and it ran at low
priority beside sign-off. Its own report after the second round:

.. code-block:: text

   wns_ns -0.025
   tns_ns -0.098
   hold_ns 0.017
   cells 61653
   fanout30876/X  0.60  0.65  -0.05 (VIOLATED)   (capacitance, pF)

Hold repair put 9 buffers on 15 endpoints, and setup went from +0.049 to -0.025 ns. Run F, without that
repair, passed setup and hold at sign-off once its clock nets were restored. The repair was taken back
(commit b53bd1d), and run G's database was not finished.

Own scripts on final_7
----------------------

Run in run F's build folder on ``final.odb`` and ``final.v`` of final_7:

* clock report: insertion 2.739 ns and skew 0.549 ns at the slow corner, 1.296 ns and 0.346 ns at the
  fast corner, CLOCK PASS at both (limits 3.0 ns and 0.6 ns).
* scan check: every rule passed; 16 chains of 487 or 488 flops, longest hop 225.9 um.
* SCAN SHIFT PASS: 16 chains of up to 488 flops, 552 shifts.
* XCHECK PASS on the synthesis and final netlists.
* ``make views``: every view written and read back, abstract check passed.
