B0 trials on R19
================

The functional ECOs ran on a copy of R19's A0 layout (flow variant ``eco``
and the A0 synthesis, copied into a build folder of their own), with
``make eco-layout-eco1 ECO_CORES=6``, beside R19's sign-off and the A0
views. These are trials: they are not runs of ``make signoff``, and the
scripts changed between them, as below.

ECO1, first trial (scripts of 1018bd4)
--------------------------------------

``eco_patch.py`` added 106 cells (16 flops ``u_arbiter.loss_count[11:0]``
and ``win_pending[3:0]``, 90 gates), moved none and removed 12 A0 gates left
without loads; 6 nets moved to new logic, 1 sink pin rewired, 177 nets to
route. Its own ABC check of the patch was undecided in its time and is left
to sign-off's ``equiv``.

The ECO session timed setup +6.1 ps before any repair and +6.0 ps after it
(22 cells added, 42 changed; 2 upsized start cells went back to their old
size because they no longer fitted, FLW-0940). The route of 296 nets had 0
markers and every held net identical. The flow's final report then gave
**setup -41.1 ps** (TNS -1,068 ps), from ``u_client_port_0.eligible_new[2]``
through ``_61653_`` (AND4x1, one of the two cells that went back) and the new
grant logic to ``u_tag_pipe.a_wdata[59]``.

Diagnosis, by OpenROAD sessions on the patched and placed databases:

* ``read_spef`` clears the placement estimate of every net. The nets that
  ``spef_drop.py`` leaves out of the start's SPEF, those of the patch, then
  have no wire at all: ``_24979_`` (the AND4's output, with two new loads 25
  um away) read 0 fF of wire against 7.27 fF estimated and 5.51 fF extracted
  after routing. On the patched database, the path through ``_61653_`` to
  the tag macro address times -73.7 ps with placement estimates alone and
  +40.9 ps once the SPEF is read; with that net and the next one estimated
  again (``est::estimate_parasitic_net``), the worst path is -40.8 ps.
* Fixed in c556880: the session estimates the patch's nets after
  ``read_spef``. The second trial then timed -84.0 ps before repair, but
  again +6.0 ps after it, with the same edits as the first.
* The placed database of that session, read afresh with the start's SPEF and
  every new or changed net and every net of the patch estimated, times
  **-50.1 ps** on the same path: the repairs had estimated again the nets at
  the cells they resized, held nets among them, whose wires stay as they are,
  and the path looked fast.
* Fixed in c872178 and 236845a: after placing, the session reads the start's
  SPEF again, estimates every new or changed net and every net of the patch,
  times the result, and repairs and places again while setup or hold is
  negative (up to three rounds, FLW-0944).

ECO1, third trial (scripts of 236845a)
--------------------------------------

The session steps after the patch of the second trial, by hand from the same
patched database: before repair -84.0 ps; after the repairs +6.0 ps as
before; placed, round 1: **-50.1 ps**, as the probe found; round 2, after 2
more buffers and one VT swap: **+6.1 ps**, hold +5.5 ps. 24 cells added and
43 changed by the session, 280 nets to route.

The route of 287 changed nets, in 4 groups, and 11 held nets that router
markers named took 979 s at 6 threads, with 0 markers; 58,920 held nets kept
identical wiring, 298 nets were checked for opens (none), and no held wire
crosses a pin of a changed cell (``ECO ROUTE PASS``). The flow's final report
then gave **setup +3.1 ps** (TNS 0) and hold +4.5 ps at its corner: 3 ps
below the session's last figure, from the 132 held nets that the global
route released and the detailed route laid again, which the session still
timed with their old parasitics.

Sign-off of the third ECO1 trial
--------------------------------

``make signoff-eco1`` in the trial's folder (``signoff run
signoff/hmb_engine_eco1.toml -j 8``, then scan shift and reset simulation on
the ECO1 layout, the ECO1 proof and ``make layout-checks``), without
``--record``. The command ended **SIGNOFF FAIL** on ``record`` alone
(``runs/signoff.csv has no row for hmb_engine_eco1``: a trial writes none),
with 29 checks passing, among them:

=====================================  ==========================================
Item                                   ECO1 trial
=====================================  ==========================================
frozen                                 0 changes to clock tree, placement, pins,
                                       pin order, outline and ports; 130 cells
                                       added, 12 removed, 34 resized, 0 moved;
                                       every ``except`` name matched a change
goal ``eco_cells``                     130 (at most 300)
Setup, func (SS / TT / FF)             +3.1 / +155.8 / +215.2 ps
Hold, func (SS / TT / FF)              +27.0 / +16.8 / +5.5 ps
Port skew, clock-pin slew              34.9 ps at SS; 39.5 ps at TT
IR drop                                1.59% on each rail
equiv, rtl                             pass (rtl: 550 of 26,339 compare points
                                       on random cycles); the earlier rtl
                                       failure of tB0 does not recur with the
                                       patched netlist as ``files.synth``
gatesim, bench, mutants, drc, lvs      pass (drc on its window sample)
=====================================  ==========================================

The project's checks on the ECO1 trial then passed: ``SCAN SHIFT PASS: 8
chains, 8108 flops, 14846 cycles`` (the 16 new flops stitched in), ``RESET X
PASS``, ``PROOF PASS: eco-proof-eco1``, clocks at SS, TT and FF in both
modes, ``VT PASS: SLVT 10.7% of 58090 cells``, ECO spares and floorplan. The
make ended with an error because ``signoff`` failed on ``record``.

``rtl`` also notes that 361 points, among them ``m_axi_wlast`` and
``m_axi_awaddr[7]`` and up, are always X in the RTL's random cycles and so
were not compared there; on A0 that note named only integrity macro write
data. Its cause was not looked into.

ECO2 (B0), trial on the third ECO1 trial
----------------------------------------

``make eco-layout-eco2 ECO_CORES=6`` (scripts of 236845a) on the routed ECO1
trial. The patch added 124 cells (15 flops ``u_regs.first_fail_line[12:0]``,
``first_fail_overflow`` and ``first_fail_valid``, 109 gates), moved none,
rewired 15 sink pins (the ``s_axil_rdata`` register inputs) and removed 21
gates of the ECO1 register read select. The session timed -235.6 ps and 40
slew pins before repair (the new read select into ``s_axil_rdata``), +6.8 ps
after it, and +6.6 ps (hold +5.5 ps) when placed and timed with the start's
SPEF read again (round 1, no further repair); 46 cells added, 2 changed, 1
upsized start cell put back; 279 nets to route.

The route of 288 changed nets in 3 groups, and 14 held nets that router
markers named, took 1,131 s at 6 threads with 0 markers; 59,065 held nets
kept identical wiring and 302 nets were checked for opens (none) (``ECO
ROUTE PASS``). The flow's final report gave **setup +3.8 ps** (TNS 0).

A partial sign-off of the B0 trial (``signoff run
signoff/hmb_engine_eco2.toml --only`` lock, placement, grid, structure,
size, equiv, crossings, parasitics, electrical, slack, corners, macros,
design, frozen, goals, clocks, sdc, constrained, exceptions and bench,
``-j 8``) ended **SIGNOFF PARTIAL** with all 20 passing: ``frozen`` against
the ECO1 trial's final database with 0 changes to clock tree, placement,
pins, pin order, outline and ports (170 cells added, 21 removed, 1 resized,
0 moved; goal ``eco_cells`` 170 of 300); setup +3.8 ps at SS, hold +5.5 ps at
FF; port skew 35.2 ps at SS. ``make verif-layout`` on it passed: ``SCAN SHIFT
PASS: 8 chains, 8123 flops, 15041 cycles`` and ``RESET X PASS``. Not run on
B0 for lack of time in the session: coverage, mutants (run on the sources
alone, see Mutants), gatesim, rtl, routing, power, IR drop, drc, lvs, the
B0 register testbench, ``make layout-checks`` and ``make views`` for B0.

Not checked
-----------

* None of these trials is a run of ``make signoff``; each ran on copies of
  R19's databases, and the ECO1 trial's last session ran its steps after
  the patch by hand on the second trial's patched database.
* The session still times the held nets that its global route releases (132
  on ECO1, 203 on ECO2) with their old parasitics; on ECO1 the routed result
  came out 3 ps below the session's figure.
