Run H: the trunk's rule nets routed afresh in every reroute
===========================================================

Cause of the open clock nets
----------------------------

Run F's ECO left the clock port's net and nine clock trunk and tap nets open, and the reconnect stage,
which put their wires back from ``droute.odb``, did not converge (runs/closure_f.rst). Three sessions on
run C's ``droute.odb`` (the database that run F's ECO read), 4 threads each, showed where it comes from.

* **No net changed.** ``global_route -start_incremental``, ``global_route -end_incremental`` and
  ``detailed_route``, with no edit between them. The router began with 76 violations in the wires as they
  had been written, ended with 0, and the child extraction (flow/extract.tcl, read as in the reconnect
  stage) found 12 nets open:

  .. code-block:: text

     [INFO DRT-0199]   Number of violations = 76.
     ...
     [INFO DRT-0199]   Number of violations = 0.
     OPEN NETS: 12: clk clock_trunk_5_out clock_tap_west_out clock_trunk_4_out clock_tap_southeast_out
       clock_tap_lower_out clock_tap_upper_out clock_tap_southeast_feed_1_out clock_tap_southwest_out
       clock_tap_southwest_feed_1_out clock_tap_strip_out clock_tap_strip_feed_1_out

  All 12 carry the trunk's non-default rule (``clock_trunk``), which 23 nets of the design have. So the
  ECO's own edits are not needed to open them: any detailed route of the routed database does.
* **The 23 rule nets' wires destroyed first.** The same session, with ``odb::dbWire_destroy`` on the wire
  of every net with a non-default rule between the two global-route calls. Their guides stayed (6 to 31
  each). The router began with 329 violations and ended with 0, and the extraction found no open net:

  .. code-block:: text

     destroyed wires of 23 ndr nets
     [INFO DRT-0199]   Number of violations = 329.
     ...
     [INFO DRT-0199]   Number of violations = 0.
     OPEN NETS: 0:

* **droute.odb itself.** Extracted the same way, it has no open net. The router's own check
  (flow/check_routes.tcl) reads 5 Metal Spacing markers on it, each with a single source, all on rule
  nets (clock_tap_strip_feed_1_out twice, clock_trunk_2_out, clock_tap_southwest_out and
  clock_tap_southwest_feed_1_out). The database of the second session reads 5 such markers as well, on
  rule nets that the router had just routed with 0 violations.

The router thus reads the trunk's wires back as in violation with themselves, rips them up to mend them,
and leaves some of them open. Which rule it applies there was not read out of the router; the sign-off
DRC of final_7 had no marker on these nets away from the two shorts.

Change (commit f2578c8)
-----------------------

* flow/reroute.tcl: ``reroute`` destroys the wires of every net with a non-default rule and then runs
  ``detailed_route``, so that the router routes those nets from their guides along with the changed nets.
  The ECO and the reconnect stage call it for every detailed route. The reconnect stage stays as a check:
  with no open net it restores nothing and routes nothing.
* The ECO repeats its electrical repair on the extracted wires after its second round, while any pin is
  over its slew or capacitance limit, at most twice: a third round resizes those drivers alone and routes
  their nets again. In run F the last antenna pass of the second round had hung a diode after that round's
  repair (ANTENNA_768/A at 2.603 ns against 2.507 ns at sign-off), and fanout30876/X was at 670.6 fF
  against 600 fF.

The ECO of commit f2578c8 on droute_7
-------------------------------------

Run in a build folder of its own on run C's ``droute.odb`` (droute_7), 8 threads, as a preview of the clean
run below. Figures are the flow's own report on the ECO's extraction (kit rules, capacitance times 1.12
slow and 0.88 fast), after each round:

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
     - -0.184 ns
     - -1.411 ns
     - +0.025 ns
     - as in run F: 93 buffers for fanout, slew and capacitance, 6 drivers resized, setup repair with
       margin 0.1 ns, 24 hold buffers; 496 nets routed again with the 23 rule nets, 3 antenna passes
   * - eco_2
     - +0.151 ns
     - 0
     - +0.024 ns
     - 12 buffers from repair_design, sizing and pin swaps for setup; 69 nets routed again, antenna passes
   * - eco_3 (eco)
     - +0.151 ns
     - 0
     - +0.024 ns
     - 1 pin over a limit after round 2 (fanout30876/X, 0.66 pF against 0.60 pF), its driver resized; 5 nets
       routed again

In run F, with the rule nets open, the same first round read -0.335 ns and hold -0.057 ns; the difference
is the open clock nets. Every detailed route of the ECO destroyed 22 or 23 rule nets' wires (one was
already without a wire after an antenna pass had hung a diode on it). The last extraction read no pin
over a slew or capacitance limit. The ECO database has 61,655 cells and 1,035,431 um2 of cell area, and
patches on 41,557 nets (41,436 at the start).

The reconnect stage then found no open net and nothing to route:

.. code-block:: text

   reconnect pass 0: 0 open nets in the extraction:
   reconnect pass 0: 0 nets in violation with a restored wire:
   patches: 41557 nets after reconnect, 41557 before

The router's check there read 6 single-source Metal Spacing markers, all on rule nets, like those on
``droute.odb``. Sign-off's routing check notes that it holds rule nets to the LEF's spacing.

Sign-off checks run alone on this preview's final database (``signoff run --only``, each with its own
``--out``):

* routing, lvs and parasitics passed; electrical passed every pin and failed only on the pending row
  that it no longer needed, which was then dropped (commit 60da11c);
* drc, antenna and slack passed: 84 of 84 slack items, setup +0.317 ns and hold +0.053 ns worst.

Run H: ``make signoff`` from an empty build folder
--------------------------------------------------

A new git worktree with ``build`` linked to an empty folder.

* ``make droute THREADS=8`` at commit bdb25ca: synthesis to detailed route, 18:26 to 19:39. Its
  ``droute.odb`` is byte for byte run C's (``cmp``), so droute_7's figures stand for it.
* ``make signoff THREADS=8`` at commit f2578c8, from 19:53. The stage keys up to detailed route are equal
  at both commits, so make began at the ECO. During the ECO the checkout was moved to commit 60da11c,
  which changes only signoff/pending and this record. The ECO database is byte for byte that of the
  preview above (``cmp``), so the ECO figures above are run H's too (eco_h1 and eco_h in runs/runs.csv).
* Reconnect found no open net; final, GDS and views followed, and every view read back.
* Own scripts on final_9:

  * clock report: insertion 2.741 ns and skew 0.547 ns at the slow corner (7,915 sinks, 32 macro clock
    pins at 2.194 to 2.341 ns), 1.296 ns and 0.343 ns at the fast corner, CLOCK PASS at both. That
    script took each sink's rising edge; at each sink's active edge (the lockup latches' falling edge)
    the same database reads 0.610 ns, over the limit (runs/clock_skew_measure.rst), and release 1.0.1
    replaced it;
  * scan check: every rule passed; 16 chains of 487 or 488 flops, 159 lockup latches, longest hop
    225.9 um, the same report as final_6;
  * SCAN SHIFT PASS (16 chains of up to 488 flops, 552 shifts) and XCHECK PASS on the synthesis and final
    netlists;
  * power: BIST 136.81 mW against 95.80 mW of traffic, 1.43 times, PASS.

* ``signoff run signoff/gnateater.toml`` (run signoff_h), 21:26 to 22:26:

  .. code-block:: text

     PASS  electrical   37 of 37 items passed, 250 s
     PASS  slack        84 of 84 items passed, 265 s
     PASS  routing      6 of 6 items passed, 756 s
     PASS  ir           2 of 2 items passed, 1124 s
     PASS  lvs          12 of 12 items passed, 1381 s
     PASS  drc          3 of 3 items passed, 3488 s
     PASS  record       29 of 29 items passed, 0 s
     setup_slack_ns=0.31685 hold_slack_ns=0.052935 power_mw=135.49 cell_area_um2=1.0354e+06
     SIGNOFF PASS gnateater: 30 passed; not applicable: lock, frozen, rebuilt, levels

  The lock was not applicable because this checkout lay where the locked files are not. IR: 8.07 mV
  (0.67%) on VDD and 8.47 mV (0.71%) on VSS at 135 mW.
* ``signoff run --only clocks -v`` on final_9 (run clocks_h), for the figures that the full run does not
  print: port skew of ``clk`` 0.185 ns at the slow corner (bar 0.5 ns), mean arrival at its 723 port
  registers 2.181 ns slow and 0.966 ns fast. These are sign-off's arrivals (midpoint of the early and late
  derated arrival, macro clock pins left out); the clock script's 2.194 ns earliest sink above is a late
  derated arrival over every sink, so the two may not be compared (doc/integration.rst, section Clock
  tree).
* ``signoff run --record`` on final_9 from a second clean checkout of commit 60da11c, on the same build
  folder, where the locked files are reached (run record_h): ``SIGNOFF PASS gnateater: 30 passed; not
  applicable: frozen, rebuilt, levels, record``, lock passed. Its figures are in runs/signoff.csv. The
  release run is in runs/release_1_0.rst.
* ``signoff run --release`` from that checkout moved to commit f43a458 (run release_1_0): ``SIGNOFF PASS
  gnateater: 31 passed; not applicable: frozen, rebuilt, levels``.

CI
--

``bash .ci/run`` at commit f43a458 in a fresh clone, with an empty build folder and an empty HOME: 9 passed,
0 failed, in 15 min 59 s.
