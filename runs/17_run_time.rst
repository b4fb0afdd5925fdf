Run time of make signoff (R23)
==============================

R23's ``make signoff FLOW_CORES=11`` took 5 h 12 min 35 s on the machine of
15 cores, from 01:25:27 to 06:38:02. B1 will add a metal-only stage and its
sign-off to the same make, and all four revisions should fit in 5 h. We read
R23's logs to find where the time goes. Nothing was run again for this
record except one synthesis of ECO1, the ``rtl`` check of B0 alone and dry
runs of the make.

Start and end times come from the file times of each step's log and
results, the wall and CPU figures from the ``Elapsed time`` line that ORFS
prints under every step, and the ECO steps from the seconds that
``eco_patch`` and ``eco_route`` print. In a sign-off run, ``report.json``
gives for each check the time from the run's start at which the check ended
(``rtl`` at 1,911 s in A0's run, where the ``rtl`` folder was last written
1,911 s after ``.signoff``), not the check's own duration.

Timeline
--------

The make is one chain of five steps, with the sign-off of A0 and ECO1 beside
the next layout. Threads busy is CPU time over wall time where the tool
prints both.

========================================  ========  =========  ============
Step                                      Start     Wall       Threads busy
========================================  ========  =========  ============
**flow to the final database**            01:25:27  2 h 12:21  6.4 of 11
synthesis                                 01:25:30  2:40       1.0
floorplan (4 steps)                       01:28:12  2:28       1.0
placement (5 steps)                       01:30:44  11:55      1.5 to 2.4
clock tree                                01:42:42  8:33       2.5
global route and its repairs              01:51:18  27:24      2.7
detailed route                            02:18:44  1 h 12:08  9.8
fill, final report, GDS                   03:30:54  6:54       1.0 to 1.7
**A0 timing ECO** (7 threads)             03:37:48  50:13
``eco.tcl``                               03:37:48  2:55
``eco_route.py``, 12 sessions             03:40:47  37:41      5.8 in DRT
route check                               04:18:28  2:26
final report                              04:20:54  6:49       1.6
GDS merge                                 04:27:45  0:16       1.0
**ECO1 layout** (7 threads)               04:28:01  47:17
synthesis                                 04:28:03  2:52       1.0
``eco_patch.py``                          04:30:55  10:38
``spef_drop.py``                          04:41:33  0:05
``eco.tcl``                               04:41:38  7:27
``eco_route.py``, 7 sessions              04:49:05  17:48      5.4 in DRT
route check                               05:06:53  2:05
final report and GDS merge                05:08:58  6:20       1.6
**B0 layout** (7 threads)                 05:15:18  45:53
synthesis                                 05:15:20  2:28       1.0
``eco_patch.py``                          05:17:48  7:47
``eco.tcl``                               05:25:40  4:42
``eco_route.py``, 7 sessions              05:30:22  21:56      4.9 in DRT
route check                               05:52:18  1:59
final report and GDS merge                05:54:17  6:54       1.6
**B0 sign-off step**                      06:01:11  36:51
views                                     06:01:11  4:14
``signoff run``, ``-j 8``                 06:05:26  30:57
register testbench                        06:36:23  0:27
layout checks                             06:36:50  1:12
A0 sign-off step (beside ECO1 layout)     04:28:01  37:37
ECO1 sign-off step (beside B0 layout)     05:15:18  38:29
========================================  ========  =========  ============

Some of the lines behind these figures:

.. code-block:: text

   base/5_2_route.log  Elapsed time: 1:12:08[h:]min:sec. CPU time: user 41082.14 sys 1518.34 (984%).
   base/5_1_grt.log    Took 319 seconds: repair_design -verbose -slew_margin 20
                       Took 517 seconds: repair_timing -setup_margin 45 -hold_margin 20 -repair_tns 100 -verbose
                       Took 344 seconds: source .../flow/route_global.tcl
                       Elapsed time: 27:24.43[h:]min:sec. CPU time: user 4234.44 sys 241.68 (272%).
   eco/6_eco_route.log eco_route: 250 changed nets in 7 groups (27 s)
                       eco_route: wires of 267 nets copied, 17 of them released held nets (2260 s)
   eco1/6_eco_patch.log
     eco_patch: ABC finds out:d:u_arbiter.parked_grant[0] different in the patch of attempt 1, and its pattern is added (202 s)
     eco_patch: 16 new registers, 90 new gates, 6 nets moved to new logic, 1 sink pins rewired (228 s)
     eco_patch: ABC found no difference and reached no verdict within its time, attempt 2 (611 s)
   b0/6_eco_patch.log
     eco_patch: ABC found no difference and reached no verdict within its time, attempt 1 (441 s)
   b0/6_eco_route.log  eco_route: session group3b: 8 nets routed, 1 markers, held nets in markers: 1 (1269 s)
   b0/6_report.log     Elapsed time: 6:35.33[h:]min:sec. CPU time: user 566.28 sys 53.58 (156%).
   signoff-b0.log      PASS  drc          3 of 3 items passed, 1627 s
                       PASS  mutants      2 of 2 items passed, 1652 s
                       PASS  rtl          7 of 7 items passed, 1856 s

Inside the steps:

* The router sessions of the ECO stages keep DRT busy on 4.9 to 5.8 of
  their 7 threads, but each session spends about 20 s reading the database
  (12 sessions in A0's ECO, 7 in ECO1 and in B0), and the sessions run one
  after the other.
* Each ABC ``cec`` call in ``eco_patch.py`` runs to its 300 s limit when it
  finds no difference (ECO1's second attempt, B0's first), after two Yosys
  runs of about 30 s each that write the AIGs one after the other.
* A final report spends about 1 min reading, writing and extracting the
  database, then about 4 min on the IR drop and the stock metrics, 55 s on
  the project's slack summary and 30 s on pictures. The next stage needs
  only ``6_final.odb``, ``.sdc`` and ``.spef``, which exist after the first
  minute.
* In each sign-off run every check but ``rtl`` has ended by 1,512 s (A0),
  1,551 s (ECO1) and 1,652 s (B0), and ``rtl`` ends 400, 666 and 204 s
  later, so the run lasts as long as ``rtl`` does. B0's run alone took
  30:57 and A0's, beside a layout on 7 threads, 31:52.
* ``rtl`` alone is much shorter. ``signoff run signoff/hmb_engine_eco2.toml
  --only rtl -j 3`` on R23's B0 layout, on this machine with other work at a
  load of about 4, passed in 726 s on one thread (12:13 wall, 100% of one CPU), with the
  same items, notes and ``points.txt`` as in R23. In R23's full run its
  optimised read ran at 1,487 s, against 389 s alone, so ``rtl`` spent
  about 18 min waiting behind the other checks.
* A0's and ECO1's sign-off steps finished 9:40 and 7:24 before the layout
  beside them, so they are not on the critical path.

Critical path
-------------

The whole make is its critical path: flow (2 h 12:21), A0's timing ECO
(50:13), ECO1's layout (47:17), B0's layout (45:53) and B0's sign-off step
(36:51). Single-threaded or nearly idle on it:

* about 60 min of the flow outside detailed route at 1.0 to 2.7 threads, on
  a machine of 15 cores,
* the ECO syntheses (5:20), patches (18:25, most of it one Yosys or ABC
  process) and ``eco.tcl`` sessions (15:04),
* the route checks (6:30) and the final reports (19:28 at 1.6 threads),
* the end of every sign-off run, when only ``rtl`` is left.

With B1 added, B0's sign-off step moves beside B1's layout and B1's sign-off
step ends the make. Before B1's stage existed, we assumed that it would take
35 to 45 min like ECO1 and B0, which would have made the make about 5 h 50
min to 6 h (B1's stage below).

Cuts that change no result
--------------------------

=====================================================  ===============  ================
Cut                                                    Gain in R23      Status
=====================================================  ===============  ================
ECO syntheses beside the flow (``eco-synth-eco1``,     5:20             in the Makefile
``eco-synth-eco2``)
route check beside the final report and GDS merge      6:30             in ``eco.mk``
next stage starts once ``6_final.odb``, ``.sdc`` and   about 22:00      proposed
``.spef`` exist, while the rest of the final report
runs beside it (4 stage boundaries)
AIGs of gold and gate, and the two generic netlists,   about 0:30 a     proposed
written side by side in ``eco_patch.py``               stage
layout checks of the last revision beside its          about 1:00       proposed
``signoff run``, once the run's SPEF is written
more job slots (``-j 12``) for the last revision's     up to 10:00,     proposed
``signoff run``, which runs alone                      not measured
=====================================================  ===============  ================

The two cuts in the Makefile take about 16 min off a make with B1, since
B1's stage will gain about 2:30 and 2:00 from them too. A test
synthesis of ECO1 with ``make eco-synth-eco1`` (2:33) gave
``1_1_yosys_canonicalize.rtlil``, ``1_2_yosys.v``, ``mem.json`` and
``1_synth.odb`` equal to R23's once the build paths are replaced.
``1_synth.sdc`` lists two derates of ``fakeram_256x128`` in another order,
and no ECO step reads that file. The dry runs show the new order:

.. code-block:: text

   $ make -n signoff MAKE='echo make'
   { status=0; for step in $steps; do \
         echo make --no-print-directory eco-synth-$step ECO_CORES=7 \
   ...
   echo make final || status=1; \
   ...
   [eco-layout-eco1] make --no-print-directory eco-layout-eco1 ECO_CORES=7 ECO_SYNTHESIZED=1
   [eco-layout-eco2] make --no-print-directory eco-layout-eco2 ECO_CORES=7 ECO_SYNTHESIZED=1

   $ make -n eco-layout-eco1 ECO_SYNTHESIZED=1 MAKE='echo make' ECO_OPENROAD='echo openroad'
   cp .../eco1/6_eco_routed.odb .../eco1/6_1_fill.odb
   rm -f .../eco1/6_eco_route_check.rc; { echo openroad ... eco_route_check.py ...

The syntheses add one Yosys process beside the flow's first 6 min, and a
route check adds one thread beside a final report at 1.6, so the machine
stays within its 15 cores except where a sign-off run on 8 slots sits beside
a layout on 7. The sign-off steps beside the layouts stay off the critical
path, because only the end of the make waits for them.

The third cut needs the ECO step to wait for the line ``PSM-0040`` that the
final report prints after it has written and read the SPEF, or a split of the
stock final report. We did not write either.

Cuts that need a repeat test
----------------------------

=====================================================  ==============
Cut                                                    Gain, estimate
=====================================================  ==============
router groups whose kept regions do not overlap        A0 about 18,
routed side by side, 7 threads each (14 on the A0      ECO1 and B0
ECO, where nothing runs beside it)                     about 8 each
one router session per stage instead of one per        about 9 over
group (about 20 s of loading each)                     three stages
``eco_patch.py`` goes on with the patch while ABC's    6:23 on ECO1,
last ``cec`` runs, and starts again only if ABC        6:43 on B0
finds a difference
``FLOW_CORES=14``: detailed route at 9.8 of 11         about 10 to 15
threads in R23
=====================================================  ==============

Each of them could change a database, so each needs ``make eco-repeat`` (or
a flow built twice) with every result file compared to R23's before it goes
into ``make signoff``. With the two cuts in the Makefile and the proposed
report overlap, a make with B1 would take about 5 h 10 min to 5 h 20 min.
The router groups side by side would bring it to about 4 h 35 min to 4 h
45 min, and ``FLOW_CORES=14`` alone to about 5 h, if the estimates hold.
A shorter ABC limit (``ECO_PROOF_SECONDS``)
is not proposed, because a time-out in the attempt that finds a difference
would keep a wrong patch.

B1's stage (R25)
----------------

B1's stage was built later, and its repeat test R25 gives its times: two
copies side by side on 7 threads each, beside a sign-off run on 6 slots.
Each copy took 15 min 39 s: synthesis 2:37, the metal-only patch 2:29 (its
ABC proof of the four changed points took 41 s, where a whole-design proof
ran into the 300 s limit), one router session of 13 nets 1:41, the route
check beside the final report 6:41, GDS merge and the mask report 1:53. In
``make signoff`` its synthesis runs beside the flow, so about 13 min of it
is on the critical path. B1's sign-off run on 12 slots, with little else
running, took 31 min 51 s (R24, at 1578117), its ``rtl`` check ending last
at 1,895 s, so the extra slots did not shorten it.

With these figures, a make of four revisions would take about the flow
(2 h 12 min), A0's ECO (49 min), ECO1's layout (42 min) and B0's (41 min)
with the two cuts in the Makefile, B1's layout (13 min) and B1's sign-off
step (views and sign-off, about 37 min): about 5 h 15 min, which misses the
5 h aim by about 15 minutes unless the report overlap above is made. This
is an estimate from R23 and R25, not a measured make.

Not measured
------------

* The CPU load of the ECO steps that ORFS runs with ``run`` (``eco.tcl``,
  ``eco_patch.py``) and of the route check, which print no CPU time.
* Whether ``-j 12`` shortens the last sign-off run. The run would end no
  earlier than ``rtl`` alone (12 min) or the end of ``drc`` and
  ``mutants`` (about 27 min at ``-j 8``), and more load slows ``rtl``'s last
  ABC call, which once ran past its time-out (patience = 3 now covers it).
* A make of all four revisions. Its time is the estimate above.
* No ``make signoff`` was run with the new order. The gains are R23's
  figures.
