Clock tree: lockup latches at their active edge, and the strip's tree kept in the strip
=======================================================================================

The clock report now measures every ``clk`` sink at its active edge with nominal delays, so the 158
``sg13g2_dllrq`` lockup latches are read at the falling edge on ``GATE_N``. On the released final database
(final_9) it read a skew over the 0.6 ns limit at the slow corner:

.. code-block:: text

   stage final, corner slow, extracted, capacitance times 1.12, late arrivals without the SDC's derates at each sink's active edge
   insertion_ns 2.699 (limit 3.000) at scan_lockup_15_395/GATE_N fall
   earliest_ns 2.090 at u_bank1.u_macro/A_BIST_CLK rise
   skew_ns 0.610 (limit 0.600)
   register_skew_ns 0.594 (macro clock pins left out)

Cause
-----

We measured each balanced branch (each input pin on a tap net) on cts_7, the released tree with placement
estimates as the balance saw it, and on final_9, extracted, at each sink's active edge.

* The balance read every sink at its rising edge. All 158 lockup latches hang in the strip's two branches.
  Each ``sg13g2_buf_8`` of a balance chain falls about 8 ps slower than it rises, and the strip's register
  branch has ten of them, so its latches opened 0.08 to 0.09 ns after the rising edge at the same leaf.
  On cts_7 this moves the middle of that branch from 2.360 to 2.392 ns, which is still within half a
  buffer of the target. We replayed the balance loop on cts_7's arrivals: with active edges it inserts
  the same buffers and final_9 stays at 0.610 ns. Balanced on their latest sinks instead, the two strip
  branches and the upper channel's register branch lose one buffer and the deficit RAM's branch gains
  one, which gives an estimated 0.536 ns on final_9.
* Most of the growth from 0.231 ns on cts_7 to 0.610 ns on final_9 comes from tree nets that cross a
  control RAM. The placement estimate draws them straight over the RAM, and the router takes them round
  it. The tree builder placed ten buffers of the strip's register tree (two of its second level and eight
  of its fourth) between the tail and head RAMs, north of the control row, so their nets crossed the row
  twice. The net from ``clkbuf_4_14__f_clock_tap_strip_out_regs`` at (1392, 325) to three leaves near
  x = 1950 read 0.047 ns of wire delay on cts_7 and 0.222 ns on final_9. The ``u_sched.refill_ceiling``
  flops and ``scan_lockup_15_395`` below those leaves were the latest sinks of final_9.
* The southwest leaves between the tail and head RAMs are fed from buffers north of the head RAM. Their
  nets came 0.07 to 0.13 ns later on final_9 than estimated.

Fix
---

``flow/cts.tcl`` now reads a lockup latch at the falling edge on ``GATE_N``, less the clock's falling edge
time, when it balances the branches. After the tree builder, every buffer of the strip's tree that lies
north of the control row moves south into the strip at the same x.

The branches are still balanced on the middle of their earliest and latest sink. We first balanced their
latest sinks along with the two changes above (cts_8). The skew at the tree stage was 0.177 ns as with the
middles, but the macro branches, which have no spread, then sat at the late end. Hold repair found 443
violating endpoints against 292 on cts_7 and inserted 148 hold buffers against 71, and the stage ended at
+0.028 ns of hold against +0.040 ns. With the strip's tree kept in the strip, the late outlier that
favoured the latest sinks is gone, so cts_8 was not carried on.

Results
-------

Clock figures are from ``make clock-report`` at each stage. The tree stage is read with placement
estimates, global route with its routes and the final database extracted. Timing is each stage's summary.
The detailed route row is the ECO's first extraction, as for droute_7 in the table of runs.

.. list-table::
   :header-rows: 1

   * - figure
     - released
     - this run
   * - clock skew, slow, tree stage
     - 0.231 ns (cts_7)
     - 0.177 ns (cts_9)
   * - clock skew, slow, global route
     - 0.484 ns (groute_7)
     - 0.445 ns (groute_8)
   * - clock skew, slow, final
     - 0.610 ns (final_9)
     - 0.407 ns (final_10)
   * - clock skew, fast, final
     - 0.365 ns (final_9)
     - 0.301 ns (final_10)
   * - insertion delay, slow, final
     - 2.699 ns (final_9)
     - 2.496 ns (final_10)
   * - insertion delay, fast, final
     - 1.273 ns (final_9)
     - 1.205 ns (final_10)
   * - setup and hold, tree stage
     - +0.061 and +0.040 ns (cts_7)
     - +0.120 and +0.045 ns (cts_9)
   * - setup and hold, global route
     - -0.108 and +0.030 ns (groute_7)
     - +0.013 and +0.041 ns (groute_8)
   * - setup and hold, detailed route, extracted
     - -0.150 and -0.029 ns (droute_7)
     - -0.007 and -0.065 ns (droute_9)
   * - setup and hold after the ECO
     - +0.151 and +0.024 ns (eco_h)
     - +0.178 and +0.015 ns (ECO of final_10)
   * - cells and cell area after the ECO
     - 61,655 and 1,035,431 um2 (eco_h)
     - 61,782 and 1,035,710 um2 (ECO of final_10)

.. code-block:: text

   stage final, corner slow, extracted, capacitance times 1.12, late arrivals without the SDC's derates at each sink's active edge
   sinks 7915 (flops 7725, lockup latches 158, macro clock pins 32)
   insertion_ns 2.496 (limit 3.000) at u_queue.lookup_limit_patch[10]_reg/CLK rise
   earliest_ns 2.089 at u_link_ram.u_macro/B_BIST_CLK rise
   skew_ns 0.407 (limit 0.600)
   register_skew_ns 0.398 (macro clock pins left out)
   macro_pins_ns 2.089 to 2.351
   CLOCK PASS

Open points
-----------

* The latest sinks of groute_8 and final_10 are the southwest leaves between the tail and head RAMs
  (``u_queue.lookup_limit_patch``, ``u_tail_ram.b_rdata``). Global route took their feed from
  ``clkbuf_5_21__f_clock_tap_southwest_out`` round the east end of the head RAM in groute_8 (0.201 ns of
  wire) and round its west end in groute_7 (0.114 ns). These leaves have no fix yet.
* Hold after the ECO is 9 ps below eco_h's, at ``u_tail_ram.u_macro/A_DIN[21]`` at the fast corner. With
  the SDC's derates the RAM's clock pin there arrives 0.22 ns after that of the launching flop
  (``u_ingress.snap_limit[0]_reg``). Five of the six worst hold endpoints are inputs of the tail and head
  RAMs.

What was run
------------

* The released stages up to placement were copied into a build folder of their own. Their keys hash the
  build folder's path with the inputs, so they were written again with ``flow/key`` for the new path and
  make began at the tree stage.
* ``make cts`` (cts_8, then cts_9 with the balance as it now stands), ``make groute`` (groute_8) and
  ``make final`` (droute_9, the ECO, reconnect with no open net, final_10), each with ``THREADS=8``.
* ``make clock-report`` at both corners on cts_9, groute_8 and final_10, and on copies of the released
  ``cts.odb`` and ``groute.odb``. The final_9 figures are those of the released clock report.

Neither ``signoff run``, the mode timing report, the scan and four-state checks, the views nor the power
runs were done on final_10.
