Mends of four port faults, run R27
==================================

Four faults were found at the ports of release 1.1 (commit 8afff9d, whose
layouts are R26's). Each was mended in the RTL or in an ECO patch, and the
testbench gained one test per fault. The mends are not laid out. R27 holds
the runs that decided them: the bench on the RTL of release 1.1 and on the
mended RTL, the sign-off function checks of A0, and one flow of the mended
A0 from synthesis to global route.

=====  ===================================  ========  ================================================
Fault  What the ports showed                Revision  Mend
=====  ===================================  ========  ================================================
1      A core reset and a register reset    A0, B0,   The AXI master and its burst tracker are cleared
       that overlap by one or two           B1        only when both resets are sampled low at 4
       ``clk_reg`` edges withdraw AXI                 ``clk_reg`` edges in a row (a chip reset);
       VALIDs before their handshake, cut             shorter overlaps act at the master as a core
       an accepted write burst and clear              reset alone
       the tracker while the interconnect
       runs
2      A forced grant goes ahead of the     B0, B1    ECO1 keeps a freshly filled way out of victim
       slots that a fill has woken, takes             choice until the woken slots have been looked
       the way just filled, and one read              up (fresh entries); the grant order and the
       starves past the response bound                caps are unchanged
3      Line fills fall below 125 per 1000   A0, B0,   The AR is issued at allocation, each fill beat
       cycles inside the stated host        B1        waits in the read-channel slice until its
       latency bound                                  victim row has been copied, the check starts
                                                      as the last beat leaves the slice, and a final
                                                      result asks for its completion at once
4      ``FIRST_FAIL`` names the second      B0, B1    ECO2 captures at the edge at which the final
       line to fail when the two poison               check result takes effect, not at the poison
       completions meet                               completion
=====  ===================================  ========  ================================================

Before and after
----------------

Each revision was built twice with the same bench (commit d634dc6's
``tb/`` and ``design.json``, and b6c0440's for the first-failure order):
with its ``rtl/`` from release 1.1 and with the mended ``rtl/``. Verilator
ran with the bench's own switches on 3 threads, and the arbiter monitor was
bound in on B0 and B1.

===================  ==================================  ====  ==================================================  ======
Test                 Run                                 Rev.  Release 1.1 RTL                                     Mended
===================  ==================================  ====  ==================================================  ======
overlapping resets   ``chip_reset +overlap``             A0    FAIL: AW at 0x000000000f009980 changed or dropped   PASS
                                                               before AWREADY
                                                         B0    FAIL: W beat changed or dropped before WREADY       PASS
                                                         B1    FAIL: W beat changed or dropped before WREADY       PASS
starved read         ``starve +seed=1 +progress``        B0    FAIL: port 1 read 0x012d3 ... has waited 3151       PASS
                                                               cycles, the bound is 3151 (L 143, W 0), after 19
                                                               rounds in which port 0's read took L4's way
                                                         B1    FAIL: the same at 3049 cycles (L 137)               PASS
fill rate            ``review +fill_rate``               A0    FAIL at L 40, 45 and 47                             PASS
                                                         B0    FAIL at L 40, 45 and 47                             PASS
                                                         B1    FAIL at L 40 and 45 (bound 45)                      PASS
first-failure order  ``latency +eco +first_fail_order``  B0    FAIL: X (0x1900) fails its final re-read one cycle  PASS
                                                               before Y (0x1901): register 0x028 reads
                                                               0xc0001901, expected 0xc0001900
                                                         B1    FAIL: the same line                                 PASS
===================  ==================================  ====  ==================================================  ======

Without ``+first_fail_order`` the ``latency +eco`` run stops earlier on the
release-1.1 RTL (B0 on the ECO2 edge checks of the new fill path, B1 on
directed test 8, which is fault 2). Every other run of the three benches
passes on the mended RTL.

Line fills per 1000 cycles in the fill-rate run (every way dirty, four
ports presenting misses to new lines, first R beat exactly ``L`` cycles
after the AR handshake, B 24 cycles after the last W beat, 10,000 cycles
counted after 3,000), dirty victims / clean victims:

====  ===============  ===============  ===============  ===============  ===============  ===============
L     A0, release 1.1  A0, mended       B0, release 1.1  B0, mended       B1, release 1.1  B1, mended
====  ===============  ===============  ===============  ===============  ===============  ===============
24    125.0 / 125.0    125.0 / 125.0    125.0 / 125.0    125.0 / 125.0    125.0 / 125.0    125.0 / 125.0
32    125.0 / 125.0    125.0 / 125.0    125.0 / 125.0    125.0 / 125.0    125.0 / 125.0    125.0 / 125.0
40    121.4 / 125.0    125.0 / 125.0    121.6 / 125.0    125.0 / 125.0    121.5 / 125.0    125.0 / 125.0
45    113.1 / 125.0    125.0 / 125.0    113.3 / 125.0    125.0 / 125.0    113.6 / 125.0    125.0 / 125.0
47    110.0 / 121.2    125.0 / 125.0    110.4 / 121.2    125.0 / 125.0    110.8 / 121.2    123.3 / 125.0
50    107.2 / 115.9    117.7 / 121.2    107.1 / 115.9    117.7 / 121.2    107.1 / 115.9    117.7 / 121.2
====  ===============  ===============  ===============  ===============  ===============  ===============

The specification stated 125 up to ``L`` = 50 before. The mended fill-table entry
is held ``L + 13`` cycles, and a freed entry is taken again 4 edges later
with write misses, so 8 entries hold the rate while ``L + 17 <= 64``. The
specification's bound is therefore 47 cycles for A0 and B0 and 45 for B1
(123.7 at 46). Reaching 50 would need the parked miss ahead of the
fill-woken hit, the allocation written straight into the AR slice, or a
shorter check, and none was made. At ``QUEUE_DEPTH`` 2 the mended design
holds the rate up to 39 (scratch runs; 121.9 at ``L`` = 32 on release 1.1).

The livelock of fault 2 on B1 (four ports on five to twelve lines of one
set, a host answering in 1 to 3 cycles, newest first) was not reproduced.
The bench's contended-set and twelve-read parts pass on release 1.1's B1,
and so did about 23,000 scratch trials with a strictly newest-first host and
a drain check. Only the starved read, a directed case of forced evictions
in rounds, fails there, so it is the fault's test.

Function checks of A0
---------------------

``signoff run signoff/hmb_engine.toml --only lock,design,bench,coverage,mutants -j 5``
on commit cc70454 (the mended A0 RTL):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 351 s
           note: survivor 26 (all): rtl/hmb_client_port.sv:311: bit 2 of 'older[s] & ~release_slot' stuck at 0 ...
           note: survivor 104 (control): rtl/hmb_tag_pipe.sv:142: u_tag_pipe.tag_write stuck at 1 in 'op_valid || tag_write' ...
   figures: bench_read_hits_per_kcycle=1000 bench_write_hits_per_kcycle=500 bench_fill_lines_per_kcycle=125 bench_writeback_lines_per_kcycle=125 bench_read_hit_latency_cycles=6

Coverage is 99.5% of lines and 98.9% of branches (the uncovered points are
in ``hmb_miss_ctrl.sv``), and the mutants 29 of 30 and 19 of 20. The two
survivors are the changes of A0's survivors 24 and 101 of the earlier draws,
which ``make proof-older`` and ``make proof-tag-enable`` cover.

On the restructured RTL (ed789f3, in a local ``.ci/run``) the draw left two
new control survivors: 100, ``r_valid`` stuck at 1 in a data macro's fill
write enable, and 109, the write-back's whole-line wait stuck off. A review
case now holds each fill's last beat while a write-back must finish, which
catches 100 (on the odd macros the stale write lands only in a row that the
fill's next beat overwrites, but it takes the macro ahead of the victim
copy). 109 only moves write bursts by a cycle on A0, so ``make
proof-whole-line`` proves the rule on ``hmb_miss_ctrl`` and its must-fail
copy applies the mutant. The local ``.ci/run`` of e853b66 (10 cores, beside
R29) passed every step; its draw caught 29 of 30 and 18 of 20, and its
survivors 29, 103 and 108 are the changes that ``proof-older``,
``proof-tag-enable`` and ``proof-whole-line`` cover.

``signoff run`` of the B0 and B1 configurations with ``--only
lock,design,bench,coverage,mutants -j 7`` at 2524f85 (the patched sources
of ``make eco-src-eco2`` and ``eco-src-b1``) passes every item on both:
bench 16 of 16, coverage 99.5% of lines and 98.9% of branches, mutants 29 of
30 and 19 of 20, with survivors 29 and 105, the changes of ``proof-older``
and ``proof-tag-enable``. ECO1 alone was not run.

Flow of the mended A0
---------------------

``make grt FLOW_CORES=6`` of commit cc70454 (R27) and ``make grt
FLOW_CORES=8`` of commit edf8bd0 (R29), each in a separate worktree with an
empty build folder, beside other work, and ``make place FLOW_CORES=6`` of the
fill beat path restructured for timing (R28, 869c684's RTL; edf8bd0's RTL
was placed the same way first and gave R29's placement figures).
Synthesis, floorplan and placement ran as in R26's flow. Setup is read at SS from the flow's reports; "before
repair" is ``3_detailed_place.rpt``, "after repair" ``3_repair_slack.rpt``
(the figure that the run table has given for placement since R2).

=================================  ==========================  ====================  ====================  ================
Figure                             R27 (cc70454)               R28 (869c684's RTL)   R29 (edf8bd0's RTL)   release 1.1
=================================  ==========================  ====================  ====================  ================
setup at placement, before repair  -62.75 / -8,199 ps          -42.84 / -4,014 ps    +10.98 / 0 ps         not read
setup at placement, after repair   -0.2 / -0.2 ps              +0.8 / 0 ps           +11.0 / 0 ps          +0.7 to +4.4 ps
hold at placement                  +0.3 ps                     -0.2 ps               -1.7 ps               not read
setup after the tree's repair      +0.26 ps                    not run               -1.3 / -3.4 ps        not read
global route overflow              0                           not run               0                     0
global route wire length           797,227 um                  not run               803,338 um            not read
setup at global route              repair stopped at -16.4 ps  not run               +14.35 ps, TNS 0      +28.2 ps (R17)
=================================  ==========================  ====================  ====================  ================

The worst path of R27 before repair starts at the read-channel slice's
output (an ID bit with a fanout of 51 after buffering) and ends in the fill
CRC state of one fill-table entry in ``hmb_integrity``:

.. code-block:: text

   Startpoint: u_axi_master.u_r_slice.out_data[132]$_DFFE_PP_
   Endpoint: u_integrity.g_fill_entry[5].entry_state[2]$_DFF_P_
        51   42.99  116.01   83.31  373.28 ^ place11361/Y (BUFx5_ASAP7_75t_L)
                                    -62.75   slack (VIOLATED)

The fill path had given the read ID many new loads (the beat's
victim-copy permission in the data banks, the beat counters and the check
start in ``hmb_miss_ctrl``), and made the slice's ready read the write-back
queue. The global-route repair of R27 worked on the data macros' write data
(``u_data_banks.g_data_ram[7].u_data_ram.u_macro/wd_in``), the write-back
buffer slots and ``u_tag_pipe.a_addr``. It works to a 45 ps margin: it
started with 3,008 endpoints under the margin, and after 1,144 iterations
it still printed a WNS of -16.4 ps, so the run was stopped.

R28 restructures the fill beat path with every cycle kept: the R slice
carries the ID one-hot (16 flops), each entry works out whether its next
beat could be written, and a waiting fill finds its victim by the queue
position stored at allocation. Every bench log, the fill rates, the proofs
and the model check came out unchanged. Its worst path before repair runs
from the tag compare into the load enable of the AR line register (the AR
issued at allocation). Two more changes, again with every cycle and every
bench log kept, shortened it and the write-back buffer slots: the AR line
and ID registers load at every open edge, since the AR slice takes data
only on a handshake, and the copy way is a register loaded with its
next-edge value instead of two table reads. With them (edf8bd0) placement
needs no setup repair, and R29 meets setup at global route with +14.35 ps:

.. code-block:: text

   global route report_tns
   tns max 0.00
   global route report_worst_slack
   worst slack max 14.35

After the flow's scan-link hold repair, the project's own summary at global
route (``5_global_route_slack.rpt``) reads setup +14.3 ps with TNS 0 and
hold +9.5 ps, and ``make grt`` ended with exit code 0 after 44 minutes of
global route. R29 was not routed in detail.

What was not run
----------------

No layout of the mended design was finished, so there is no sign-off run,
no gate-level simulation, no scan shift and no timing at any corner for it.
``make model`` and ``make model-check`` passed on the fill path's models,
and ``make proofs`` and the ECO proofs pass on the mended sources. The ECO1
and ECO2 sizes are estimates from syntheses of the changed modules alone,
not counts of a patch on a routed database: ECO1's arbiter and tag pipeline
have about 173 generic cells more than A0's (release 1.1's patch added 130
ASAP7 cells), and ECO2 is estimated at about 150 cells. Each must stay
within 300.
