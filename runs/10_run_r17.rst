Sign-off, run R17, and the ECO stage
====================================

R17 is one ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` of commit
a911e6e in a fresh clone with an empty build folder, with no restart. Its
RTL is that of 49f7166, its floorplan and feed points those of f6ef439, and
its tree stage that of 93dc4d1 (clock gates split at their flops, 10 ps of
hold on scan links). At that commit ``make signoff`` had no ECO stage, so
R17 is the A0 flow alone. The scripted ECO stage was then fixed on R15's
database (trial R15e) and run on R17's routed database (R17e).

Run R17
-------

=========================  =====================================================
Stage                      R17
=========================  =====================================================
Synthesis to placement     18:40 to 18:58, 50,166 cells after synthesis
Tree stage                 9.6 min, 13 buffers at the ``clk_reg`` root
                           (``clk`` less ``clk_reg`` 24.1 ps at SS)
Global route               33 min; setup +28.2 ps, hold +10.0 ps, 0 overflow,
                           812,631 um, 57,858 cells (as R16)
Detailed route             104 min on 11 threads, 28.1 GB peak, 0 markers
Final report (flow)        setup -25.1 ps on 2 endpoints (TNS -42.5 ps),
                           hold -2.6 ps on 5, 37 slew pins
Sign-off                   SIGNOFF FAIL, 26 checks pass (excerpt
                           ``10_signoff_excerpt.txt``)
Total                      3 h 43 min to the end of the project's checks
=========================  =====================================================

Sign-off failed ``electrical`` and left ``slack`` open:

* ``slack``: setup -25.1 ps on 2 ``wd_in`` endpoints of data macro 0, again
  from ``u_tag_pipe.d_macro`` through the fill-data select. Hold -3.9 ps at
  FF on 3 endpoints, the worst a scan link
  (``u_tag_pipe.d_wdata[5]`` to the SI pin of an integrity fill-entry flop),
  which the tree stage now repairs to 10 ps instead of 20 ps. SS and TT
  hold pass (+7.5 and +3.2 ps).
* ``electrical``: 37 pins over 320 ps at SS, worst 355.5 ps at
  ``_55106_/B2``. R15 had 2. The long nets of the data row came out of
  detailed route with more resistance than repair saw at global route, and
  fewer hold buffers now sit on them to break them up.

Every other check passes: drc (150 windows), lvs, routing, equiv, rtl (548
of 26,291 points by random simulation), gatesim (24 of 24), bench, coverage,
mutants (29 of 30 and 18 of 20: R17's bench predates the RREADY check),
crossings, clocks (clock-pin slew 39.5 ps, port skew 33.8 ps), ir (1.59%),
power (79.0 mW at TT) and goals. ``make verif`` passes (scan shift through
8 chains, 8,092 flops, 14,638 cycles; reset-x; the proofs and their
must-fail copies), and ``make layout-checks`` with the sign-off SPEF passes
(``clk_reg`` minus ``clk`` at most 8.3 ps, SLVT 10.6% of 57,858 cells, the
ECO spares, outline, pins and chains).

=====================================  ===============  ===============
Item                                   R15              R17
=====================================  ===============  ===============
Tree stage                             R11's            93dc4d1
Cells in the layout, without taps      61,193           57,858
Cell area (cells and taps)             8,552 um2        8,140 um2
Setup at global route (SS)             +35.2 ps         +28.2 ps
Setup, final (SS)                      -16.5 ps, 3      -25.1 ps, 2
Hold, final (FF)                       -1.3 ps, 2       -3.9 ps, 3
Slew pins over 320 ps (SS)             2                37
Port skew (SS)                         34.9 ps          33.8 ps
Clock-pin slew                         43.9 ps          39.5 ps
IR drop VDD                            1.59%            1.59%
Detailed route                         96 min, 10 thr,  104 min, 11 thr,
                                       26.7 GB          28.1 GB
=====================================  ===============  ===============

The ECO stage on R15 (trial R15e)
---------------------------------

The ECO stage of a911e6e stopped on R15 with ``GRT-0703`` ("No segment was
found in the routing that connects to the pin position") in the middle of
setup repair. Its session also timed a different design from sign-off's: it
sourced the functional SDC again with both corners loaded, and saw setup
-19.5 ps on 159 endpoints of the client ports where sign-off and the flow's
final report see -16.5 ps on 3. Three changes followed (c9d28fe):

* The session reads the final SDC, in which the tree stage resolved the port
  budgets, and holds ``scan_en`` at 0 for setup repair. Its first report then
  equals sign-off's: setup -16.5 ps, hold -1.3 ps, 2 slew pins.
* Incremental global routing started from the main flow's guides, which miss
  the access point of some pins. Clearing them did not help. One global
  route of every net after the edits now gives the changed nets their guides.
* ``make signoff`` runs the ECO stage after ``make final`` and signs off
  its result (flow variant ``eco``, sign-off ``-D variant=eco``).

On R15 the stage added 76 cells, changed 8 and routed 169 nets (174 with
released neighbours) in 6 groups, 58 min on 4 threads, with 0 markers.
Sign-off of the result passed slack (setup +6.4 ps, hold +6.2 ps), electrical,
clocks, drc, ir and 15 more checks, and failed routing and lvs on two shorts:

.. code-block:: text

   fail shorts: 2 shorts: net12470 to u_data_banks.g_data_ram[2].u_data_ram.rdata[92]
     on V2 at 134.469 49.293 um, net12471 to u_data_banks.g_data_ram[4].u_data_ram.rdata[105]
     on M2 at 133.713 47.367 um

``net12470`` is the clock into four write-back slot gates. The stage had
upsized them from ICGx1 to ICGx2 for clock-pin slew, and the CLK pin of
ICGx2 has an M2 shape, under which a held M2 wire of ``rdata[92]`` passed.
The router checks no held shape against a pin, so it left no marker. Held
nets whose wires overlap or touch a pin or obstruction of a cell on a
changed net are now routed again with the changed nets, and
``eco_route_check.py`` fails on any such overlap (4fa9c10). On the R15e
result the check failed as it should, naming the two nets; on the route
again it released exactly those two and passed (183 nets, 0 markers,
62,190 held nets identical). Sign-off of that result then passed routing,
lvs, slack (setup +6.8 ps, hold +6.6 ps), electrical, clocks, equiv and
placement, the only checks run on it. A margin of two M2 spacings was tried first
and released 1,865 nets, nearly all beside M1 pins of neighbouring cells,
so only overlap and contact count.

The ECO stage on R17 (R17e)
---------------------------

``make eco`` of 4fa9c10 on R17's routed database, 4 threads, beside
nothing else large. Its first timing report equalled sign-off's (setup
-25.1 ps, hold -3.9 ps, 38 slew pins). The repairs added 114 cells and
changed or moved 8: 32 buffers on 41 nets over the slew limit with its 20%
margin (``repair_design``), three cells resized for setup (one upsized, two
to a faster VT), 31 hold buffers, five clock gates upsized for clock-pin
slew, and the far loads of 3 long nets moved to new buffers. 247 nets changed; 3 held nets
whose wires crossed the new ICG pins and 18 held nets named in router markers
were routed with them, 268 in 6 groups, 70 min, at most 4.2 GB a session,
with 0 markers. 58,832 held nets kept identical wiring. The flow's final
report after the ECO gave setup +6.1 ps, hold +4.5 ps and no slew pin.

Sign-off of R17e, with the configuration of 4fa9c10 and an empty pending
list, in a clone whose build folder held R17's synthesized netlist and the
ECO's final database (``signoff run signoff/hmb_engine.toml -D variant=eco
-j 12 --record``), ended **SIGNOFF PASS** with 28 checks passing (excerpt
``10_r17e_signoff_excerpt.txt``, figures in ``signoff.csv``):

=====================================  ===============  ===============
Item                                   R17              R17e
=====================================  ===============  ===============
Setup (SS)                             -25.1 ps         +6.1 ps
Hold (FF / TT / SS)                    -3.9 / +3.2 /    +5.5 / +16.2 /
                                       +7.5 ps          +27.0 ps
Slew pins over 320 ps                  37               0
Clock-pin slew                         39.5 ps          39.4 ps
Port skew (SS)                         33.8 ps          34.9 ps
Cells in the layout, without taps      57,858           57,972
Cell area                              8,140 um2        8,155 um2
IR drop VDD                            1.59%            1.59%
Power at TT, workload                  79.0 mW          79.0 mW
Mutants (all, control)                 29/30, 18/20     29/30, 19/20
=====================================  ===============  ===============

drc, lvs, routing, equiv, rtl (548 of 26,291 points by random simulation),
gatesim (24 of 24) and every other check pass. On the R17e netlist the scan
shift simulation passes (8 chains, 8,092 flops, 14,638 cycles) once the
clock gates that the ECO put in (``ICGx2_ASAP7_75t_L`` and larger) have a
model: it stopped on them before, and now wraps the ICGx1 model for every
size and flavour of the gate. The four-state reset simulation passes.
``make layout-checks`` with R17e's sign-off SPEF passes (``clk_reg`` minus
``clk`` at most 8.0 ps, SLVT 10.6% of 57,972 cells, ECO spares, outline,
pins and chains). The proofs did not run again on R17e; they read no layout.

R17e is not one ``make signoff``: it joins R17's flow (a911e6e) to the ECO
stage of 4fa9c10, run by hand. The flow's stage inputs are the same at both
commits, so a ``make signoff`` of the current commit should rebuild R17's
database and then run the same ECO, but that run has not been made.

Not checked
-----------

* R15e after the fix was signed off only for routing, lvs, slack,
  electrical, clocks, equiv and placement.
* No hold census was taken of R17 or R17e.
* The ECO stage upsizes clock gates for clock-pin slew. For the functional
  ECOs of B0, where the tree is frozen, that step must be left out; it is
  not yet.
