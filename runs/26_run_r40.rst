ECO1's scan chains, spares, session and held wires, run R40
==========================================================

ECO1's layout of run R39 failed its sign-off and the project's checks in four
places (record ECO1 within its cell limit, run R39): scan chain 3 broken with
875 flops on no chain, three arbiter spares 21.5 to 23.0 um from the
arbiter's centre, setup -17.4 ps after a session that ended on a placement
with no repair after it, and 14 M2 rule markers beside the new flops, which
the ECO router had reported clean. R40 traced each to its cause on a fresh
build of this machine, whose build folder started empty.

R40
---

R40 is ``make final FLOW_CORES=11`` of e835c1e's sources, whose A0 RTL and
flow up to the final database are those of R37 and R38, then ``make eco-a0``
with the ECO route of this commit (still running when this record was
written), and trials of ECO1 on a copy of the flow's routed database, variant
``base``. That database is not the A0 layout: A0's timing ECO has not yet
run on it. The trials use ECO1's synthesis of this build, ``eco_patch.py``
on 4 threads and the ECO session on 7.

The flow's final database equals R37's figures: setup +12.7 ps, hold
-10.0 ps (which A0's timing ECO repairs), no router marker.

Scan chains and spares
----------------------

The patch of e835c1e and the patch of this commit, each on its own copy of
that database, with ``verif/scan_chains.tcl`` and ``flow/check_eco.py`` on the
patched database:

.. code-block:: text

   e835c1e   ECO PATCH PASS: 246 cells added, 0 moved, 81 removed
             scan_chains: chain 3 does not run from scan_in[3] to scan_out[3]
             scan_chains: 875 scan flops are on no chain
             ECO FAIL: spare_u_arbiter_AND2x2_2 is 21.5 um from the centre of u_arbiter
             ECO FAIL: spare_u_arbiter_AND2x2_3 is 23.0 um from the centre of u_arbiter
             ECO FAIL: spare_u_arbiter_XOR2x1_3 is 21.9 um from the centre of u_arbiter
   this      ECO PATCH PASS: 246 cells added, 0 moved, 81 removed
             scan_chains: chain 3 has 1158 flops, not inverting   (the 7 others whole)
             ECO PASS  u_arbiter: farthest 15.2 um from the centre of its 31 flops

The chain: a trace from ``scan_in[3]`` on e835c1e's patched database stops
after 283 flops at ``u_miss_ctrl.wake``, whose output then fed only the new
gate ``eco1_cell_75``. Its net was one of the 25 that the patch moves to new
logic, and the move took the next chain flop's SI with the functional loads.
The patch now leaves a moved net its scan loads: flop SI and SE, clock-gate
SE, the scan-out gates, and buffers and inverters that lead only to these.

The spares: the new flops of the tag pipe and the arbiter started at, and
were drawn to, the centre of both units' flops together, so the arbiter's new
flops stood toward the tag pipe and moved the centre of the arbiter's 31
flops by 8.0 um. Each new flop now starts at and is drawn to the centre
of its own unit's flops.

The ECO session
---------------

The session of e835c1e repaired, placed and timed the placed result in up to
three rounds and ended on the last placement whatever it found. With six
rounds that each repair and place again until the placed result reaches
5 ps, ECO1's session on the flow's database placed at:

.. code-block:: text

   [INFO FLW-0930] 6_eco_before.rpt: setup -276.8 ps, hold -10.0 ps, slew violations 29.
   [INFO FLW-0930] 6_eco_repaired.rpt: setup 5.1 ps, hold 2.4 ps, slew violations 0.
   round 1  setup  -9.2 ps   15 new cells upsized, sizing margin 19.3 ps
   round 2  setup -10.0 ps    6 new cells upsized, sizing margin 35.7 ps
   round 3  setup  -1.6 ps    sizing margin 42.9 ps
   round 4  setup  +0.5 ps    sizing margin 28.8 ps
   round 5  setup  +4.9 ps    sizing margin 21.0 ps
   round 6  setup  +4.9 ps    hold +7.7 ps in rounds 2 to 6
   [ERROR FLW-0945] Placed, round 6: setup 4.9 ps (wanted 5 ps), hold 7.7 ps; ...

``repair_timing``'s own view after each round's repair stood 14 to 38 ps
above the placed view that followed. A separate session on the patched
database, unplaced, with one sizing pass (15 flops and 179 other cells
resized) read +11.9 ps in ``repair_timing``'s view and +9.1 ps with the
start's SPEF read again and the patch's nets estimated. So most of the gap is
the placement, which legalizes the resized and new cells away from their
places. The sizing pass of each round now has its margin widened by the last
round's gap, and the last round stops the session only where setup or hold is
negative; setup that is met but short of 5 ps gives a warning.

That run stopped at its sixth round on the first rule. The session was run
again with the final rule, followed by ``make eco-route``: see Results.

Held wires beside new cells
---------------------------

The ECO router holds every unchanged net as fixed wiring and does not judge
one fixed shape against another, so a held M2 wire beside the M2 pins and
obstructions of a new scan flop (D, SE and the flop's inner wiring are on M2)
is never checked; only held wires that overlap or touch a pin were released.
R39's 14 markers (9 end-of-line keep-out, 2 end-of-line spacing, 2 metal
spacing, 1 corner spacing) all lie beside the new ``held_set`` and
``held_way`` flops. The ECO route now reads the start database and releases
held nets within 0.05 um of a shape above M1 of a cell that is new, moved or
resized, the farthest reach of M2's rules being 0.031 um, and its route check
fails where a held wire lies that close to such a shape.

In this build's first pass of A0's timing ECO, the release took 10 held nets
beside the M2 shapes of resized clock gates of the miss control's buffer
slots (``u_miss_ctrl.g_buffer_slot[*].u_slot_gate``). A0's layout can
therefore differ from R37's, and it is signed off again.

Results
-------

The session again with the final rule, on the same patched database:

.. code-block:: text

   [INFO FLW-0930] 6_eco_repaired.rpt: setup 5.1 ps, hold 2.4 ps, slew violations 0.
   rounds 1 to 6 as above, to +4.9 ps
   [WARNING FLW-0947] Placed, round 6: setup 4.9 ps, met but short of the margin of 5 ps that the rounds aim for.
   [INFO FLW-0930] 6_eco_placed.rpt: setup 4.9 ps, hold 7.7 ps, slew violations 0.
   [INFO FLW-0936] 450 new and 188 changed or moved cells, 1276 nets to route again.

The flow's database, unlike A0's layout, still misses hold (-10.0 ps on 192
endpoints), and the session's hold repair added about 200 buffers there, so
its count of new cells is not ECO1's on A0 (R39: 235 new, the patch's 216
gates among them). The 188 changed cells are start cells that the repairs resized;
244 of the session's 365 resizings (RSZ-0051) were a change of threshold
voltage alone. Its route of the changed nets (``make eco-route``) was still
running when this record was written, so the trial gives no routed result,
and whether the release clears R39's markers is not yet shown.

A0's timing ECO, first pass, with this commit's route: 533 nets routed
again, 18 of them released held nets, in 5,510 s (one group of 12 nets took
1,900 s to clear 2 markers), and its route check passed, also the new part:

.. code-block:: text

   eco_route: 254 new, moved or resized cells on changed nets, 10 held nets beside their shapes (98 s)
   eco_route_check: new, moved or resized cells checked for held wires beside them: 254, held nets beside them: 0 (150 s)

That pass left hold at -3.5 ps (R37's first pass: -2.5 ps), and the
second pass's session repaired it to +10.0 ps with 74 new cells; its route
was running when this record was written.

``make eco-route-selftest`` on a copy of that pass's routed database:
all four cases fail as they should. In the beside case the start copy has
``u_integrity.access_wdata[11]`` one site away, and the check fails with

.. code-block:: text

   ECO ROUTE FAIL: held net _14029_ lies within 0.05 um of a pin or obstruction of u_integrity.access_wdata\[11\]$_DFF_P_ on M2

In the trial's route of ECO1, the release took 66 held nets beside new,
moved or resized cells, 26 of them beside the new ``held_set`` and
``held_way`` flops, where R39's markers stood.

Not done
--------

* ECO1 was not laid out on this build's A0, which A0's timing ECO had not
  finished when this record was written, so ECO1, B0 and B1 are not signed
  off and no ``make signoff`` of one commit ran. The delivered B0 and B1 stay
  release 1.1's.
* ECO1's trials ran on the flow's database, not on A0's layout, so their
  timing figures are those of that database.
