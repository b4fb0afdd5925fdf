Layout of the mended RTL, runs R36 and R37
==========================================

The RTL of A0 carries the mends of three port faults of release 1.1 (the
core and register resets that overlap, the write that got no fill at a full
tracker, and the fill rate up to L 50), and the ECO patches those of four
more (B1's forced grants on a full fill table, B1's livelock once input
stops, the forced eviction of a freshly filled line, and the order of
``FIRST_FAIL``). R36 and R37 are the layouts of these sources. R37 lays out
and signs off A0. Neither run laid out ECO1, B0 or B1: ECO1's patch of these
sources adds more than the 300 cells that an ECO may add or move.

R36
---

R36 ran on a machine that was replaced before it ended, with its build
folder, so only the figures below, noted while it ran, are left of it. Its
A0 sources were those of c05a92a (A0's RTL has not changed since d86a173).

* ``make final FLOW_CORES=11`` from an empty build folder, 6,061 s of stage
  time: detailed routing left no marker; setup +12.7 ps with TNS 0 and hold
  -10.0 ps (TNS -89.3 ps) in the flow's final report, after +6.9 ps and
  +9.8 ps at global route.
* ``make eco`` (A0's timing ECO): 245 new and 9 changed cells, 507 changed
  nets, the clock net ``u_miss_ctrl.g_buffer_slot[3].slot_clk_part1``
  routed again without its non-default rule, 0 markers, 525 nets copied,
  and the route check passed with 59,783 held nets unchanged.
  ``make views VIEWS_REVISION=a0`` built the views that commit c05a92a put
  in ``views/a0``; the model check at SS agreed in every figure.
* ``signoff-a0`` was started and did not end before the machine was
  replaced, so R36 has no sign-off.
* ``eco-layout-eco1`` stopped in the patch: 31 new registers and 349 gates,
  380 cells against the limit of 300. Its patch also first stopped on a
  register that synthesis had merged with an equal one (commit 0442df7).

R37
---

R37 is run in a clone of c05a92a with an empty build folder, on a machine of
15 cores and 47 GB; the second pass of the timing ECO and A0's sign-off ran
with the ``Makefile`` and ``flow/eco.tcl`` of commit c4f0bd2, whose sources
are otherwise those of c05a92a, so R37's A0 is the layout of c4f0bd2. The ECO syntheses ran beside the flow (``make
eco-synth-eco1``, ``eco2`` and ``b1``, ``ECO_CORES=7``), and the function
checks of B0 and B1 beside both.

================================  ======================================  ==================
Step                              Command                                 Wall time
================================  ======================================  ==================
flow to GDS                       ``make final FLOW_CORES=11``            1 h 58 min
A0's timing ECO, first pass       ``make eco ECO_FROM=base ECO_VARIANT=   1 h 03 min
                                  eco ECO_CORES=7``
A0's timing ECO, second pass      ``make eco ECO_FROM=eco_first           15 min
                                  ECO_VARIANT=eco ECO_CORES=7``
A0's views                        ``make views VIEWS_REVISION=a0``,       5 min
                                  copied to ``views/a0``
A0's sign-off                     ``make signoff-a0                       38 min
                                  SIGNOFF_ARGS=--record``
================================  ======================================  ==================

The flow repeated R36: the same figures at global route and at the end
(setup +12.7 ps, hold -10.0 ps, TNS -89.3 ps), no router marker, and the
first ECO pass the same cells, nets and route check (its route released
the rules of ``slot_clk`` and ``slot_clk_part1`` of ``g_buffer_slot[3]``). Its views
came out equal byte for byte to those of R36 in ``views/a0``.

A first sign-off of that pass (``make signoff-a0``, stopped after its
timing checks) failed ``slack``: hold at FF -2.5 ps, 10 of 17,658 endpoints
and 11.4 ps in all, on the scan links of ``u_miss_ctrl.g_buffer_slot[1]``
(``slot_data[69]`` to ``slot_data[84]``), whose clock gate the pass had
upsized. The pass's own timing had read +0.1 ps, because it estimates the
nets it routes again from their placement, and the flow's final report of
the pass read the same -2.5 ps as sign-off. The timing ECO therefore runs
twice (``make eco-a0``): the first pass writes variant ``eco_first``, and
the second times that pass's routed database with its own extraction and
writes variant ``eco``, the A0 layout. In R37 the first pass ran as
variant ``eco`` under c05a92a's flow and its folders were then renamed
``eco_first``; the stage itself is the same, and new cells of the second
pass take a suffix where a name of the first is taken.

The second pass read hold -2.5 ps before repair and +10.0 ps after it,
with 70 new cells and one clock gate of ``g_buffer_slot[3]`` upsized; 148
nets were routed again in 423 s with 0 markers, and the route check passed
(60,222 held nets unchanged, no open, no antenna violation). The flow's
final report of the pass reads setup +12.7 ps and hold +8.6 ps.

Sign-off of A0
--------------

``make signoff-a0 SIGNOFF_ARGS=--record`` builds the views, runs ``signoff
run`` and the project's checks. The views of the second pass were built
once before it and copied to ``views/a0``, so its ``rebuilt`` compares them
with the build inside the make. Report lines are in
``23_signoff_excerpt.txt``.

=================================  ===========================================
Item                               A0, R37
=================================  ===========================================
verdict                            **SIGNOFF PASS**, 29 checks (frozen, antenna,
                                   levels, faults and record not applicable)
rebuilt                            4 of 4 against ``views/a0``
setup, func                        +12.7 ps at SS, +150.6 ps at TT, +208.3 ps
                                   at FF
hold, SS / TT / FF                 +28.7 / +16.6 / +8.6 ps
port skew, ``clk``                 26.4 ps at SS, 20.8 at TT, 17.7 at FF
clock-pin slew at TT               36.1 ps
slew, capacitance                  0 pins over (worst 306.7 ps against 320)
cells counted, placed              45,995; 59,259
wire length, vias                  672,327 um; 658,998
routing, DRC, LVS                  0 router markers, 0 opens, 0 shorts; drc
                                   passes on 150 of 748 windows; lvs passes
power, IR drop                     78.9 mW at TT; 1.58% (11.1 mV)
equiv, rtl                         pass; ``rtl`` rests on random cycles for 553
                                   of 26,348 points
gate-level simulation              24 of 24
coverage, mutants                  99.5% of lines, 98.9% of branches; 30 of 30,
                                   18 of 20 (105 and 109, as in R35)
bench RTL time                     21.3 s
scan shift, reset-x                8 chains, 8,110 flops; every control output
                                   known after reset
proofs                             the six proofs and their seven must-fail
                                   copies
layout checks                      clocks at SS, TT and FF in both modes; SLVT
                                   12.0% of 59,259 cells; spares; outline and
                                   pins
views                              the model agreed with the block in all 1,157
                                   figures at SS, TT and FF
=================================  ===========================================

``--record`` wrote A0's rows of ``runs/signoff.csv``. Against release
1.1's A0 (R26): setup +12.7 ps against +6.1 ps, hold at FF +8.6 ps against
+5.5 ps, 59,259 placed cells against 57,972, and 78.9 mW against 79.0 mW.
The flow's final report, which loads both corners at once, read the same
hold as sign-off after each pass (-2.5 ps, then +8.6 ps).

ECO1's patch
------------

``eco-layout-eco1`` was not run. Its patch was tried on R37's placed
database (``3_place.odb`` of the flow, standing in for the routed A0, whose
netlist has the same registers) with the ECO1 synthesis of c05a92a, in a
scratch folder, with the diagnostics that ``flow/eco_patch.py`` now prints
for each moved signal, rebuilt sink and new register:

* 31 new registers and 418 gates, 449 cells. The move of the reserved-way
  signal takes 196 gates, because the patch rebuilds the set compare of
  every fill-table entry for the fresh entries; the counts of the tracker
  keep take 61, the new registers' inputs 114 and the other moved signals
  47. With the limit raised for the trial, ABC found the patch different
  from the new netlist in each of its five attempts (``tracker_parks``,
  ``a_priority``, ``loss_count``), so the patch would not have been written
  either.
* The same ECO1 function with the fresh entries' ways gathered apart from
  A0's reservation, so that A0's logic stays: 368 cells.
* Three changes of function, each in a scratch copy of the patches, with
  the bench of B0 and B1 (its twelve runs) and the patch trial:

  ===============================================  ==============  =========================
  Fresh-state hold                                 Bench           Patch trial
  ===============================================  ==============  =========================
  way of each tag update in the fresh state held   B1 workload     233 cells; ABC differed
  in every set, one fresh flop for eight           write-backs     in five attempts
                                                   124.0 (fails)
  the same, for forced lookups only                B1 workload     not tried
                                                   124.5 (fails)
  held in its set, one set kept, every set once    B0 and B1 pass  343 to 523 cells; 346 at
  two sets are held                                all twelve      the eighth of 20 attempts,
                                                   runs and eight  ABC undecided in 300 s
                                                   more each
  ===============================================  ==============  =========================

So ECO1 with the mends of the three B0 and B1 faults does not fit the limit
of 300 cells with this patch flow, and no form tried both fitted and kept
the bench's rates. None of the scratch forms is in the tree.

Function checks of B0 and B1
----------------------------

``signoff run ... --only lock,design,bench,coverage,mutants`` of
``hmb_engine_eco2.toml`` and ``hmb_engine_b1.toml`` at c05a92a (``-j 4``),
beside the flow: B0 99.5% of lines and 99.0% of branches, 30 of 30 and 19 of
20 (survivor 106), bench RTL time 21.9 s; B1 99.5% and 98.8%, 30 of 30 and
19 of 20 (survivor 106), 27.8 s (record Mutation tests, Counted park taken
from the result). Test 20 gives port 1 the same longest waits as in R35 (B0
92, 100 and 100 cycles, B1 117, 117 and 116), the workload 125 line fills
and 125 write-backs per 1000 cycles on both, and ``review +fill_rate``
125.0 up to L 50 with dirty and clean victims. A0's sources did not change,
so its function checks are those of R35.

Trial synthesis of the tag pipeline alone (Yosys ``synth``, generic cells)
gives 6,505 cells for ECO1 at c05a92a, against 6,493 at 3288083 and 6,418
for A0.

Not run
-------

* ECO1, ECO2 (B0) and B1 were not laid out, so none of them has a sign-off
  on these sources, and their ``[frozen]`` except lists still name the cells
  of release 1.1's patches.
* A ``make signoff`` of one commit from an empty build folder was not run;
  A0's second ECO pass started from the renamed first pass of c05a92a's
  flow, so a fresh ``make eco-a0`` giving the same files is not shown.
* ``signoff run --release`` was not run on R37's A0.
