Sign-off, clean run
===================

Run R10 is one ``make signoff FLOW_CORES=10 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty build folder, started on commit 6928943. It took
the RTL of commit d509d6b through synthesis, the floorplan, placement, the
clock trees, global and detailed routing and the final database to GDS, then
ran ``signoff run signoff/hmb_engine.toml -j 8 --record``, ``make verif`` and
``make layout-checks``.

While the flow ran, the clone was fast-forwarded twice, to 57fd1b6 before
the sign-off step and to cebaad6 before the layout checks. Those commits
change the testbench, the documents, the pending list, the layout checks and
the new ECO stage, and none of the files that ``flow/stages.py`` hashes for a
stage, so the layout is the one that a clean run of cebaad6 builds.

What changed since R9
---------------------

* ``scan_out`` is gated by ``test_mode`` in the layout (an ``AND2x2`` at the
  end of each chain), so it is low in functional mode as the interface
  states. Every gate-level run of R9 stopped on the testbench's check of it.
* The chains keep the flops of each clock gate together. On the same
  placement this cuts links between gated subtrees in chains 0 to 6 from
  2,848 to 134.
* ``repair_design`` keeps a 20% slew margin at placement and global route,
  because R9's extracted slews were up to 40% over the global-route estimate.
* ``cts_sram.tcl`` became an input of the tree stage.

Flow
----

=================================  ===============  ===============
Item                               R9               R10
=================================  ===============  ===============
Cells after synthesis              50,792           50,792
Hold buffers in the final netlist  12,201           8,635
Repair buffers in all              17,824           14,790
Cell area (cells and taps)         see R9 record    8,632 um2
Setup at global route (SS)         -13.4 ps         -2.7 ps
Setup, final report (SS)           -52.3 ps         -47.8 ps
Hold, final report                 -6.7 ps          -7.5 ps
Global route overflow              0                0
Router markers                     0                0
Detailed route                     98 min, 12 thr.  116 min, 10 thr.
Detailed route peak memory         37 GB            37 GB
=================================  ===============  ===============

Grouping the chains by clock gate halved the hold violations that the tree
stage starts from (TNS -26.1 ns over 8,541 endpoints in R9, -12.1 ns over
7,969 in R10) and left 3,566 fewer hold buffers. The tree stage now repairs
hold completely with its 20 ps margin (8,366 buffers), where R9's stopped at
-32 ps and left the rest to global route. Setup at global route improved by
11 ps, but extraction still costs about 45 ps on the write merge of
``hmb_data_banks`` (SRAM read data, byte merge, ``wd_in``), the same path as
in R9.

The run took 5 h 25 min from an empty build folder on 10 threads: synthesis
4 min, floorplan 2, placement 20, clock trees 24, global route 47, detailed
route 116, final report and GDS 15 min, sign-off 47 min, and the scan,
reset and layout checks about 12 min.

Sign-off
--------

``signoff run signoff/hmb_engine.toml -j 8 --record`` on the final database
of R10, in modes ``func`` and ``shift`` at SS, TT and FF. Items that failed
only because their pending row had become stale are left out below.

===========  =======  =====================================================
Check        Verdict  Figure or first miss
===========  =======  =====================================================
lock         PASS
design       PASS
bench        PASS     every goal met
coverage     PASS
mutants      PASS     28 of 30 (93%), control 17 of 20 (85%)
gatesim      FAIL     every run passes on both netlists except
                      ``final/test=regs``, which stops in its test-mode part
                      on the bench's ``scan_out`` check
size         PASS
equiv        PASS     final netlist equal to the synthesized one
rtl          OPEN     as in R9: 106 RTL and 101 netlist registers without a
                      partner, so what they feed is not proved
structure    PASS
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      PASS
drc          PASS     258 rules, no marker
lvs          PASS
corners      PASS
parasitics   PASS
slack        OPEN     setup func SS -47.8 ps (169 endpoints, -2.709 ns);
                      hold -7.5 ps at SS, -3.0 ps at FF on one endpoint
clocks       FAIL     port skew now passes; clock-pin slew 128.5 ps at TT
                      (limit 60) on 20 pins behind write-back slot gate 0
electrical   FAIL     ``scan_out`` ports without a buffer; slew 68 pins
                      over 320 ps at SS, worst 427 ps on the ``test_mode``
                      net to the ``scan_out`` gates
sdc          PASS
constrained  PASS
exceptions   PASS
power        FAIL     stale pending row only; 78.4 mW at TT on the workload, 100% of 212,197 pins
                      annotated
ir           FAIL     static drop 5.66% on VDD and 5.43% on VSS (limit
                      2.5%), at tag macro 1
goals        PASS
===========  =======  =====================================================

Causes and fixes
----------------

* The gated ``scan_out`` cured the gate-level runs, and with them power and
  IR drop were measured for the first time. The bench still checked
  ``scan_out`` while ``test_mode`` was high, where the gates pass the chains
  by design. It now checks only with ``test_mode`` low (commit 57a0a13).
  ``signoff run --only gatesim`` with that bench on the R10 netlists then
  passed every run from every start (22 of 22 items, 704 s).
* The ``scan_out`` gates drove the ports directly, and ``test_mode`` reached
  them unbuffered, because the flow leaves a net under case analysis alone.
  A buffer now drives each port, and the flow releases ``test_mode`` for
  ``repair_design`` as it does ``scan_en`` (commit d36f9bb). Not yet run.
* The ``rtl`` miss is not in the RTL. The slang front end reads each client
  port's slot states as a memory, and Yosys ``memory_dff`` folded the port's
  ``head`` register into that read port, which ``memory_map`` rebuilt as
  unnamed flops. Simulated side by side over 1,000 cycles of traffic, the
  named registers of a client port matched the RTL in every cycle, and the
  unnamed flops equal ``head``. Synthesis with ``-nordff`` keeps every flop
  named, and its netlist passes the ``rtl`` check (below). The R10 layout was
  synthesized before that change.
* Setup is still the write merge into the data macros, and extraction costs
  about 45 ps against the global-route estimate. Hold misses one
  ``u_regs`` endpoint by 7.5 ps. Both are left for the ECO stage.
* The clock-pin slew behind write-back slot gate 0 grew from 69.6 to
  128.5 ps. The tree builder's leaves behind that gate are not balanced
  against their load, and the flow has no clock slew target. The ECO stage
  upsizes or splits such drivers.
* IR drop peaks at tag macro 1, in the middle of the core, far from the feed
  points that ``power.sources`` gives at the bump pitch.

Trials beside the run
---------------------

Synthesis with ``-nordff``
  ORFS synthesis with ``SYNTH_ARGS = -noabc -nordff`` gave 50,747 cells and
  8,044 flops, none unnamed (8 were before). ``signoff run --only rtl`` on
  that netlist passed in 700 s: 620 outputs, 7,529 of 8,113 next states and
  all 1,384 macro inputs proved equal to the RTL, the rest over 64 random
  runs of 20,000 cycles with no difference. The setting is committed
  (d5711aa) and needs a new run to reach the layout.

Testbench pins
  The synthesized netlist failed ``test=regs`` in R9 because Verilator
  5.046 did not wake the netlist's logic on a write to ``reg_rst_n`` through
  the virtual interface, in the test-mode register reset. The bench now
  drives the reset and ``test_mode`` pins from module-level copies, and every
  run passed on the synthesized netlist in R10.

ECO stage on R9
  ``make eco`` (``flow/eco.tcl``) read R9's final database with its SPEF at
  both corners. In the session, slew, setup and hold repair, clock-driver
  sizing, long-net splits and 15 delay cells took setup from -52.3 to
  +5.8 ps, hold from -6.7 to 0.0 ps and the slew count from 217 to 0, with
  187 new cells and 461 nets to route again. The incremental detailed route
  spent 10 minutes in pin access and grew to 30 GB at 20% of its first
  iteration on 4 threads. It was stopped so that R10's router kept its
  memory, and no routed ECO result exists.

Project checks on the R10 layout
--------------------------------

================================  =======  ==========================================
Check                             Verdict  Figure
================================  =======  ==========================================
``make scan-shift``               PASS     8 chains, 8,052 flops, 14,573 cycles
``make reset-x``                  PASS     no control output unknown in 400 cycles
``make check-clocks``             FAIL     ``clk`` and ``clk_reg`` mean insertion
                                           differ by 37.6 ps at SS (bar 30 ps);
                                           TT and FF pass
``make check-vt``                 PASS     SLVT 7.0% of 62,236 cells
``make check-eco``                PASS
``make check-floorplan-final``    PASS     outline, pins, 8 scan chains, layers
================================  =======  ==========================================

``runs/06_signoff_excerpt.txt`` holds the verdict lines of the sign-off run
and the final report's worst paths, copied from the run's logs.

Not run or not checked
----------------------

* The buffered ``scan_out`` and ``test_mode`` and ``-nordff`` synthesis have
  not been through a layout run.
* The clock balance at SS misses the project's 30 ps bar, and the tree
  stage has no clock slew target.
* No ECO result has been routed or signed off.
