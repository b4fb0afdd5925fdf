ECO1 within its cell limit, run R39
===================================

ECO1 with the mends of faults 1, 2 and 5 did not fit its ECO: its patch of
the routed A0 added 558 cells against 300 and missed setup by 368 ps after
repair (record Sign-off from a clean checkout, run R38). Two causes were
found in the patch's log. The fresh flag of each fill-table entry made the
patch rebuild every entry's set compare for the reserved ways, and the
patch rebuilt the whole miss check (178 gates for the allocation, 51 for one
reserved way) wherever A0's old function of a moved signal was left only as
its inverse.

Changes
-------

* ECO1 holds the filled ways by set in the tag pipeline (Fresh ways in the
  specification): four held ways, the set and a flag for two sets, 11 flops
  in place of eight fresh flags and ``kept_way``. The fresh state also ends
  in the slot after a fill-woken write (design review, Review of the held
  ways). A0's reservation, result and allocation stay nets of their own, and
  the held ways and the wider keep each add one term to them.
* The patch reuses such a function through one inverter.
* The functional ECO session sizes and places the patch's gates as its own
  cells, and upsizes new cells on paths that still fail with the start's
  parasitics. ``repair_timing`` estimates again the nets at the cells it
  sizes, and it found the placed layout met where those parasitics gave
  -65.2 ps through patch gates of x1 drive (an AND5x1 at 227 ps of slew).

R39
---

R39 is a run stage by stage in a worktree of the sources of d273a10, on a
copy of R38's routed A0 (variant ``eco``, whose inputs these sources leave
as they are). ECO1's and B0's synthesis, ``make eco-layout-eco1`` up to its
patch, then the ECO session, ``make eco-route`` and the report and GDS steps
by hand with the same settings, ``make signoff-eco1 SIGNOFF_ARGS=--record``,
and ``make eco-layout-eco2`` and ``make eco-layout-b1``, each on 7 threads.

.. code-block:: text

   ECO PATCH PASS: 246 cells added, 0 moved, 81 removed, not proven by ABC within its time, left to sign-off's equiv check
   [INFO FLW-0930] 6_eco_before.rpt: setup -282.0 ps, hold -5.4 ps, slew violations 29.
   [INFO FLW-0930] 6_eco_repaired.rpt: setup 7.6 ps, hold 7.6 ps, slew violations 0.
   [INFO FLW-0946] Round 1: 12 new cells on failing paths upsized.
   [INFO FLW-0946] Round 2: 5 new cells on failing paths upsized.
   [INFO FLW-0944] Placed, round 3: 454 new or changed nets estimated from their placement, setup -14.4 ps, hold 8.6 ps.
   [INFO FLW-0936] 235 new and 35 changed or moved cells, 472 nets to route again.
   eco_route: wires of 611 nets copied, 22 of them released held nets (2150 s)
   ECO ROUTE PASS
   SIGNOFF FAIL hmb_engine_eco1 (not signed off): 26 passed; failed: routing, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

=========================  ====================  ====================  ====================
Figure                     R38 (558-cell form)   R39 (held ways)       limit
=========================  ====================  ====================  ====================
patch, cells added         558                   246 (30 flops)        300 added or moved
patch, cells removed       131                   81
setup before repair        -842.8 ps             -282.0 ps
setup after the session    -458.0 ps (placed)    -14.4 ps (placed)     0
setup at sign-off          not routed            -17.4 ps (8 ends)     0
router markers             not routed            0                     0
=========================  ====================  ====================  ====================

ECO1's sign-off passes 26 checks, among them ``equiv``, ``rtl``,
``frozen`` (7 of 7, with the list that ``flow/eco_except.py`` writes from
the patch report), ``lvs``, ``drc``, ``bench``, ``coverage``, ``mutants``
and ``gatesim``, and the ``eco_cells`` goal is met, so its pending row went.
Three checks fail:

* ``slack``: setup -17.4 ps on 8 endpoints, from ``u_tag_pipe.a_addr[5]``
  to the clock-gate enable of fill-table entry 3. The session's last round
  placed the upsized cells and is not followed by a repair.
* ``routing``: 14 M2 rule markers beside the new ``held_set`` and
  ``held_way`` flops, which the ECO router reported clean.
* ``goals``: the pending row of ``eco_cells``, which no longer fails.

Of the project's checks, the clocks, the SLVT share (12.1% of 59,443 cells),
the proofs and their must-fail copies pass. The scan shift simulation finds
no chain list in the patched database, and the layout checks find scan chain
3 broken there (875 flops on no chain) and three spares of the arbiter 21.5
to 23.0 um from its centre. Each miss stands in ``signoff/pending``.

ECO2 on that layout adds 184 cells (0 moved, 33 removed), and its session
ends at +3.0 ps placed; its route passes. B1 on that B0 uses four spare XOR2
gates and changes only wiring layers (``ECO MASKS PASS``). Neither was
signed off, since ECO1 under them is not.

Not run
-------

* ``signoff-b0``, ``signoff-b1``, the views of B0 and B1, ``signoff run
  --release``, and a ``make signoff`` of one commit from an empty build
  folder. ``runs/signoff.csv`` keeps release 1.1's rows for ECO1, B0 and B1,
  because R39 does not sign ECO1 off.
* The cause of the broken scan chain in the patched database was not traced.
* No layout picture was made of R39.
