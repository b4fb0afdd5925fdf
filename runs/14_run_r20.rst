Sign-off, run R20
=================

Run
---

``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` of commit 5134f74, in a
fresh clone with an empty build folder, on 2026-12-26, from 09:33 to
14:08, with no restart. At 5134f74 ``make signoff`` builds all three
revisions: the flow to GDS (variant ``base``), A0's timing ECO on its routed
database (variant ``eco``, the A0 layout), ECO1 on the A0 layout (variant
``eco1``) and ECO2 on the ECO1 layout (variant ``b0``, the B0 layout). For
each revision it runs ``signoff run ... -j 8 --record``, the project's scan,
reset and proof checks and ``make layout-checks``, and for A0 and B0 it
builds the hand-off views first. Beside it ran only the release run of A0 on
R19's layout (3 threads, 09:36 to 10:24) and, later, the release runs below.
The make ended with exit code 0.

=========================  ==============  ==========================================
Step                       Time            Notes
=========================  ==============  ==========================================
synthesis to global route  09:33 to 10:11
detailed route             10:11 to 11:10  56 min, 0 markers, peak 27.0 GB, 11 threads
final report               11:16           setup -25.1 ps, hold -3.9 ps, 38 slew pins
A0 ECO session             91 s            114 cells added, 8 changed, 247 nets
A0 ECO route               1,489 s         250 changed nets in 7 groups (12 sessions),
                                           268 nets routed, 0 markers
A0 views, sign-off         11:50 to 12:43  views 16 min; ``rtl`` the longest check
ECO1 layout                11:50 to 12:32  6 threads, beside A0's sign-off
ECO1 sign-off              12:32 to 13:11  beside the B0 layout
B0 layout                  12:32 to 13:15  6 threads
B0 views, sign-off         13:15 to 14:08
=========================  ==============  ==========================================

Repetition of R19. Synthesis, floorplan, placement and the clock tree repeat
R19's databases bit for bit (``4_cts.odb``). The later databases differ in
their bytes but not in their design: the routed DEF and the netlist of the
flow's final database equal R19's byte for byte, the logs differ only in the
paths and times, and the flow's final report is the same. The ECO stage made
the same edits as on R19 (same netlist), and its route differs from R19's in
the wires of one net (``eco_slew_split_0_net``, whose pins the database lists
in another order): the wire length is 681,255 um against 681,257 um. Every
figure that sign-off gives for A0 equals R19's to the digits printed, and A0's
views are byte for byte those kept in ``views/a0``.

A0
--

``signoff run signoff/hmb_engine.toml -D variant=eco``: **SIGNOFF PASS**, 29
checks passing (``rebuilt`` 4 of 4 against ``views/a0``); frozen, antenna,
levels, faults and record had nothing to judge (record: figures written).
Setup +6.1 ps at SS, hold +27.0 / +16.1 / +5.5 ps at SS / TT / FF, port skew
35.2 ps, clock-pin slew 39.5 ps, IR drop 1.59%, power 79.0 mW, 45,021 cells
(57,972 placed). Scan shift ``8 chains, 8092 flops, 14638 cycles``; reset-x,
the four proofs and their ``-bad`` copies pass; layout checks pass (SLVT
10.6%; ``clk_reg`` minus ``clk`` mean insertion -2.6 / -4.1 / -8.0 ps).

ECO1
----

``eco_patch.py``: 16 new registers (``u_arbiter.loss_count``,
``win_pending``), 90 new gates, 6 nets moved to new logic, 1 sink pin
rewired; 106 cells added, 12 A0 gates left without loads removed; the patched
database matches the new RTL at 10,147 points; every new cell within 1.5 um
of its target and no cell moved. The ECO session timed -84.0 ps before
repair, +6.0 ps after it, -50.1 ps once placed and re-timed (round 1), and
+6.1 ps after round 2; 24 cells added and 43 changed by it, 280 nets to
route (132 of them held nets that the incremental global route released).
The route of 287 changed nets in 4 groups (7 sessions; 298 nets with
the held nets that router markers named) took 1,001 s, 0 markers.
Flow's final report: setup +3.1 ps, TNS 0, hold +5.5 ps.

``signoff run signoff/hmb_engine_eco1.toml``: **SIGNOFF PASS**, 29 checks
passing; antenna, rebuilt, levels, faults and record had nothing to judge.

=====================================  ==========================================
Item                                   R20, ECO1
=====================================  ==========================================
frozen                                 pass: 130 cells added, 0 moved; the
                                       except list allows 16 clock-tree and 12
                                       placement changes (new flops, removed
                                       gates)
eco_cells goal                         130 (at most 300)
Setup, func, SS                        +3.1 ps
Hold, func (SS / TT / FF)              +27.0 / +16.8 / +5.5 ps
Port skew, clock-pin slew              34.9 ps (SS); 39.5 ps
Cells                                  45,492 counted by sign-off; 58,090 placed
IR drop, power                         1.59% (11.2 mV); 79.1 mW
Coverage                               100% of lines, 99.8% of branches
Mutants (all / control)                29 of 30, 19 of 20
gatesim, equiv, rtl, drc, lvs          pass; ``rtl`` rests on random cycles for
                                       550 of 26,339 compare points
=====================================  ==========================================

Project checks: scan shift ``8 chains, 8108 flops, 14846 cycles``; reset-x
passes; ``eco-proof-eco1`` passes (its ``-bad`` copy is not part of ``make
signoff``; run afterwards on the same sources at 5134f74 it found its
counterexample);
layout checks pass (clocks in func and shift at SS, TT and FF, ``clk_reg``
minus ``clk`` mean insertion -2.9 / -4.3 / -8.1 ps; SLVT 10.7% of 58,090
cells; spares; floorplan).

B0
--

``eco_patch.py`` on the ECO1 layout: 15 new registers
(``u_regs.first_fail_line``, ``first_fail_overflow``, ``first_fail_valid``),
109 new gates, 15 sink pins rewired; 124 cells added, 21 ECO1 gates left
without loads removed; its own ABC comparison reached no verdict in its time
(left to sign-off's ``equiv`` and ``rtl``), and the patched database matches
the new RTL at 10,162 points; every new cell within 2.4 um of its target and
no cell moved. The ECO session timed -235.6 ps and 40 slew pins before
repair, +6.8 ps after it and +6.6 ps once placed and re-timed (round 1);
46 cells added and 2 changed by it, 279 nets to route (203 of them held nets
released by the global route). The route of 288 changed nets in 3
groups (7 sessions; 302 nets with the held nets that router markers named)
took 1,238 s, 0 markers. Flow's final report: setup +3.8 ps, TNS 0, hold
+5.5 ps.

Views: ``make views VIEWS_REVISION=b0`` passed; each model agreed with the
block in all 1,162 figures at each corner (largest differences, model minus
block: outputs -3.63 / -3.94 / -4.50 ps at SS / TT / FF on
``m_axi_wdata[26]``; inputs +9.09 ps at SS on ``client3_rsp_ready``, within
its 13.58 ps port wire, +7.61 and +6.29 ps at TT and FF on
``client3_req_addr[14]``). The LEF abstract equals A0's but for its first
comment line, which names the revision.

``signoff run signoff/hmb_engine_eco2.toml``: **SIGNOFF PASS**, 29 checks
passing; antenna, rebuilt, levels, faults and record had nothing to judge (at
5134f74 the B0 configuration had no ``[[rebuilt]]`` entries yet).

=====================================  ==========================================
Item                                   R20, B0
=====================================  ==========================================
frozen                                 pass against ECO1's final database: 170
                                       cells added, 0 moved; the except list
                                       allows 15 clock-tree and 21 placement
                                       changes (new flops, removed gates)
eco_cells goal                         170 (at most 300)
Setup, func (SS / TT / FF)             +3.8 / +155.8 / +214.8 ps, worst at
                                       ``u_tag_pipe.plru_bits[180]``
Hold, func (SS / TT / FF)              +27.1 / +16.8 / +5.5 ps
Slew, capacitance                      0 pins over; worst slew 294.7 ps at SS
Clock-pin slew (TT)                    39.5 ps
Port skew, ``clk`` (SS / TT / FF)      35.2 / 25.0 / 18.6 ps; 0 of 2,751 port
                                       registers over
Cells                                  45,595 counted by sign-off; 58,239 placed
Cell area                              8,189.6 um2
Wire length                            688,074 um
IR drop (VDD / VSS)                    1.59% / 1.59% (11.2 mV), at tag macro 0
Power, TT, ``test=workload``           79.1 mW (61.5 mW in the SRAMs)
Coverage                               100% of lines, 99.8% of branches
Mutants (all / control)                29 of 30, 19 of 20 (survivors 24 and
                                       103, as on ECO1)
Gate-level simulation                  24 of 24
rtl                                    pass; 548 of 26,384 compare points on
                                       random cycles; the same 361 points as
                                       on ECO1 always X in the RTL's random
                                       cycles
drc                                    0 violations in the 150 of 748 windows
                                       that the deck ran; 112,383 markers in
                                       18 rules that the command does not judge
=====================================  ==========================================

Project checks on the B0 layout: scan shift ``8 chains, 8123 flops, 15041
cycles``; ``RESET X PASS``; the FIRST_FAIL register testbench ``REGS TB
PASS: 21 checks`` (its ``-bad`` copy is not part of ``make signoff``; run
afterwards at 5134f74 it failed 1 of 21 checks, as it must); layout checks pass
(clocks in func and shift at SS, TT and FF; ``clk`` flops at SS 401.9 to
608.5 ps, mean 447.0 ps; ``clk_reg`` minus ``clk`` mean insertion -2.9 /
-4.2 / -8.1 ps; SLVT 10.6% of 58,239 cells; spares; floorplan, pins and
chains).

The make printed ``signoff: signoff-a0: 0``, ``eco-layout-eco1: 0``,
``signoff-eco1: 0``, ``eco-layout-eco2: 0`` and ``signoff-b0: 0`` and ended
at 14:08 with exit code 0.

Release runs
------------

``signoff run signoff/NAME.toml --release``, each with its own ``--out``,
in R20's build folder (and, for A0, also in R19's); excerpt:
``14_release_excerpt.txt``.

=========================  ===========================  ============================
Configuration              Layout, threads, time        Verdict
=========================  ===========================  ============================
``hmb_engine`` (A0)        R19's, 3 threads,            SIGNOFF PASS, 30 checks
                           09:36 to 10:24
``hmb_engine`` (A0)        R20's, 3 threads,            SIGNOFF PASS, 30 checks
                           13:57 to 14:52
``hmb_engine_eco1``        R20's, 4 threads,            **SIGNOFF FAIL**: ``rtl``
                           13:11 to 14:03
``hmb_engine_eco1``        R20's, 4 threads, again,     **SIGNOFF FAIL**: ``rtl``,
                           14:08 to 14:56               the same items
``hmb_engine_eco2`` (B0)   R20's, 8 threads,            SIGNOFF PASS, 31 checks
                           14:08 to 14:38               (``rebuilt`` 4 of 4)
=========================  ===========================  ============================

The B0 release ran with the configuration as committed after R20: the four
``[[rebuilt]]`` entries of ``views/b0`` were added to it, and its
``frozen.except`` reason was later corrected to name the ``clk`` leaves (a
comment only).

ECO1's first release run failed ``rtl`` on the database that ECO1's normal
run had passed an hour before: ``57 registers of the RTL have no partner``
(``u_data_banks.sel_slot[2]``, ``u_tag_pipe.a_slot[2]``, the AR, AW and B
skid data of ``u_axi_master``, ``ar_addr[6:0]`` and more, registers that the
netlist holds constant or merged), and through them ``14 of 620 outputs``
(``m_axi_araddr[6:0]``, ``m_axi_awaddr[6:0]``) and ``1994 of 8103
registers`` read as different. Its ABC step got an AIG of 800 kB (117 kB in
the passing run), ran with a conflict limit of 5,000 instead of 3,000, and
left an empty log and no ``abc.rest.aig``. The RTL sources had not changed
since 13:05 and the run started at 13:11. It ran beside B0's layout, views
and sign-off and took 3,128 s for ``rtl`` (1,896 s in the normal run).
The second run, beside the release runs of A0 and B0, failed in the same way,
item for item (``points.txt`` byte for byte the same size, 57 registers only
in the RTL, 578 undecided). Its folder shows the step: a first ABC pass on
an AIG of 117 kB with a limit of 3,000 (as in every passing run), then a
second on the 800 kB AIG with 5,000. B0, whose arbiter is ECO1's, passes
``rtl`` in its release run, and ECO1 passes it in its normal run. The cause
was not found; the miss is listed in the README. It cannot stand in
``signoff/pending``: the normal run passes ``rtl``, and a row under which
nothing fails fails the run.

Not checked
-----------

* ``drc`` ran its deck on 150 of the 748 windows in each revision, as the
  command samples them.
* ``rtl`` rests on random cycles for 548 (A0), 550 (ECO1) and 548 (B0)
  compare points. On ECO1 it also notes 361 points (``m_axi_wlast``,
  ``m_axi_awaddr[7]`` and more) that are always X in the RTL's random cycles
  and so were not compared there; the outputs themselves are proved equal to
  the RTL (620 of 620). The cause of the X was not looked into.
* The ECO patch places every new cell on free sites beside its unit; the 32
  spare gates beside ``u_arbiter`` and ``u_regs`` are not used by either ECO
  and stay for a later metal-only change.
* The ECO session times the held nets that its global route releases (132 on
  ECO1, 203 on B0) with their old wires; the routed result came out 3.0 ps
  (ECO1) and 2.8 ps (B0) below the session's last figure.
* The Liberty models' hold requirements are not compared with the block.
