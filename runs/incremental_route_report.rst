Incremental global route: the congestion report's file name
===========================================================

The ECO runs eco1_m, eco1_n and clean_12 left files with unreadable names in the checkout's root (five in
clean_12), and clean_12's ECO build folder holds none of the reports that flow/eco1.tcl names
(``$reports/eco1_congestion.rpt``, ``eco1_congestion_gr1.rpt`` and the others). We reproduced this
outside the ECO with tests/cases/incremental_route_report.tcl, which leaves flow/eco1.tcl as released.

The script loads a copy of release 1.0.1's final database from clean_12 (byte for byte final_10's, MD5
f4d676f85976ea02eb4f4cf193c31e95, unchanged after the runs) and sets the ECO's routing layers and layer
adjustments. It then runs three incremental global routes, ``global_route -start_incremental``, a move of
one buffer (``pin_buffer_u_bank0_u_macro_A_DIN_0_``, 0.96 um, two sites) and ``global_route
-end_incremental -allow_congestion -congestion_iterations 30 -congestion_report_file NAME``. The buffer
moves east, back and east again. After each route the script lists the files in its working folder. It
names the reports in three ways:

* call: the name is built in the command's arguments (``reports/congestion_$step.rpt``), as
  flow/eco1.tcl builds ``$reports/eco1_congestion_gr$round.rpt``, so it is freed when the command returns
* held: the name is kept in a global array for the whole session
* ahead: the held name is also given to ``global_route -start_incremental``

Commands, from the checkout, with OpenROAD 26Q2 on two threads, one session for each way and each in its
own empty working folder (runs stray_call, stray_call_again, stray_held and stray_ahead):

.. code-block:: text

   script=$PWD/tests/cases/incremental_route_report.tcl
   cp CLEAN_12/gnateater/final.odb build/stray/final.odb     # CLEAN_12: clean_12's build folder
   mkdir build/stray/call && cd build/stray/call
   ROUTE_DB=../final.odb REPORT_NAMING=call openroad -threads 2 -no_init -exit $script

Each session took about 9 s. The call session printed:

.. code-block:: text

   files after first route (report named reports/congestion_first.rpt):
   files after second route (report named reports/congestion_second.rpt):
     _d8951e2d81550000_p_odb__dbBlock (501 bytes)
   files after third route (report named reports/congestion_third.rpt):
     \x01 (501 bytes)
     _d8951e2d81550000_p_odb__dbBlock (501 bytes)

Results
-------

Every file that appeared holds the same 501 bytes, a list of three congested gcells.

========== ============================ ==================================== =============================
naming     after the first route        after the second route               after the third route
========== ============================ ==================================== =============================
call       nothing                      ``_d8951e2d81550000_p_odb__dbBlock`` ``\x01``
call again nothing                      ``_d835bf31ee550000_p_odb__dbBlock`` ``\x01``
held       nothing                      reports/congestion_first.rpt         reports/congestion_second.rpt
ahead      reports/congestion_first.rpt reports/congestion_second.rpt        reports/congestion_third.rpt
========== ============================ ==================================== =============================

The call sessions' files lie in the working folder itself. The list after each route holds the files
written by the routes before it as well, and the table gives only the new one.

An earlier form of the script, which also stored the name in the array in the call session without
using it, gave reports/congestion_second.rpt after the second route: that string had taken the freed
memory. What a freed name yields therefore depends on the allocator, not on the script.

Cause
-----

The fault is in the installed router, and the likely cause given in runs/eco_1_1.rst is confirmed with
one addition. In the global router's public source, ``global_route`` hands the name to the router,
which keeps the pointer (``const char* congestion_file_name_``) rather than a copy. The router copies the
name into its FastRoute core only when it initializes (``initFastRoute`` calls ``configFastRoute``). An
incremental route initializes at its start, on first use or when the design has detailed routes, and
never at its end. So the name given to ``-end_incremental`` is read at the next
``-start_incremental``, after Tcl has freed it. The first route writes nothing, since the router has no
name yet when it starts. Each later route writes its report under the name that the route before it was
given, and in the call form that name is whatever then occupies the freed memory. Here that was a SWIG object name of the block, which changes with the address space from
run to run, and a single byte 0x01. Such a name has no folder, so the file is written in the working
folder, which for ``make eco1`` is the checkout's root. The held form leaves no stray file but still
writes each report one route late. Only the ahead form writes each report under its own name.

Workaround
----------

Keep the report's name in a variable that lives for the whole session, and give it to ``global_route
-start_incremental`` as well as to ``-end_incremental``. flow/eco1.tcl is not changed in release 1.1,
because that would change the ECO's stage key. The stray files are not part of any result.

Not checked
-----------

* The source read is the public repository's current global router, not the revision of the installed
  26Q2 build. The installed build behaves as that source reads.
* The five files of clean_12 were not kept, so their names were not compared with these.
* flow/groute.tcl, flow/eco.tcl and flow/reconnect.tcl use the same call form and were not tried.
  clean_12's release 1.0.1 build folder holds no congestion report at all, not even
  groute_congestion.rpt from the full global route. Whether the router writes a report when no gcell is
  congested was not checked.
