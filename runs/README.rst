Runs
====

Every run below is the full design at ``QUEUE_DEPTH`` 4 on the ASAP7 flow of
this repository (``make place``, ``make place-report`` for the global route
estimate, then ``make cts``, ``make grt``, ``make route`` and ``make final``).
Slacks are read at SS (0.63 V, 100 C) in mode ``func`` with 30 ps of setup
uncertainty, 8 ps of hold uncertainty and the 5% and 10% derates, with ideal
clocks up to placement and propagated clocks after the tree. They rest on
the typical-only SRAM views, so every slack is an estimate. Up to placement
the hold column shows what the tree stage starts from. From the tree on, hold
is the worst of SS and FF. R7 is a trial of the stock tree stage, whose hold
repair was stopped unfinished, and R8 a trial of the project's tree stage on
the R6 placement. R10 is one ``make signoff`` from an empty build folder, and R11 one that
was restarted twice (its record gives the commits). R12 to R16 are trials
run stage by stage (record Closure trials). R17 is one ``make signoff`` from
an empty build folder at one commit, and R15e and R17e are the ECO stage
run on the routed databases of R15 and R17. R19 is one ``make signoff`` of
A0 from an empty build folder at one commit, ECO stage included, and A0's
run of record. R20 is one ``make signoff`` of all three revisions (A0, ECO1,
B0) from an empty build folder at one commit, the run of record of release
1.0. R21 is one ``make signoff`` of cf8dcb6 in a fresh clone, whose build
folder is not kept here. R22 is the repeat tests of the ECO stages, each
stage built twice side by side from one start (``make eco-repeat``) with the
ECO scripts of 42a7801, and the sign-off runs of their results; the sign-off
runs read a build folder that links R20's flow results and the tests'
layouts, so R22 is not a run of record. R23 is one ``make signoff`` of
2541461 in a fresh clone with an empty build folder and ``--record``, the run
of record of release 1.0.1. R24 is the first B1 stage (the metal-only ECO)
on a copy of R23's B0 layout, and the sign-off runs of its layout, the last
at 1578117 with ``--record``, which wrote B1's rows of ``signoff.csv``. R25
is the repeat test of the B1 stage (``make eco-repeat REPEAT_STAGE=b1``) at
3d9d482 from the same copy. R24 and R25 are not runs of record. R26 is one
``make signoff`` of af60449 in a fresh clone with an empty build folder and
``--record``, the run of record of release 1.1, which builds and signs off
A0, ECO1, B0 and B1, and gives the files of R23 and R24 again byte for
byte. R27 is the work on four faults found at release 1.1's ports: the bench
on release 1.1's RTL and on the mended RTL, the function checks of A0, and
one ``make grt`` of the mended A0 at cc70454 beside other work, stopped in
global-route repair, which is not a run of record. R28 is ``make place`` of
the fill beat path and then of two miss-control paths restructured for
timing, each in its own worktree, and R29 one ``make grt`` of the RTL of
edf8bd0 with an empty build folder. R30 is one ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record`` of 2fa813a in a fresh clone whose
build folder held R29's results, which the flow kept (unchanged inputs); it
stopped at the route check of A0's timing ECO (one marker). R31 is one
``make grt FLOW_CORES=8`` of 2fa813a from an empty build folder beside R30,
whose files up to the clock tree equal R29's byte for byte, and whose
global route gives the same guides, SDC, DEF and netlist (its database
differs in 58 bytes). R32 is the ECO route of one clock net on R30's
ECO-routed database with its wire removed, which tests the release of the
net's non-default rule before the last router session. R33 is ``make
place FLOW_CORES=8`` of 9c75b09 and R34 ``make place`` and ``make grt
FLOW_CORES=8`` of 38e3542, each in a worktree with an empty build folder;
neither is a run of record. R35 is the checks of ECO1's wider keep at 3288083 (bench,
function checks, proofs, model and trial synthesis), with no flow. R36 is the
layout of those sources on a machine that was replaced before the run ended,
whose build folder is lost: the flow and A0's timing ECO, after which
ECO1's patch stopped at 380 cells. R37 is the layout of c05a92a in a clone
with an empty build folder: the flow, A0's timing ECO in two passes and A0's
sign-off, with ECO1's patch tried on its placed database (record Layout of
the mended RTL, runs R36 and R37). R38 is one ``make signoff
SIGNOFF_ARGS=--record`` of 7293f34 in a clone with an empty build folder,
which repeated R37's A0 and stopped in ECO1's ECO session (record Sign-off
from a clean checkout, run R38). R39 is ECO1 of the held ways, ECO2 and B1, stage by stage
in a worktree of d273a10 on a copy of R38's A0, with ECO1's sign-off, which
fails on setup, routing rules and a pending row (record ECO1 within its cell
limit, run R39); it is not a run of record. R40 is the flow of e835c1e's
sources in an empty build folder on a new machine and trials of ECO1's
patch and session on the flow's routed database, which traced R39's misses
to their causes (record ECO1's scan chains, spares, session and held wires,
run R40); it is not a run of record.

Cell area counts standard cells and taps, not macros or fill. Overflow is
that of a global route, of the placed database up to R7. DRC is the count of
markers that the detailed router leaves.

====  ====================================  ===============  ========  ========  =========  ========  =====  ==========
Run   What changed                          Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
====  ====================================  ===============  ========  ========  =========  ========  =====  ==========
R1    synthesis at ``QUEUE_DEPTH`` 4        synthesis        n/a       n/a       n/a        n/a       n/a    6,558
R2    first placement, 331.3 x 207.1 um     placement        -0.6      -3.5      -7.4       not run   n/a    7,400
R3    ``scan_en`` tree, spare supplies      placement        +4.2      0         -7.5       not run   n/a    not kept
R4    RTL update                            placement        +1.5      0         -6.7       0         n/a    7,508
R5    outline 334.8 x 209.25 um (46%)       placement        +0.7      0         -7.7       0         n/a    7,742
R6    electrical repair after setup repair  placement        +0.7      0         -7.7       0         n/a    7,742
R7    trial clock tree on R6                clock tree       +0.1      0         -305       not run   n/a    not kept
R8    balanced trees, SRAMs on ``clk``      global route     -37.1     -2,024    +19.0      0         n/a    not kept
R9    freeze netlist (write-back register)  global route     -13.4     -104.5    +18.6      0         n/a    8,824
R9    (same run, extracted)                 final            -52.3     -2,149    -6.7       0         0      see record
R10   chains by clock gate, gated           global route     -2.7      -2.7      +20.0      0         n/a    8,632
      ``scan_out``, 20% slew margin
R10   (same run, extracted)                 final            -47.8     -2,709    -7.5       0         0      8,632
R11   ``-nordff``, buffered ``scan_out``,   global route     -14.0     -27.7     +15.3      0         n/a    8,678
      long clock wires buffered
R11   (same run, extracted)                 final            -36.6     -230      +0.4       0         0      8,678
R12   current grid and vias, 45 ps margin   global route     -89.4     see       +15.9      0         n/a    not kept
      at global route (R11's RTL and                                   record
      floorplan, 3 threads)
R13   macro row across the core, 22 um      placement        +4.4      0         +4.0       0         n/a    not kept
      data channels (R11's RTL)
R14   R13 with per-macro selects in the     clock tree       0.0       0         +19.9      n/a       n/a    not kept
      data banks
R15   R14 with the forward-progress fix     global route     +35.2     0         +20.0      0         n/a    8,552
R15   (same run, extracted)                 final            -16.5     -26.4     -1.3       0         0      8,552
R16   R15's placement, gates split at       global route     +28.2     0         +10.0      0         n/a    8,385
      their flops, 10 ps scan-link hold
R15e  ECO stage on R15, reading the final   ECO, sign-off    +6.8      0         +6.6       n/a       0      see record
      SDC; two shorts under upsized gates,
      fixed and routed again
R17   ``make signoff`` of a911e6e (tree     global route     +28.2     0         +10.0      0         n/a    8,140
      stage of 93dc4d1), empty build
R17   (same run, extracted)                 final            -25.1     -42.5     -3.9       0         0      8,140
R17e  ECO stage of 4fa9c10 on R17           ECO, sign-off    +6.1      0         +5.5       n/a       0      8,155
      (SIGNOFF PASS)
R18   ``make signoff`` of ca3f856, empty    ECO route        n/a       n/a       n/a        n/a       n/a    n/a
      build; machine shut down
R19   ``make signoff`` of A0 alone at       final            -25.1     -42.5     -3.9       0         0      8,140
      ce17ec1, empty build
R19   (same run, ECO stage; SIGNOFF PASS)   ECO, sign-off    +6.1      0         +5.5       n/a       0      8,155
R20   ``make signoff`` of 5134f74, all      final            -25.1     -42.5     -3.9       0         0      8,140
      three revisions, empty build
R20   (same run, A0 ECO stage; SIGNOFF      ECO, sign-off    +6.1      0         +5.5       n/a       0      8,155
      PASS)
R20   (same run, ECO1 on A0; SIGNOFF PASS)  ECO1, sign-off   +3.1      0         +5.5       n/a       0      8,171
R20   (same run, ECO2 on ECO1, B0;          B0, sign-off     +3.8      0         +5.5       n/a       0      8,190
      SIGNOFF PASS)
R21   ``make signoff`` of cf8dcb6 in a      B0, sign-off     see       see       see        n/a       n/a    not kept
      fresh clone; ECO1 and B0 SIGNOFF                       record    record    record
      FAIL
R22   repeat test of A0's timing ECO on     ECO, sign-off    +6.1      0         +5.5       n/a       0      8,155
      R20's flow database (SIGNOFF PASS)
R22   repeat test of ECO1 on that A0        ECO1, sign-off   +3.1      0         +5.5       n/a       0      8,171
      (SIGNOFF PASS)
R22   repeat test of ECO2 on that ECO1      B0, sign-off     +3.8      0         +5.5       n/a       0      8,190
      (SIGNOFF PASS)
R23   ``make signoff`` of 2541461 in a      final            -25.1     -42.5     -3.9       0         0      8,140
      fresh clone, empty build
R23   (same run, A0 ECO stage; SIGNOFF      ECO, sign-off    +6.1      0         +5.5       n/a       0      8,155
      PASS)
R23   (same run, ECO1 on A0; SIGNOFF PASS)  ECO1, sign-off   +3.1      0         +5.5       n/a       0      8,171
R23   (same run, ECO2 on ECO1, B0;          B0, sign-off     +3.8      0         +5.5       n/a       0      8,190
      SIGNOFF PASS)
R24   B1 on a copy of R23's B0, metal-only  B1, sign-off     +3.9      0         +5.5       n/a       0      8,190
      (4 spares, 13 nets; SIGNOFF PASS)
R25   repeat test of the B1 stage (24       B1               equal to  equal to  equal to   n/a       0      8,190
      files equal)                                           R24       R24       R24
R26   ``make signoff`` of af60449 in a      final            -25.1     -42.5     -3.9       0         0      8,140
      fresh clone, empty build, all four
      revisions
R26   (same run, A0 ECO stage; SIGNOFF      ECO, sign-off    +6.1      0         +5.5       n/a       0      8,155
      PASS)
R26   (same run, ECO1 on A0; SIGNOFF PASS)  ECO1, sign-off   +3.1      0         +5.5       n/a       0      8,171
R26   (same run, ECO2 on ECO1, B0;          B0, sign-off     +3.8      0         +5.5       n/a       0      8,190
      SIGNOFF PASS)
R26   (same run, B1 on B0, metal-only;      B1, sign-off     +3.9      0         +5.5       n/a       0      8,190
      SIGNOFF PASS)
R27   ``make grt`` of cc70454 (mended RTL   placement        -0.2      -0.2      +0.3       not run   n/a    not read
      of four port faults), 6 threads
R27   (same run, global-route repair,       global route     -16.4     -6,429    not read   0         n/a    not read
      stopped after 1,144 iterations)
R28   fill beat path restructured, every    placement        +0.8      0         -0.2       not run   n/a    not read
      cycle kept (869c684's RTL)
R28   (AR line load and copy way register,  placement        +11.0     0         -1.7       not run   n/a    not read
      edf8bd0's RTL)
R29   ``make grt`` of edf8bd0, 8 threads    global route     +14.3     0         +9.5       0         n/a    not read
R30   ``make signoff`` of 2fa813a, 8        final            +12.3     0         -3.1       n/a       0      not read
      threads, from R29's global route
R30   (same run, A0 ECO stage; route of     ECO session      +12.4     0         0.0        n/a       1      not read
      changed nets left 1 marker, stopped)
R31   ``make grt`` of 2fa813a, empty        global route     equal to  equal to  equal to   0         n/a    not read
      build (R29's files up to CTS equal)                    R29       R29       R29
R32   ECO route of one clock net on R30's   ECO route        n/a       n/a       n/a        n/a       0      not read
      database, rule released (4 threads)
R33   fill turn L + 14 (9c75b09)            placement        +0.2      0         +2.7       not run   n/a    not read
R34   three mends (38e3542), 8 threads      placement        +3.5      0         +4.5       not run   n/a    not read
R34   (same RTL, ``make grt``)              global route     +25.6     0         +10.0      0         n/a    not read
R36   ``make final`` of c05a92a's A0, 11    final            +12.7     0         -10.0      n/a       0      not read
      threads (build folder lost)
R36   (same run, A0 ECO stage)              ECO route        not read  not read  not read   n/a       0      not read
R37   ``make final`` of c05a92a, empty      final            +12.7     0         -10.0      n/a       0      not read
      build folder (equal to R36)
R37   (same run, A0 ECO, first pass)        ECO, first pass  +12.7     0         -2.5       n/a       0      not read
R37   (second pass, c4f0bd2; SIGNOFF PASS)  A0, sign-off     +12.7     0         +8.6       n/a       0      8,230
R38   ``make signoff`` of 7293f34, empty    A0, sign-off     +12.7     0         +8.6       n/a       0      8,230
      build folder (A0 equal to R37)
R38   (same run, ECO1 patch, 558 cells)     ECO1 session     -368.1    not read  not read   n/a       n/a    not read
      stopped on ODB-0370
R39   ECO1 of d273a10 on R38's A0, patch    ECO1, sign-off   -17.4     not read  not read   n/a       0      not read
      246 cells (SIGNOFF FAIL)
R39   (same worktree, ECO2, 184 cells)      ECO2 route       +3.0      not read  +8.7       n/a       0      not read
      session, placed
R40   ``make final`` of e835c1e, empty      final            +12.7     0         -10.0      n/a       0      not read
      build folder (equal to R37)
R40   (ECO1 trial on the flow's database,   ECO1 session     +4.9      not read  +7.7       n/a       n/a    not read
      not A0's; six rounds, stopped)
====  ====================================  ===============  ========  ========  =========  ========  =====  ==========

The records are:

* First full synthesis and the outline (R1, R5).
* First placement: scan enable and spare supplies (R2, R3).
* Placement at 1.0 GHz (R4 to R7).
* Clock trees and routing (R8, R9).
* Sign-off, first full run (R9).
* Sign-off, clean run (R10), with the trials of the ECO stage on R9 and of
  synthesis with ``-nordff``.
* Grid and ECO trials on R10: the denser supply grid and the ECO stage's
  incremental route.
* Sign-off, run R11 (R11).
* Closure trials (R12 to R16): the macro row, the data-bank selects, the
  forward-progress fix, the tree stage, the hold census, port skew, slew and
  the feed points, with R15 routed and signed off.
* Sign-off, run R17, and the ECO stage (R15e, R17, R17e).
* R18 and the B0 trials (R18, and the functional ECOs on copies of R17e).
* Sign-off, run R19 (R19, A0's run of record).
* B0 trials on R19 (ECO1 and ECO2 on copies of R19's A0 layout).
* Sign-off, run R20 (R20: A0, ECO1 and B0 from an empty build folder, and
  the release runs).
* Repeat tests of the ECO stages, and ECO1's rtl check (R21, R22), with
  the comparison reports and the rtl runs in ``15_repeat_excerpt.txt``.
* Sign-off, run R23 (R23, the run of record of release 1.0.1, and its
  release runs), with report lines in ``16_signoff_excerpt.txt`` and the
  release runs' logs in ``16_release_excerpt.txt``.
* Run time of make signoff (R23): where the 5 h 13 min went, and the cuts
  toward four revisions in 5 h.
* Hold buffers of B0 and B1 by cause (R23, R24), with report lines in
  ``17_hold_census_excerpt.txt``.
* B1, the metal-only ECO (R24, R25): the patch on spares, the masks, the
  repeat test and B1's sign-off, with report lines in
  ``18_b1_excerpt.txt``.
* Sign-off, run R26 (R26, the run of record of release 1.1, and its
  release runs), with report lines in ``19_signoff_excerpt.txt`` and the
  release runs' logs in ``19_release_excerpt.txt``.
* Mends of four port faults, run R27 (R27 to R29: the bench before and after
  the mends, the fill rates, the function checks of A0 and the flows of the
  mended A0 to global route), with the flows' report lines in
  ``20_flow_excerpt.txt``.
* Three more port faults and the ECO route, runs R32 to R34: the bench
  before and after the three mends, the review's tracker trials, the ECO
  route of a clock net without its non-default rule (R32) and the
  placements and global route of the mended RTL (R33, R34).
* Kept fill-table entries and ways, run R35: test 20 before and after
  ECO1's wider keep, the function checks of A0, B0 and B1, the keep proof,
  the model and the trial sizes.
* Layout of the mended RTL, runs R36 and R37: the flow, A0's timing ECO in
  two passes and A0's sign-off, the trials of ECO1's patch, and the function
  checks of B0 and B1, with report lines in ``23_signoff_excerpt.txt``.
* Sign-off from a clean checkout, run R38: why ``make signoff`` of 5dead7b
  stopped in ECO1's patch, the changes that let ECO1's layout go on with its
  size as a listed miss, A0 repeated from an empty build folder, and ECO1's
  patch and ECO session, which stopped on ODB-0370 at -368.1 ps of setup.
* ECO1 within its cell limit, run R39: ECO1's held ways, the patch's reuse
  of inverted functions and the session's sizing of patch gates, ECO1's
  layout of 246 cells and its sign-off (setup -17.4 ps, 14 M2 markers, a
  broken scan chain), and the ECO2 and B1 layouts on it.
* ECO1's scan chains, spares, session and held wires, run R40: the causes
  of R39's broken chain, far spares, setup miss and M2 markers, and the
  patch and session trials on the flow's routed database.

``layout_r23_b0.png`` is the final layout of B0 in R23, from the flow's
final report of variant ``b0`` (``final_all.webp.png``, scaled to 639 by 416
pixels with ImageMagick's ``convert -resize 639x416 -colors 256``).
``layout_r23_b0_nostraps.png`` is the same layout drawn by ``make
layout-picture`` (``flow/layout_picture.py``) from B0's final GDS and DEF in
R23, without the M8 and M9 straps and their vias and without fill, decap and
tap cells, so that the placed cells (SLVT lighter), the 14 macros and their
channels show. The 64 spare gates (``LAYOUT_MARK='spare_*x*_[0-9]*'``) are
marked in yellow: 32 by the register block at the west edge and 32 by the
arbiter, north-west of the integrity macros.
``layout_a0_r37.png``, the README's picture, is A0's final layout in R37
(variant ``eco``, after both passes of the timing ECO) drawn by ``make
layout-picture FLOW_VARIANT=eco LAYOUT_WIDTH=800``, without the M8 and M9
straps.
``layout_b1.png`` is B1's final layout in R24 drawn
the same way at 720 pixels (``make layout-picture LAYOUT_WIDTH=720`` on
``b1/6_final.gds``), with the cells that B1 rewired marked in yellow: the
four spare XOR2 gates and the four loss-counter flops whose D pins they now
drive, north-west of the integrity macros. ``congestion_b1.png`` is the
routing congestion of B1 in R24, from the flow's final report of variant
``b1`` (``final_congestion.webp.png``, scaled to 720 by 468 pixels with
``convert -resize 720x468 -colors 256``).
``layout.png`` is the final layout of R19 after the ECO stage and
``congestion_r19.png`` the routing density of R19's flow, both from the
flow's final report.
``congestion_floorplan.png`` and ``place_floorplan.png`` set the global-route
usage and the placement density of R12 (left) beside R13 (right).
``place.png`` is the placement density of R6, with the macros, the
channel-mouth blockages and the tag pair at the centre, and
``congestion.png`` the global route usage of R6.
