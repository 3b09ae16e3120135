Release 1.0.1
=============

Release 1.0.1 is release 1.0 with the clock tree fix of runs/cts_active_edge.rst. Release 1.0 (final_9)
was 10 ps over the skew limit by the measure of runs/clock_skew_measure.rst. Its RTL, bench, model,
constraints and stages up to placement are unchanged, so its stages from synthesis to placement were
taken as they were, and the stages from the clock tree on were rebuilt with ``flow/cts.tcl`` of commit
edc0974 in a folder of their own, whose stage keys were then written for the build folder
(``make final`` there did nothing). The final database is final_10.

What was run
------------

* **record_101.** ``signoff run signoff/gnateater.toml --record`` on final_10, commit 45c7481 with the
  make and pending changes of fe3e9fd in the work tree. It wrote runs/signoff.csv (commit fe3e9fd).
* **release_1_0_1.** ``signoff run signoff/gnateater.toml --release`` on the same build folder at commit
  fe3e9fd, lock and record compared.
* **Own scripts on final_10.** ``make views``, ``make clock-report CLOCK_STAGE=final``, ``make check-scan
  scan-shift xcheck SCAN_STAGE=final`` and ``make power``.

.. code-block:: text

   record_101:     SIGNOFF PASS gnateater: 30 passed; not applicable: frozen, rebuilt, levels, record
   release_1_0_1:  SIGNOFF PASS gnateater: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0 (final_9)
     - release 1.0.1 (final_10)
     - run
   * - setup, worst mode, slow corner (ns)
     - +0.317
     - +0.398
     - record_101
   * - hold, worst mode, fast corner (ns)
     - +0.053
     - +0.042
     - record_101
   * - clock skew, slow / fast (ns, clock script)
     - 0.610 / 0.365
     - 0.407 / 0.301
     - clocks_final_10
   * - clock insertion, slow / fast (ns)
     - 2.699 / 1.273
     - 2.496 / 1.205
     - clocks_final_10
   * - sign-off ``clock_skew_ns``, slow
     - 0.6005
     - 0.3946
     - record_101
   * - IR drop VSS / VDD at sign-off power
     - 0.71% / 0.67% at 135.49 mW
     - 0.71% / 0.67% at 135.45 mW
     - record_101
   * - power, BIST against traffic (own script, mW)
     - 136.81 / 95.80
     - 136.77 / 95.68
     - final_10
   * - cell area (um2) and wire length (um)
     - 1.0354e6, 4.7638e6
     - 1.0357e6, 4.7628e6
     - record_101

Own scripts on final_10: CLOCK PASS at both corners; scan check PASS (16 chains of 487 or 488 flops, 159
lockup latches, longest hop 225.9 um); SCAN SHIFT PASS (552 shifts); XCHECK PASS on the synthesized and
the final netlists; power PASS (BIST is 1.43 times traffic); views written and read back, abstract check
PASS.

Not done
--------

Release 1.0.1 was not built by one uninterrupted ``make signoff`` from a clean checkout and an empty build
folder. The docs' pin and tap tables (doc/pin_map.rst) are still those of final_9, whose pins and supply
taps equal final_10's.
