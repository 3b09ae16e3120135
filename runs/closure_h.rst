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
