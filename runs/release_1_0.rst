Release 1.0
===========

What was run
------------

* **Build (run H).** ``make signoff THREADS=8`` from a new checkout whose ``build`` link pointed at an
  empty folder. Synthesis to detailed route ran as ``make droute`` at commit bdb25ca, and the rest as
  ``make signoff`` at commit f2578c8. The stage keys up to detailed route are equal at both commits, so make
  did not redo those stages. The checkout was moved to commit 60da11c during the ECO; that commit changes
  only signoff/pending and a record (runs/closure_h.rst). The final database is ``final_9``.
* **signoff_h.** The sign-off run at the end of ``make signoff``. Its checkout lay where the locked files
  are not, so its lock check was not applicable.
* **record_h.** ``signoff run signoff/gnateater.toml --record`` on the same build folder, from a second clean
  checkout of commit 60da11c that reaches the locked files. Its figures are in runs/signoff.csv (commit
  f43a458).
* **release_1_0.** ``signoff run signoff/gnateater.toml --release`` on the same build folder, from that
  second checkout moved to commit f43a458.

Verdicts
--------

.. code-block:: text

   signoff_h:   SIGNOFF PASS gnateater: 30 passed; not applicable: lock, frozen, rebuilt, levels
   record_h:    SIGNOFF PASS gnateater: 30 passed; not applicable: frozen, rebuilt, levels, record
   release_1_0: SIGNOFF PASS gnateater: 31 passed; not applicable: frozen, rebuilt, levels

The release run passed every check that applies, lock and record included, with the release bars applied.
Its figures equal signoff_h's. Figures of signoff_h: setup_slack_ns=0.31685, hold_slack_ns=0.052935, power_mw=135.49,
cell_area_um2=1.0354e+06, wire_length_um=4.7638e+06, synth_cells=41025, timed_endpoints=83520,
exceptions=14, bench_bist_cycles=20511, bench_cut_through_cycles=14.

Own scripts on final_9 (``make signoff``, run H)
-----------------------------------------------

* Clock report: insertion 2.741 ns and skew 0.547 ns at the slow corner, 1.296 ns and 0.343 ns at the fast
  corner, over 7,915 sinks with the 32 macro clock pins; CLOCK PASS at both.
* Scan check: every rule passed; 16 chains of 487 or 488 flops, 159 lockup latches, longest hop 225.9 um.
* SCAN SHIFT PASS: 16 chains of up to 488 flops, 552 shifts, on the final netlist.
* XCHECK PASS on the synthesized and the final netlists.
* Power: BIST 136.81 mW against 95.80 mW of traffic, 1.43 times; BIST is the heavier case.
* Views: every view written and read back in a fresh session, abstract check passed.

Targets against results
-----------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - setup, all four modes, slow corner, extracted
     - >= 0 ns
     - +0.317 ns worst
     - signoff_h
   * - hold, all four modes, fast corner, extracted
     - >= 0 ns
     - +0.053 ns worst
     - signoff_h
   * - slew, capacitance, fanout, macro pins included
     - Liberty and macro limits
     - passed, 37 of 37 items
     - signoff_h
   * - clock insertion delay, every sink (own script)
     - <= 3.0 ns
     - 2.741 ns slow, 1.296 ns fast
     - final_9
   * - clock skew, every sink (own script)
     - <= 0.6 ns
     - 0.547 ns slow, 0.343 ns fast
     - final_9
   * - clock slew and port skew (sign-off)
     - 150 ps at typical; 0.5 ns
     - passed; port skew of ``clk`` 0.185 ns slow
     - signoff_h, clocks_h
   * - static IR drop at the heavier power
     - <= 1.6%
     - 0.71% (8.47 mV) on VSS, 0.67% (8.07 mV) on VDD, at 135 mW
     - signoff_h
   * - heavier power case (own script)
     - BIST or traffic
     - BIST, 136.81 mW against 95.80 mW (1.43 times)
     - final_9
   * - scan hop and balance
     - <= 250 um except into a lockup; within 2 flops
     - 225.9 um; 487 or 488 flops
     - final_9
   * - scan flush and four-state reset
     - pass
     - SCAN SHIFT PASS, XCHECK PASS
     - final_9
   * - DRC, LVS, routing, parasitics, antenna
     - no marker, match, no short or open
     - passed
     - signoff_h
   * - bench on RTL and on the final netlist (gatesim), BIST loop included
     - pass
     - 17 of 17 bench items, gatesim 24 of 24
     - signoff_h
   * - enqueue and dequeue rate
     - >= 6.4 Gb/s
     - 6.400 and 6.402 Gb/s
     - signoff_h
   * - cut-through latency
     - <= 16 cycles
     - 14 cycles
     - signoff_h
   * - March C- BIST on 12 macros
     - < 50,000 cycles
     - 20,511 cycles
     - signoff_h
   * - coverage, mutants, faults
     - 90%; 85% and 70%
     - passed
     - signoff_h
   * - die area
     - <= 5,250,000 um2
     - 5,246,704 um2 (2,798.40 x 1,874.88 um)
     - signoff_h

Open
----

* The locked cell limit of 62,000 is twice the 31,000 that the requirements give. Synthesis gives 41,025
  cells at GROUPS = 8; sign-off's size check passes against the locked limit.
* Why the detailed router opens the rule nets that it reads back was not traced inside the router; the
  flow routes those nets afresh in every reroute (flow/reroute.tcl).
* The hand-off views of this release are those of run H's ``build/gnateater/views``, built by ``make views``
  inside ``make signoff``.
