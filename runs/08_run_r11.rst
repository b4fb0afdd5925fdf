Sign-off, run R11
=================

Run R11 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in a fresh
clone with an empty build folder, on 12 threads. It was started three times,
and the stages of one layout come from three commits:

=====================================  ==========  ===============================
Stages                                 Commit      Files that the stage read
=====================================  ==========  ===============================
synthesis, floorplan, placement        ae924ce     ``-nordff`` synthesis, the
                                                   R10 grid
clock trees                            642e723     long clock wires buffered,
                                                   ``clk_reg`` balance aim 20 ps
global route to GDS, sign-off, checks  9f0ccb2     as 642e723 for every stage
                                                   input except the report
                                                   scripts (shared slack summary)
=====================================  ==========  ===============================

* The first start stopped in the tree stage with EST-0104, because
  ``repair_clock_nets`` ran after the SRAM leaf buffers had been made in the
  database without a new estimate. Commit 642e723 estimates first, and the
  second start restarted at the tree stage.
* A third start at 5d2b8e5 was begun by mistake beside the second, in the
  same build folder, and was stopped after about 12 s. Its stage check had
  already deleted the floorplan and placement databases, because the grid
  script had changed. They were rebuilt at ae924ce on 12 threads in another
  folder; the placed database has the same SHA-1 as R11's own
  (878f87ab...), and was copied back for the scan check, which reads it.
* The denser grid (7ae613f), the sparse M1-M2 vias (e1b94f5) and the setup
  margin at global route (79b7098) came later and are not in R11.

So R11 is not one clean run of one commit. Its layout is the one that
commit 642e723 builds, except for the text of two reports.

What changed since R10
----------------------

* Synthesis with ``-nordff``, so every flop keeps its RTL name.
* A ``BUFx2`` drives each ``scan_out`` port after its gate, and the flow
  releases ``test_mode`` for ``repair_design``.
* The tree stage buffers clock wires longer than 40 um
  (``repair_clock_nets``, 98 buffers in 77 nets), and leaves ``clk`` 20 ps
  after ``clk_reg`` at the placement estimate, the shift from estimate to
  extraction seen in R9 and R10. It added 14 buffers at the ``clk_reg``
  root and left ``clk`` 11.9 ps after ``clk_reg`` at SS.
* 12 threads instead of 10.

Flow
----

=================================  ===============  ===============
Item                               R10              R11
=================================  ===============  ===============
Cells after synthesis              50,778           50,747
Cells in the layout, without taps  62,236           62,949
Hold buffers                       8,635            9,198
Cell area (cells and taps)         8,632 um2        8,678 um2
Setup after the tree stage (SS)    see R10 record   +1.9 ps
Setup at global route (SS)         -2.7 ps          -14.0 ps
Setup, final (SS)                  -47.8 ps         -36.6 ps
Setup TNS, final                   -2,709 ps        -229 ps
Hold, final                        -7.5 ps          +0.4 ps (FF)
Global route overflow              0                0
Router markers                     0                0
Detailed route                     116 min, 10 thr  98 min, 12 thr
Detailed route peak memory         37 GB            37.9 GB
=================================  ===============  ===============

Global route left three ``wd_in`` endpoints of the write merge below zero,
and extraction cost them about 22 ps more, against 45 ps in R10. The
failing endpoints fell from 169 to 18. Stage times on 12 threads: tree 23
min, global route 44, detailed route 98, final report and GDS 10, sign-off
about 35 min.

Sign-off
--------

``signoff run signoff/hmb_engine.toml -j 8 --record`` on the final database,
in modes ``func`` and ``shift`` at SS, TT and FF: SIGNOFF FAIL, 23 checks
pass. rtl fails only on its two pending rows, which R11 made stale, and the
hold, clock slew and port-buffer rows went stale the same way. They are
removed from the pending list.

===========  =======  =====================================================
Check        Verdict  Figure or first miss
===========  =======  =====================================================
gatesim      PASS     22 of 22 runs on both netlists
rtl          PASS     apart from its stale rows; 550 of 26,216 compare
                      points rest on 20,000 random cycles
equiv        PASS
mutants      PASS     28 of 30 (93%), control 17 of 20 (85%)
coverage     PASS     99.7% lines, 99.5% branches
goals        PASS     every goal met
drc          PASS     no marker
lvs          PASS
power        PASS     78.5 mW at TT on the workload
slack        FAIL     setup func SS -36.6 ps, 18 endpoints, TNS -0.230 ns,
                      ``sel_write`` to ``wd_in`` of data macro 7; hold met
                      (+0.4 ps at FF)
clocks       FAIL     port skew 58.5 ps at SS (limit 50) on 88 of 2,735
                      port registers; clock-pin slew 45.4 ps (limit 60)
electrical   FAIL     slew: 15 pins over 320 ps at SS, worst 448 ps
                      (``_54367_/B``); port buffers pass
ir           OPEN     5.66% on VDD, 5.43% on VSS (limit 2.5%), the grid of
                      R10
===========  =======  =====================================================

Causes and fixes
----------------

* The buffered ``scan_out`` and ``test_mode`` cleared the port-buffer item
  and the worst slew of R10. 15 pins on long nets remain over the limit.
* ``-nordff`` cleared the ``rtl`` check on the layout.
* The long-wire buffers took the worst clock-pin slew from 128.5 to 45.4 ps.
  Port skew, which passed in R10, now fails by 8.5 ps: some port registers
  are clocked up to 58 ps before the mean. The cause has not been examined.
* Setup still fails on the write merge. The global-route repair now keeps a
  45 ps margin (commit 79b7098), from an analysis of R10's estimate against
  its extraction (jog vias on the 77-load select net, channel coupling).
* IR drop is unchanged, because R11 has R10's grid. The denser grid and the
  sparse M1-M2 vias (run record Grid and ECO trials on R10) came later.

Project checks
--------------

================================  =======  ==========================================
Check                             Verdict  Figure
================================  =======  ==========================================
``make scan-shift``               PASS     8 chains, 8,044 flops, 14,547 cycles
``make reset-x``                  PASS     no control output unknown in 400 cycles
``make check-clocks``             PASS     ``clk_reg`` after ``clk`` by 9.9 ps at SS,
                                           5.8 ps at TT, 0.6 ps at FF (bar 30 ps;
                                           R10: 37.6 ps at SS)
``make check-vt``                 PASS     SLVT 7.6% of 62,949 cells
``make check-eco``                PASS
``make check-floorplan-final``    FAIL     in the run: chain 6 "holds flops of
                                           None and clk"; PASS with the fixed check
================================  =======  ==========================================

The floorplan check traced each flop's clock back through at most 20 cells and
reported ``None`` past that. With the long-wire buffers some clock paths of
R11 are deeper. The bound is now 200 cells, only to stop on a loop, and a walk
that reaches it reports itself. Run on R11's final database, the fixed check
passes, and its damaged inputs still fail with their own messages.

``make signoff`` exited with status 2, because of the sign-off verdict and the
floorplan check. ``runs/08_signoff_excerpt.txt`` holds the verdict lines and
the final report's worst endpoints.

Beside the run
--------------

* A global route of the later flow (denser grid, sparse M1-M2 vias, 45 ps
  setup margin) on 3 threads, in another folder, reached 0 overflow with M7
  at 4.6% use. Setup was -89.4 ps on ``u_data_banks.o_rdata[41]`` and
  -28.9 ps on ``o_rdata[22]``, the only two failing endpoints: a 292 ps
  wire from data macro 7's ``rd_out[41]`` to a buffer, with the macro clocked
  114 ps after the register. Its placement differs from R11's because of the
  thread count, so it only says that the margin did not reach these paths.
  No detailed route was run on it.

Not run or not checked
----------------------

* The denser grid, the sparse M1-M2 vias and the setup margin at global route
  have not been through a layout run, so IR drop on a built layout, their DRC
  and their effect on final setup are not known.
* The cause of the port-skew miss and of the remaining slew pins has not been
  examined.
* No ECO result has been routed.
