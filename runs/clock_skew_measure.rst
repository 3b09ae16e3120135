Clock skew measure on final_9
=============================

The clock report of release 1.0 gave 0.547 ns of skew on ``clk`` at the slow corner of final_9, while
sign-off's figure ``clock_skew_ns`` in signoff_h read 0.6005 ns. Both rest on the same extracted
parasitics, since the clock report's SPEF equals sign-off's but for its date line at both corners. They
differ in what they measure.

* The released clock report took the late derated arrival (1.05 times nominal) and the rising edge at every
  sink, over 7,915 sinks with the 32 SRAM clock pins.
* Sign-off takes the midpoint of the early (0.95) and late (1.05) derated arrivals, which is close to
  nominal, at each register's active edge: the rising edge at the flops and the falling edge at ``GATE_N``
  of the 158 lockup latches (``sg13g2_dllrq_1``) on ``clk``. It leaves the macro clock pins out, which
  leaves 7,883 sinks, and holds no bar to the figure.

We hold the specification's skew limit of 0.6 ns to nominal delays without derates, late (max) arrivals,
each sink at its active edge, over every sink of the tree with the SRAM clock pins, because the tree
balances them too. The timing checks already put the 5% OCV on launch and capture, so skew between an
early and a late derated arrival counts that margin twice, and an all-late figure only scales the skew by
1.05. The clock script (``flow/clock_report.tcl``, commit 8be43b2) now measures exactly that, and run
clocks_final_9b is that script on final_9 at both corners:

.. code-block:: text

   stage final, corner slow, extracted, capacitance times 1.12, late arrivals without the SDC's derates at each sink's active edge
   sinks 7915 (flops 7725, lockup latches 158, macro clock pins 32)
   insertion_ns 2.699 (limit 3.000) at scan_lockup_15_395/GATE_N fall
   earliest_ns 2.090 at u_bank1.u_macro/A_BIST_CLK rise
   skew_ns 0.610 (limit 0.600)
   register_skew_ns 0.594 (macro clock pins left out)
   register_mean_ns 2.205
   macro_pins_ns 2.090 to 2.230
   CLOCK FAIL: skew 0.610 ns over 0.600

The fast corner passes with 0.365 ns of skew and 1.273 ns of insertion at the same latch. Release 1.0
therefore misses the skew limit by 10 ps at the slow corner, and the miss is open.

Cause
-----

The balance step of ``flow/cts.tcl`` reads ``arrival_max_rise`` at every sink. A lockup latch opens on the
falling edge at ``GATE_N``, which arrives 16 to 92 ps after the rising edge at the same pin (27 ps on
average over the 158 latches, nominal, slow corner). At ``scan_lockup_15_395`` the rising edge arrives at
2.611 ns and the falling edge at 2.699 ns, so the balance saw this sink 89 ps earlier than it opens. The
released report fits this reading. Its latest sink of 2.741 ns is 1.05 times that rising edge, and its SRAM
clock pins at 2.194 to 2.341 ns are 1.05 times the 2.090 to 2.230 ns of clocks_final_9b.

Figures
-------

.. list-table:: ``clk`` tree of final_9 by analysis (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - released clock report (final_9)
     - sign-off (signoff_h)
     - clock script (clocks_final_9b)
   * - skew, slow
     - 0.547
     - 0.6005
     - 0.610
   * - skew, fast
     - 0.343
     - 0.3645
     - 0.365
   * - latest sink, slow
     - 2.741
     - 2.681
     - 2.699
   * - earliest sink, slow
     - 2.194
     - 2.081
     - 2.090
   * - register mean, slow
     - not reported
     - 2.181
     - 2.205
   * - sinks
     - 7,915
     - 7,883
     - 7,915
   * - verdict
     - CLOCK PASS
     - no bar
     - CLOCK FAIL

Sign-off's 2.181 ns is its mean over all 7,883 register clock pins, from which the port budgets count. Its
723 port registers of ``clk`` average 2.166 ns. The integration notes had given 2.181 ns as the mean of the
port registers, beside the released earliest sink of 2.194 ns. Those two came from different analyses, and
the notes now take the register mean and the earliest sink from clocks_final_9b.

On the same parasitics the other analyses give nearly the same skew at the slow corner (run
clocks_check_9):

=====================================================  ===============  ===============
 arrival                                                every sink       registers
=====================================================  ===============  ===============
 late, nominal (the clock script)                       0.610            0.594
 early, nominal                                         0.611            0.611
 midpoint of early and late, with the SDC's derates     0.609            0.602
=====================================================  ===============  ===============

Liberty models
--------------

The timing models of run H carry these clock tree path values at ``clk``, equal in the func and shift
models:

========  ==========  ==========  ==========  ==========
 corner    min rise    min fall    max rise    max fall
========  ==========  ==========  ==========  ==========
 slow      1.998       2.027       2.554       2.654
 fast      0.855       0.876       1.213       1.256
========  ==========  ==========  ==========  ==========

The models are nominal, and their sessions leave out the SDC's ``sg13g2_buf_4`` at the ports. In
clocks_check_9 the falling edge at ``scan_lockup_15_395/GATE_N`` arrived at 2.654 ns without that driver and
2.699 ns with it at the slow corner, and at 1.255 ns and 1.273 ns at the fast corner. The driver accounts
for the 45 ps between the model's maximum fall and the clock script's latest sink. The views' own SPEF
holds the same total capacitance on every one of the 61,036 nets as the clock script's, within rounding.

What was run
------------

* clocks_final_9b: the clock script on ``build/gnateater/final.odb`` at both corners, with its own
  extraction.
* clocks_check_9: five OpenROAD sessions with 2 threads on final_9, reading the SPEF of clocks_final_9b.
  Three ran the clock script with late, early, and derated midpoint arrivals (the late one repeated the
  report above). One read the latest sink with and without the driver at ``clk`` at both corners, and one
  read the rise and fall arrivals at every lockup latch. Their scripts are not kept.
* Sign-off's figures were read from signoff_h's report and its timing data for mode func. The fast-corner
  spread of 0.3645 ns and the port register mean are computed from that data.

No tree was rebuilt and no sign-off or timing report was run for this record. The early and midpoint
analyses were not run at the fast corner.
