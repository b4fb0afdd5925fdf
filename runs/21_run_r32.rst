Three more port faults and the ECO route, runs R32 to R34
=========================================================

Three faults were found at the ports of the mended design of R27 to R31
(commit 2fa813a). Each was mended in the RTL or in an ECO patch, the
testbench gained a test for each that fails before the mend, and the
mends, like those of R27, are not laid out. This record holds the bench
figures before and after, the review of the mends, the placement and global
route of the mended RTL (R33, R34), and the repair of the ECO route that
stopped R30 (R32).

=====  ===================================  ========  ================================================
Fault  What the ports showed                Revision  Mend
=====  ===================================  ========  ================================================
1      Line fills fall to 117.65 per 1000   A0, B0,   A fill-table entry's turn is L + 14: the AR slice
       cycles at a host read latency of     B1        passes the AR register through while it is
       50 cycles with dirty victims                   empty, a completion is asked for while the
       (121.2 clean), below the 125 that              check result is registered (T then does the tag
       the specification stated up to 50              update, the poison or nothing), the cycle after
                                                      a fill-woken write serves the next lookup (sent
                                                      back to replay if it hits), and a completion
                                                      may take the cycle after any write
2      With every victim dirty and W 42,    A0, B0,   Parked slots are woken at the write response,
       one write gets no fill for about     B1        the tracker entry is freed at the edge at which
       13,000 cycles: a replay that parks             the integrity macro captures the rewrite, a
       as a tracker entry is freed loses              refused lookup gets a retry result, and freed
       it to a new request at every free              entries are kept for the port with the replay
                                                      priority (see below for the form that B1 needed)
3      A forced lookup that allocates a     B0, B1    ECO1 holds the old way of a fresh entry that is
       fresh entry lets a second forced               allocated again in a 4-bit register, which
       lookup evict the line just filled,             reserves it until the fresh state ends
       round after round (61 fetches of
       one line in B1)
=====  ===================================  ========  ================================================

With the fill turn at L + 14 the write channel of B1's workload slipped two
cycles inside the measurement window (499 bursts in 4,000 cycles, 124.75
per 1000). A0 and B0 took the same slip before their window. A burst that
does not follow the one before it back to back now starts five cycles after
its line is queued, so the channel runs behind the copies by that margin
from its first burst (Specification, Write-back).

Before and after
----------------

Figures from the project's bench, each run alone with the plusargs named,
on the RTL of 2fa813a (before) and of this commit (after). Fill rates are
lines per 1000 cycles; waits are cycles from acceptance to response, with
the bound of the design decisions.

============================================  ========================  =====================================
Run                                           Before (2fa813a)          After
============================================  ========================  =====================================
``review +fill_rate``, L 50, dirty victims    A0 117.65, B0 117.70      125.0 on A0, B0 and B1
                                              (write-backs), B1 fails
                                              at L 47 (123.35)
``review +fill_rate``, L 50, clean victims    121.20                    125.0 on A0, B0 and B1
``starve +tracker``, L 24 and 40, W 42        A0 4,188 (bound 1,170),   passes on A0, B0 and B1
                                              B0 3,985, B1 3,662 at
                                              L 40 (bound 1,442)
``starve +progress +progress_part=fresh``     B1: 3,151 against 3,151,  passes on B0 and B1
                                              after 27 rounds; B0
                                              does not reach the case
``workload`` (B1)                             125 (before the L + 14    125
                                              change); 124.75 after it
============================================  ========================  =====================================

The waits of the tracker case stop at about 4,000 cycles because each trial
stops its traffic then; with 13,000 cycles of traffic the same write waited
13,188 cycles on A0. The tracker case uses L and W as the host is set, not
as the host model measures them (up to 66 cycles at L 24, since bursts queue
for the R channel), so its bound is the tighter one.

Review
------

The three mends were reviewed by reading the changed RTL and specification
against each other, with scratch runs at the ports (design review, Review
of the three mends). The review found that B1 still starved a write at a
full tracker with long write latencies (every victim dirty, L 24: 9,562
cycles at W 60 against a bound of 1,188, 7,823 at W 56), because forced
new requests took every freed entry while the port with the replay priority
was parked, and a parked slot counts no losses. A0 and B0 stayed within
216 and 256 cycles up to W 100. The mend keeps freed tracker entries for
the port with the replay priority from its third park for a full tracker
until one of its lookups passes T, and gives other ports' lookups that
need an entry a retry, forced ones included; a retry uses up a forced win.
Keeping from the first park lowered B1's fill rate to 123.71 at L 32, W 42,
and from the second to 124.75; from the third every rate is 125.00. The
tracker case of the bench gained a W 60 trial at L 24 with 12,000 cycles of
traffic, which failed on B1 before the mend (1,655 cycles against 1,188)
and passes after it.

Longest waits in cycles over four port skews, 12,000 cycles of traffic,
every victim dirty, before and after that mend (B0 and B1 at 38e3542 and
with the keep):

===  ==  =====  ===========  ===========  ============
W    L   Bound  A0           B0           B1
===  ==  =====  ===========  ===========  ============
42   24  1,170  160 / 160    188 / 176    240 / 214
42   40  1,442  176 / 176    200 / 192    264 / 256
56   24  1,184  180 / 186    232 / 227    10,685 / 298
60   24  1,188  216 / 214    256 / 234    9,562 / 344
80   24  1,208  268 / 295    336 / 336    564 / 396
100  24  1,228  332 / 400    342 / 450    845 / 473
===  ==  =====  ===========  ===========  ============

The review also found that B1's workload run gave 124.75 write-backs per
1000 cycles, which led to the write-back start hold above, that the
pipeline model had none of the new slot rules, and five low findings whose
text fixes are in the specification.

Flows of the mended RTL
-----------------------

R33 is ``make place FLOW_CORES=8`` of 9c75b09 (the fill turn alone) and
R34 ``make place`` and then ``make grt FLOW_CORES=8`` of 38e3542 (the fill
turn, the tracker wake and ECO1's kept way), each in a worktree with an
empty build folder. Neither has the write-back start hold of the final RTL.
Setup is read at SS from the flow's reports as in R27 to R29.

=================================  ====================  ====================  ====================
Figure                             R29 (edf8bd0's RTL)   R33 (9c75b09)         R34 (38e3542)
=================================  ====================  ====================  ====================
setup at placement, before repair  +10.98 / 0 ps         -27.88 / -637.86 ps   +3.57 / 0 ps
setup at placement, after repair   +11.0 / 0 ps          +0.2 / 0 ps           +3.5 / 0 ps
hold at placement                  -1.7 ps               +2.7 ps               +4.5 ps
setup after the tree's repair      -1.3 / -3.4 ps        not run               -0.4 / -0.6 ps
setup at global route              +14.35 ps, TNS 0      not run               +25.6 ps, TNS 0
hold at global route               +9.5 ps               not run               +10.0 ps
global route overflow              0                     not run               0
global route wire length           803,338 um            not run               768,190 um
=================================  ====================  ====================  ====================

In both placements the worst path before repair is the one that R29 left
worst: from the write-back copy position through the victim-copied mask
and the held-beat write select into a data macro's ``wd_in``. None of the
new logic is on it. The swing from -27.88 to +3.57 ps on that path between
two placements of nearly the same netlist shows how little margin it has.
R34's global route took 1,633 s and ``make grt`` ended with exit code 0;
the project's summary at global route (``5_global_route_slack.rpt``) reads:

.. code-block:: text

   worst slack max 25.6
   tns max 0.0
   worst slack min 10.0
   tns min 0.0

ECO route of a clock net with a non-default rule (R32)
------------------------------------------------------

R30 stopped at the route check of A0's timing ECO: the clock net
``u_miss_ctrl.g_buffer_slot[6].slot_clk_part1`` (rule ``CTS_NDR_11``),
whose clock gate the ECO had upsized from ICGx1 to ICGx3 and the legalizer
had put against the row-end tap cell, kept one M2 spacing marker to VSS
through every iteration of the router's second and third sessions. The
ECO route now clears the non-default rule of any net still named in a
marker after the second session, before the third. R32 tests that on R30's
database: the net's wire was removed from R30's ECO-routed database, and
``flow/eco_route.py`` routed it alone on 4 threads in 1,397 s.

.. code-block:: text

   eco_route: session group1a: 1 nets routed, 1 markers, held nets in markers: 0 (224 s)
   eco_route: session group1b: 1 nets routed, 1 markers, held nets in markers: 0 (1326 s)
   eco_route: net u_miss_ctrl.g_buffer_slot\[6\].slot_clk_part1 keeps a marker with its non-default rule CTS_NDR_11, routed again without it (1327 s)
   eco_route: session group1c: 1 nets routed, 0 markers, held nets in markers: 0 (1396 s)

The route check of the result against its input passed: 0 markers, 60,943
held nets equal, 0 opens, 0 antenna violations. The repair has not run in a
full ECO stage, and the layout that needs it will be that of the final RTL.

What was not run
----------------

No layout of the mended RTL was finished, so there is no sign-off run, no
gate-level simulation, no scan shift and no timing after detailed routing
for it. The sign-off function checks (lock, design, bench, coverage and
mutants) of A0, B0 and B1 pass on the final sources (record Mutants, Three
more mends). A fresh clone of 3cd8029 passed ``.ci/run`` with an empty HOME
on 7 cores (sim-all 69 s, test-function 835 s, proofs 159 s, ci-place
1,089 s, eco-checks-b1 145 s), beside a flow run.
The ECO1 and ECO2 sizes are still estimates from syntheses of the changed
modules alone. The [frozen] except lists of ECO1 and ECO2 name cells of
release 1.1's netlist and must be written again from the patch reports of
the new layout.
