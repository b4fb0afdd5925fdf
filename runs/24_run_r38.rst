Sign-off from a clean checkout, run R38
=======================================

``make signoff`` of 5dead7b from a clean checkout exits with 2. A0 is
built and signed off, and then ``eco-layout-eco1`` stops in ECO1's patch,
which adds more than the 300 cells that an ECO may add or move (449 in
R37's trial). Every step after it is reported as not run: the ECO1 and B0
sign-offs and the ECO2 and B1 layouts. The other lines of that output that
name a failure belong to passing steps. Make prints the recipes of the scan
shift and clock checks, which hold the text of their failure messages, and
the proofs print sby's summary of each must-fail copy, such as
``tracker_keep_bad ... DONE (FAIL, rc=2)``, which the target requires.
Survivors 105 and 109 are notes of the mutant check, which passes with 18
of 20.

The same make also ran the flow on ``FLOW_CORES``, 8 by default, while
``views/a0`` and A0's recorded figures come from a flow on 11 threads.

Changes
-------

* ``make signoff`` runs the flow on ``SIGNOFF_FLOW_CORES`` (11) threads,
  whatever ``FLOW_CORES`` is. In R38 a flow on 8 threads of the same commit,
  started beside it, gave placement and clock-tree databases equal byte for
  byte to those on 11. It was stopped before detailed routing to leave
  memory for R38, so whether the routed layouts differ was not seen.
* A patch over the cell limit stops the ECO stage, as before, unless its
  size stands in ``signoff/pending`` as a miss under the key
  ``PREFIX_patch_cells``. Then the patch is written, the log ends with
  ``ECO PATCH OPEN`` and the figure, and the layout goes on, so that the
  revisions after it are built from the best ECO1 layout. Sign-off's
  ``eco_cells`` goal still judges the size, and its row in the pending list
  gives the same figure. ``make eco-patch-selftest`` still fails the patch
  on a limit of 20 (run on R38's ECO1 synthesis and A0's placed database,
  after its renamed-register case was moved from ``empty_slot``, which
  ECO1's netlist no longer has, to ``holder_valid``).
* The patch's ABC proof takes up to eight counterexamples an attempt, each
  from a run with the outputs already shown to differ tied to 0, over up to
  12 attempts (one counterexample over 5 attempts before).
* The summary of ``make signoff`` prints each step's verdict lines
  (``SIGNOFF``, ``ECO PATCH OPEN`` or ``FAIL``, and the ``FAIL:`` line of
  any of the project's checks).
* ECO1's ``[frozen]`` except list names its 31 new flops and the 131 cells
  of A0 that its patch removes, from R38's patch report.
* The functional ECO session no longer makes reverted start cells
  dont_touch (below).

R38
---

R38 is ``make signoff SIGNOFF_ARGS=--record`` of 7293f34 in a clone with
an empty build folder, on a machine of 15 cores and 47 GB. Commits 64c8df2
and fd12734 were pulled into the clone while it ran. They change only the
summary lines, the patch selftest and ECO1's ``[frozen]`` list, which no step
had read by then.

================================  =================  ===================================
Step                              Wall time          Result
================================  =================  ===================================
flow to GDS (11 threads)          1 h 31 min         setup +12.7 ps, no router marker,
                                                     as in R37
A0's timing ECO, first pass       47 min             245 new and 9 changed cells, route
                                                     check passes (59,783 held nets)
A0's timing ECO, second pass      16 min             70 new cells, setup +12.7 ps, hold
                                                     +10.0 ps in the session
A0's sign-off (``signoff-a0``)    34 min             **SIGNOFF PASS**, 29 checks
ECO1 layout                       stopped after      patch 558 cells (pending); session
                                  39 min             stopped on ODB-0370
================================  =================  ===================================

A0 repeats R37: ``rebuilt`` passes 4 of 4 against ``views/a0``, and
``--record`` rewrote A0's rows of ``runs/signoff.csv`` with the same
figures. Setup is +12.7 ps and hold at FF +8.6 ps; scan shift (8 chains,
8,110 flops), the four-state reset simulation, the six proofs with their
seven must-fail copies, and the layout checks (clocks at SS, TT and FF in
both modes, SLVT 12.0% of 59,259 cells, spares, outline and pins) pass. So
``make eco-a0`` from an empty build folder gives R37's A0 layout.

ECO1
----

ECO1's patch of the routed A0 layout, with the mends of faults 1, 2 and 5:

.. code-block:: text

   eco_patch: 31 new registers, 418 new gates, 22 nets moved to new logic, 12 sink pins rewired (85 s)
   eco_patch: the patch adds 449 cells, more than the limit of 300, a miss listed as pending (85 s)
   eco_patch: ABC finds out:d:u_tag_pipe.tracker_kept out:d:u_arbiter.loss_count[0] out:d:u_tag_pipe.a_priority ...
   eco_patch: 31 new registers, 457 new gates, 25 nets moved to new logic, 12 sink pins rewired (239 s)
   eco_patch: ABC finds out:d:u_arbiter.loss_count[0] out:d:u_arbiter.loss_count[3] ... out:d:u_client_port_0.eligible_replay[0] ...
   eco_patch: 31 new registers, 527 new gates, 25 nets moved to new logic, 12 sink pins rewired (417 s)
   eco_patch: ABC found no difference and reached no verdict within its time, attempt 3 (773 s)
   ECO PATCH OPEN (558 cells added and 0 moved, more than the limit of 300, listed as pending): 558 cells added, 0 moved, 131 removed, not proven by ABC within its time, left to sign-off's equiv check

The first patch, 449 cells as in R37's trial, differed from the new
netlist: the signatures of uniform random words had matched nets that differ
only in rare states. Each set of counterexamples made the patch larger, and
the third, of 558 cells, was neither shown different nor proven equal in
300 s. The same patch on A0's placed database, in a scratch folder, gave the
same 558 cells and 131 removed cells. Its miter stayed undecided under ABC's
``&cec`` (109 s, then the old engine to 1,082 s), ``dcec`` (754 s),
``&cec -x`` and ``&cec -y``, and ``cec -T 1000``. So the patch rests on the
random simulation of the patch stage and on sign-off's ``equiv`` and ``rtl``.

The ECO session then timed the patched layout:

.. code-block:: text

   [INFO FLW-0930] 6_eco_before.rpt: setup -842.8 ps, hold 8.6 ps, slew violations 30.
   [INFO RSZ-0094] Found 1044 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0094] Found 1038 endpoints with setup violations.
   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance _78177_

Before repair, the worst endpoints are ``u_tag_pipe.tracker_port``
(-842.8 ps), the clock-gate enables of the fill-table entries (-793.6 ps)
and the dirty bits (-790 ps), with a TNS of -572.9 ns. These are the
one-cycle miss check and the tracker, which now go through the patch's
reserved-way and tracker-keep logic. The patch builds that logic from the
fewest cells that match by signature, with no regard to depth. Repair
reached -368.1 ps with 1,038 endpoints failing. Some start cells that it had
upsized no longer fitted their sites, so they went back to their old size
and were made dont_touch, and the next repair stopped when it tried to put a
buffer on an input of one of them. The session now reverts such cells
without dont_touch, repairs again, and reverts once more after the last
repair.

The ECO1 layout was then run again in the same build folder at 49ecb64
(``make eco-layout-eco1 ECO_CORES=7 ECO_SYNTHESIZED=1``). The patch came out
the same (558 cells added, 131 removed), and the session ran to its end
without ODB-0370:

.. code-block:: text

   [INFO FLW-0940] 173 upsized start cells went back to their old size to keep their place.
   [INFO FLW-0930] 6_eco_repaired.rpt: setup -374.5 ps, hold 10.0 ps, slew violations 0.
   [INFO FLW-0944] Placed, round 3: 1185 new or changed nets estimated from their placement, setup -458.0 ps, hold 8.6 ps.
   [INFO FLW-0936] 180 new and 799 changed or moved cells, 1914 nets to route again.
   [INFO FLW-0937] ECO stage took 5951 s after loading.

Its route of 2,558 nets had not finished when the machine's session ended,
and no routed ECO1 of these sources exists. With setup 458 ps short after
placement, that layout could not have signed off.

Not run
-------

* The ECO1 layout to its end, ECO1's sign-off, ECO2 (B0), B1 and their
  sign-offs, in this run.
* A whole ``make signoff`` of one commit after these changes.
* ``signoff run --release`` on A0.
