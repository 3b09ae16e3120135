Release 2.0: bench, mutants and coverage at 16 groups
=====================================================

Release 2.0 is revision 2 at ``GROUPS`` = 16. Its sources are the released rtl/, tb/ and model/ with
the revision 2 patches and g16/rtl.patch, which sets the parameter (``make g16-src``, in
``build/gnateater_g16/src``). The bench finds the number of groups from the register map at the start of
every run, so the released bench runs unchanged on the derivative. The derivative's patch, design file
and sign-off configuration in these runs are those of commit 4581662, and each ``signoff run`` had
``-j 4``.

First runs
----------

.. code-block:: text

   signoff run signoff/gnateater_g16.toml --only lock,design,bench --out build/g16v/bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 58 s

   signoff run signoff/gnateater_g16.toml --only mutants --out build/g16v/mutants
   PASS  mutants      2 of 2 items passed, 253 s
         note: survivor 9 (all): .../rtl/buffer.sv:100: u_buffer.list_tail[1] inverted (Yosys's $aldff, pin Q, bit 1 of 10)
         note: survivor 24 (all): .../rtl/sched.sv:117: u_sched.express_busy inverted in
               'express_busy && (express_queue == 8'(q))', in the logic of u_sched.express_owner

   signoff run signoff/gnateater_g16.toml --only faults --out build/g16v/faults
   ERROR faults       2 of 4 items passed, 160 s
         error drop_counter_wrap: the command fails without the fault: ERROR at 3162.0 ns: all 256 queue
               numbers are valid, so DROP_QUEUE cannot count

   tests/saturation/run.sh rtl build/gnateater_g16/saturation_rtl build/gnateater_g16/src
   ERROR at 204412.0 ns: DROP_QUEUE at the end (register 000b) reads fffffffd, expected 00000001
   SATURATION FAIL

Every run printed ``the block has 16 groups, 256 queues``, and no line said what reached queues 128 to
255. Reading the bench showed that workload, preempt, paced, resets, mbist and mbist_fault send frames to
those queues, and that registers reads the reset values of ``GROUP_RATE`` and ``GROUP_BURST`` of all 16
groups. The bench was still short in four places:

* A block with 8 groups passed every run, as the released RTL does.
* No run shaped an upper group or read ``GROUP_BUCKET`` of one. Fairness shaped group 4 beside groups 5
  and 7 and read group 6.
* Mutant 24 survived. The draw put it in the copy for queue 179 (0xB3). Once an express frame of that
  queue has ended, the queue's own preemptable frames are held back until some other queue sends an
  express frame. No run moved queue 179 between the classes.
* The saturation bench fails on purpose when all 256 queue numbers are valid, because ``DROP_QUEUE``
  cannot count there. The two saturation faults then fail on the clean copy as well.

Mutant 9 is the equivalent mutant of the test description (section Mutants) and was left alone.

Bench change
------------

g16/tb.patch applies after g16/rtl.patch and changes tb/ only:

* Every run fails unless ``GROUP_RATE`` shows 16 groups, and it ends with the line
  ``queues 128 to 255: N frames offered, M left on egress``.
* Admission first sends every queue number an express frame. The queue is then moved to the
  preemptable class and sends a preemptable frame. Each frame must leave within 200 cycles of its last
  beat, and the drop counters must read 0 afterwards.
* Fairness shapes group 12 between unshaped groups 4 and 13 and reads ``GROUP_BUCKET`` of group 14. With
  groups 4 and 12 both busy, a group number that loses its top bit would show.
* At 256 queues the saturation bench sends a frame to queue 255, and ``DROP_QUEUE`` must stay at 0. The
  other four counters are saturated as before.

These runs used a copy with the patch applied by hand (``build/g16v/src``). Its design file and
configuration (``build/g16v/design.json``, ``build/g16v/g16v.toml``) differ from the project's only in
that path. In the faults, ``make g16-src`` was replaced by copying the patched file into the copy.
Applying the revision 2 patches, g16/rtl.patch and g16/tb.patch with ``patch -p1`` to a fresh copy of
rtl/, tb/ and model/ gives the same tree.

Results
-------

=====================================  ===================================  ===================================
 check (``-j 4``)                       released bench (runs g16v/...)       with g16/tb.patch (runs g16v/..._new)
=====================================  ===================================  ===================================
 design, bench                          12 of 12 runs pass, 58 s             12 of 12 runs pass, 58 s
 simulation time of the 12 runs         9.06 s                               9.23 s
 mutants, all modules                   28 of 30, 253 s                      29 of 30, 241 s
 mutants, control logic                 20 of 20 (2 equivalent, 1 aside)     20 of 20 (2 equivalent, 1 aside)
 coverage, lines                        99.855% (1,375 of 1,377), 63 s       99.855% (1,375 of 1,377), 65 s
 coverage, branches                     99.691% (646 of 648)                 99.691% (646 of 648)
 faults                                 2 of 4, 160 s                        4 of 4, 172 s
 saturation bench on the RTL            SATURATION FAIL, 11 s                SATURATION PASS, 11 s
=====================================  ===================================  ===================================

Both mutant runs drew the same mutants. Mutant 24 now fails in admission with ``frame 360
(queue 179, 115 bytes, preemptable) did not leave within 200 cycles of its last beat``. The lines and
branches that are not covered are the same two of the released design (test description, section Bench,
coverage and mutants). The admission run grew from 8,861 to 39,821 cycles (0.09 s to 0.40 s), and
fairness took 3,908 cycles between the shaped group's frames, where group 4 took 3,780.

Each run's line, from run g16v/bench_new:

==============  =================================  ==========================================================
 run            queues 128 to 255: offered, left   what else reaches the upper groups
==============  =================================  ==========================================================
 workload       678, 678                           two preemptable queues in every group, express 132 and 196
 admission      256, 256                           every queue in both classes, then the admission cases
 preempt        124, 104                           queue 16g + 5 of groups 1 to 15, express queue 255;
                                                   the other 20 were dropped at admission, as the model
                                                   allows
 fairness       82, 82                             group 12 shaped, group 13 unshaped, ``GROUP_BUCKET`` 14
 mbist          34, 34                             traffic before and after BIST
 paced          24, 24                             queues in all 16 groups
 resets         17, 17                             traffic across all groups during the resets
 mbist_fault    12, 11                             traffic around BIST and its core resets, which may lose
                                                   a frame
 registers      0, 0                               reset values of ``GROUP_RATE`` and ``GROUP_BURST`` of all
                                                   16 groups and of queue 255's registers
 acm            0, 0
 latency        0, 0
 model_cases    0, 0
==============  =================================  ==========================================================

Each new check was run on a bad copy and failed as it should. The released bench passed on the first
four copies, in the runs named (on the 8-group copy only admission and registers were tried). It was
not tried on the last two.

=======================================================  ========================================================
 copy                                                    new bench
=======================================================  ========================================================
 g16/rtl.patch undone (8 groups), all 12 runs            every run: ``GROUP_RATE shows 8 groups, release 2.0
                                                         has 16``
 upper groups ignore their bucket, fairness              ``shaped group 12 sent 531000 bytes in 120008 cycles``
 ``GROUP_BUCKET`` read with group bit 3 lost, fairness   ``GROUP_BUCKET after its ceiling was lowered (register
                                                         018e) reads 00004000, expected 00001000``
 mutant 24 written into sched.sv, admission              ``frame 360 (queue 179, 115 bytes, preemptable) did not
                                                         leave within 200 cycles of its last beat``
 queue 255 refused at ingress, admission                 ``frame 511 (queue 255, 127 bytes, express) did not
                                                         leave within 200 cycles of its last beat`` and
                                                         ``DROP_QUEUE reads 2, expected 0 to 0``
 queue 255 refused at ingress, saturation bench          ``DROP_QUEUE after a frame to queue 255 (register 000b)
                                                         reads 00000001``, SATURATION FAIL
=======================================================  ========================================================

With the patch, the saturation bench also passes on the derivative's synthesized netlist
(``tests/saturation/run.sh build/gnateater_g16/synth.v build/g16v/saturation_synth build/g16v/src``:
SATURATION PASS, 96 s with the build).

Not run
-------

Gatesim and the saturation bench on the derivative's final netlist were not run, since no final
netlist existed yet. The durations are from a machine shared with other jobs, at 4 cores. CI runs
``signoff run`` without ``-j``, so its times may differ.
