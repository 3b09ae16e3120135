Routing, GDS and the first whole sign-off run
=============================================

Run ``droute_2`` routed the ``groute_2`` database (lower channel 110 um, seven clock regions) with
``flow/droute.tcl`` on 8 threads, ``final_2`` added fill cells, and ``gds.py`` streamed it with the kit's
cell layouts. ``signoff_a`` is the first whole ``signoff run signoff/gnateater.toml --record`` on that
GDS and database. ``final_2`` was made from the routed database directly, before the ECO stage worked
(see below), so it carries no repair on extracted wires.

Detailed route
--------------

The router reached no violation in its 35th round, about 45 minutes in. Antenna repair then added 587
diodes and 2 jumpers, and the routes after it left one net over its ratio:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33976.    (round 0)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 241 net violations.
   [INFO GRT-0015] Inserted 587 diodes.
   [INFO ANT-0002] Found 1 net violations.

Extracted wires differ from the global-route estimate far more than placement and global route had shown.
The flow's own report read -0.027 ns on global routes, and -1.897 ns with 962 failing endpoints once the
routed database was extracted. 671 of them run from the buffer's read stage to the egress FIFOs, and the
worst path drives 0.25 pF from an ``a21oi_1`` whose net leaves the channel between the stacked head and
tail RAMs through its mouth.

The ECO stage
-------------

The first ECO stage was a session of its own on the routed database. Two tries failed:

* Repair after ``global_route -start_incremental`` stopped with RSZ-0074, since the antenna diodes had
  left guides that no longer reach every pin. Nets that repair changes are now estimated from placement.
* The detailed router then stopped on 36 pin stubs at macro pins and ports that it read back from the
  database (DRT-1010, a non-orthogonal wire, although the DEF shows them orthogonal). Rerouting every net
  on a macro pin or port as well left 672,811 violations after round 0 and 669,733 halfway through
  round 1, and the run was stopped.

The ECO therefore ran in the routing session, after the antenna repair, and saved ``eco.odb``. Run F
later found that the ECO's own extraction rewrites every wire without the router's patches, and a
detailed route of a ``droute.odb`` that was never extracted, read back in a fresh session, stopped on no
pin stub. That points to the extraction as the cause of both stops; it was not shown for DRT-1010 itself. With extraction in a child session, the ECO runs as a stage of its own on
``droute.odb`` (runs/closure_f.rst). Its first
version (``droute_4``, on the tree of ``cts_4``) repaired to +0.016 ns on extracted wires, but the rerouted
database read -2.442 ns: repair had removed buffers on nets that placement estimates as short and that
route around a macro. The stage now never removes buffers, keeps 0.1 ns of setup margin, and runs two
rounds of repair, reroute and extraction.

``signoff_a``
-------------

.. code-block:: text

   SIGNOFF FAIL gnateater (not signed off): 6 passed; failed: gatesim, size, equiv, crossings, placement,
   macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals,
   record; open: rtl, structure, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels

Every check listed as failed failed only on its own pending row ("nothing fails under the pending row"),
so its checks passed. The real misses were:

============  ==============================================================================
 check         miss
============  ==============================================================================
 slack         setup -1.687 ns (func, capture and mbist, slow corner), hold -0.065 ns (fast)
 electrical    slew at bank data inputs up to 2.33 ns against 0.595 ns, capacitance up to 428 fF
 clocks        clock slew 306 ps against 150 ps at 13 sinks in the strip south of the control row
 antenna       one net, ratio 415.85 against 200
 rtl           3,822 registers unmatched after 36 RTL registers found no partner
 structure     csr_wdata[31:24] unread
============  ==============================================================================

Figures of ``signoff_a``:

======================================  =====================
 figure                                  value
======================================  =====================
 DRC markers (kit deck, main rules)      0
 LVS                                     pass
 BIST and every other bench run on the   pass, 3 random starts
 synthesized and final netlists          and all ones
 power, concurrent BIST                  137.06 mW
 static IR drop, worst rail              8.5 mV (0.71%)
 clock latency, skew (sign-off)          2.349 ns, 0.480 ns
 coverage, lines and branches            99.85%, 99.69%
 mutants                                 29 of 30, 20 of 20
 wire length                             4.67 m
======================================  =====================

Changes after it: ``csr_wdata[31:24]`` is listed as unread with its reason, the registers without a
partner are listed under ``[[retimed]]`` (``--only rtl,structure`` was run again on the same netlist),
and the pending rows under which nothing failed were removed.

Not run in ``signoff_a``: KLayout's density rules and the extra DRC rules, which sign-off leaves out.

``droute_5``, ``final_5`` and ``signoff_b``
-------------------------------------------

``droute_5`` routed ``groute_4`` (the tree of ``cts_4``, with the strip's own tap) with the ECO in two
rounds. The first round took the extracted setup WNS from -1.678 ns (TNS -564.8 ns) to -1.367 ns (TNS
-119.5 ns). The second round's incremental global route left congested guides:

.. code-block:: text

   eco round 2: 190 nets to route again
   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR DRT-0352] Input route guides are congested.

The stage stopped before it saved the database, so ``final_5`` was made from the routed database ahead
of the ECO, as ``final_2`` was. ``flow/eco.tcl`` now runs one round. ``signoff_b`` is the second whole
``signoff run --record``, on ``final_5``.

Own clock script on ``final_5`` (extracted):

==========  ==============  ============  =======
 corner      insertion       skew          limit
==========  ==============  ============  =======
 slow        2.713 ns        0.685 ns      3.0 ns, 0.6 ns
 fast        1.257 ns        0.358 ns      3.0 ns, 0.6 ns
==========  ==============  ============  =======

The earliest sink at the slow corner is a BIST collar flop in the lower channel (2.028 ns) and the latest
a scheduler flop (2.713 ns). ``droute_2`` on the tree of ``cts_3`` had 0.505 ns, so the strip's own tap
cut the strip's clock slew (306 ps to 199 ps at the typical corner in sign-off) but not the skew, which
rests on branches that the balancing meets only in their mean.

``signoff_b`` ended with 26 checks passed and three open:

.. code-block:: text

   SIGNOFF FAIL gnateater (not signed off): 26 passed; failed: antenna; open: slack, clocks, electrical

``antenna`` failed only because its pending row had nothing left to hold. DRC found 0 markers in 3,552 s,
LVS matched, the static IR drop was 8.36 mV (0.70%) at 134.21 mW of BIST power, and sign-off's own clock
figures were 2.157 ns of latency and 0.739 ns of skew at the slow corner. Setup in shift mode had
+0.205 ns, and hold in mbist mode +0.010 ns.
