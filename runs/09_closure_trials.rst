Closure trials
==============

Runs R12 to R16 judge the closure changes at placement, the tree stage and
global route, each on the full design, before any of them goes into a run of
record. R15 was taken on through detailed route, the final report and a
sign-off run, to see the extraction of the new floorplan and RTL. None of
these runs is one ``make signoff`` of one commit: each ran stage by stage in
a worktree of its own, and the table gives the files that each one read.

=====  ===============================================  =====================================
Run    Files                                            Stages
=====  ===============================================  =====================================
R12    e1b94f5: R11's RTL and floorplan, the current    placement and global route on 3
       grid and M1-M2 vias, 45 ps setup margin at       threads; the global-route estimate of
       global route                                     the placed design on 2
R13    0473065 with the new macro row (f6ef439's        placement on 4 threads, global-route
       floorplan and channel check); R11's RTL          estimate of the placed design on 2
R14    R13 with the per-macro selects of the data       placement on 6, tree stage on 4
       banks (49f7166's ``hmb_data_banks``)
R15    49f7166's RTL (R14 and the forward-progress      synthesis to placement on 6, tree on
       fix), f6ef439's floorplan, R11's tree stage      8, global route on 8, detailed route
                                                        on 10
R16    R15's placement with the tree stage of 93dc4d1   tree and global route on 6
       (gates split at their flops, 10 ps hold on
       scan links)
=====  ===============================================  =====================================

Congestion and the macro row
----------------------------

With 15 um data channels and 8 um integrity channels, the macro row ended at
x = 298 um and a 37.7 um strip east of the integrity row held no macro and no
cell, while the global-route map put the congestion in the data channels and
north of them. The data channels are now 22 um and the integrity channels
take the rest of the width (13.338 um), so the last macro ends at the core's
east edge. Both maps below come from the same global route of a placed
database (``make place-report``), on the same RTL and grid.

.. image:: congestion_floorplan.png

.. image:: place_floorplan.png

Left R12, right R13. The congestion over the middle data channels remains,
lighter, and the strip in the east is gone.

=============================  ===============  ===============
Global route of the placement  R12 (15 / 8 um)  R13 (22 / 13.3 um)
=============================  ===============  ===============
Total wire length              756,705 um       720,633 um
M2 usage                       20.35%           20.19%
M3 usage                       23.04%           23.12%
M4 usage                       12.93%           12.72%
M5 usage                       10.25%           8.56%
M6 usage                       13.06%           12.64%
M7 usage                       4.07%            2.73%
Overflow after the extra runs  0                0
=============================  ===============  ===============

Setup on the write merge and the read select
---------------------------------------------

R11's 18 failing endpoints were the data macros' ``wd_in`` behind
``sel_write`` (-36.6 ps) and ``o_rdata`` behind ``sel_word`` (-16.5 ps).
Both registers fed every macro's decode and select over the 200 um data row,
through up to four buffers. The R-stage registers are now one write owner,
one merge word select and one-hot read selects per macro, decoded at D from
the same inputs, and the read word is an AND-OR over the macros. The change
is output-equivalent to the frozen module for any macro contents
(``make proof-banks``, PDR).

R12, the current grid and margin on R11's RTL and floorplan, reached
-89.4 ps at global route on ``o_rdata[41]``, behind a 292 ps wire from data
macro 7's read data to the shared select, with hold at +15.9 ps. At the tree
stage of R14 the data macros' worst input path was ``d_macro``
through the fill-data select (10 to 59 ps at the placement estimate), and no
path from the old select registers was among them. At global route in R15
the worst setup slack is +35.2 ps (R11: -14.0 ps), and after extraction
-16.5 ps on 3 endpoints (R11: -36.6 ps on 18), on a path that the old select
registers are not part of. The SRAM clock latencies
and the slack on both sides of each macro are in the specification (Clocks,
SRAM clock latency).

Hold buffers
------------

``make hold-census`` counts the hold buffers of a database by the class of
the worst hold path through each. At FF, on the placement estimate of each
global-route database:

============================  =======  =======  =======
Class                         R11      R15      R16
============================  =======  =======  =======
from an input port            1,895    2,135    2,341
into or from an SRAM          574      452      501
between ``clk`` and           82       114      120
``clk_reg``
scan link (SI)                6,454    5,719    1,711
between gated subtrees        172      34       37
same gate or both ungated     21       33       35
total                         9,198    8,487    4,745
============================  =======  =======  =======

R11's column is its routed database with the sign-off SPEF, the others the
global-route database at the placement estimate.

* Scan links took 70% of R11's hold buffers, and 5,294 of those links had at
  least 10 ps at FF without their buffer. They got one only because of the
  20 ps hold margin. The tree stage and the global-route hook now repair the
  links into SI pins to 10 ps and everything else to 20 ps (R16).
* The write-back slot gates each drove 128 flops over about 155 x 100 um.
  The tree stage now splits a gate whose flops spread over more than 60 um
  into copies of about 32 flops at their centres (17 gates, 36 more copies).
  With the new floorplan alone (R15) the gated class had already fallen from
  172 to 34.
* The input-port class is set by the minimum input delay of 0 against the
  capture register's late arrival, with no common path to credit. It is a
  consequence of the port budgets and is left as it is.

Port skew
---------

In R11 all 88 port registers that missed were ungated ``clk`` flops clocked
early, because the 1,024 write-back slot flops sat 146 ps after the mean at
SS and pulled the mean 22 ps later. At the tree-stage estimate (SS), the
worst port register was 51.6 ps early in R11, 36.0 ps late in R15 and
40.3 ps late in R16, in ``u_axi_master.u_r_slice``; none was over 50 ps in
R15 or R16. Sign-off on R15's extracted layout: 34.9 ps at SS, 25.4 ps at TT
and 21.0 ps at FF, with no port register over the limit.

Slew
----

R11's 15 slew pins were on nets of 45 to 97 um driven by ``BUFx2`` and
``BUFx5`` placement buffers into the data channels of pairs 2 and 3, where
the routed wires ran far longer than the estimate. R15's global route has no
slew, capacitance or fanout violation, and sign-off finds 2 pins at 322.4
and 322.0 ps.

IR drop
-------

The VSS drop averaged three times VDD's with symmetric straps and vias. The
IR analysis joins each stretch of M9 between two M8 crossings only to the
crossing above it, and every VSS feed point of the staggered lattice sat in
such a stretch, so its whole current crossed about 1 ohm of M9. Each bump
now lands on the crossing of its rail's M9 and M8 straps nearest to it (at
most 3.6 um from the lattice point). On R11's layout with the current grid
redrawn (``flow/grid_trial.tcl``; a trial, not a layout):

======================  ===============  ===============
Feed points             VDD              VSS
======================  ===============  ===============
on the lattice          1.62%, 1.40 mV   2.08%, 4.74 mV
                        average          average
at the strap crossings  1.59%, 1.26 mV   1.59%, 1.52 mV
                        average          average
======================  ===============  ===============

The worst point is tag macro 0 in both. Sign-off takes each SRAM's power from
its Liberty view (2.82 to 2.84 mW for every macro, tag macros included), and
``[power] macro_mw`` can only add power, so the tag macros draw more than the
specification's 0.5 mW.

Run R15 through sign-off
------------------------

R15 went on from its global route to detailed route (``make route`` on 10
threads), the final report and GDS (``make final``), and
``signoff run signoff/hmb_engine.toml -j 8 --record``, with the sign-off
configuration of f6ef439 (feed points at the strap crossings, from R15's own
floorplan) and the pending list of R11.

====================================  ===============  ===============
Item                                  R11              R15
====================================  ===============  ===============
Cells after synthesis                 50,747           50,166
Cells in the layout, without taps     62,949           61,193
Hold buffers                          9,198            8,487
Cell area (cells and taps)            8,678 um2        8,552 um2
Setup at global route (SS)            -14.0 ps         +35.2 ps
Setup, final (SS)                     -36.6 ps, 18     -16.5 ps, 3
                                      endpoints        endpoints
Setup TNS, final                      -230 ps          -26.4 ps
Hold, final                           +0.4 ps (FF)     -1.3 ps (FF), 2
                                                       endpoints
Port skew, ``clk`` (SS / TT / FF)     58.5 / - / -     34.9 / 25.4 /
                                                       21.0 ps
Clock-pin slew (TT)                   45.4 ps          43.9 ps
Slew pins over 320 ps (SS)            15, worst 448    2, worst 322.4
IR drop VDD / VSS                     5.66 / 5.43%     1.59 / 1.59%
Router markers                        0                0
Detailed route                        98 min, 12 thr,  96 min, 10 thr,
                                      37.9 GB          26.7 GB
Power at TT, workload                 78.5 mW          78.7 mW
====================================  ===============  ===============

Sign-off ended SIGNOFF FAIL with 24 checks passing (excerpt in
``09_signoff_excerpt.txt``). ``ir`` and ``clocks`` failed only on their
pending rows from R11, which R15 made stale: both pass on R15. The misses
are:

* ``slack``: setup -16.5 ps on 3 ``wd_in`` endpoints of data macros 0 and 1,
  from ``u_tag_pipe.d_macro[2]`` through the fill-data select. The
  ``d_macro`` net carries two hold buffers (about 65 ps) ahead of the
  branch that this path takes. Hold -1.3 ps at FF on two ``u_regs``
  endpoints (``init_done_pending`` to ``init_done_handed``, and
  ``status[0]``).
* ``electrical``: 2 pins at 322.4 and 322.0 ps against 320 ps at SS.

Every other check passes, among them rtl (577 of 26,291 points by random
simulation), equiv, gatesim (24 of 24), drc, lvs, routing, mutants (29 of
30, 18 of 20), coverage (99.7% lines, 99.5% branches) and goals. These misses
are small enough for the scripted ECO on the routed database, which has not
been run on R15.

On R15, ``make verif`` passes: scan shift through all 8 chains of the final
netlist (8,092 flops, 14,638 cycles), the four-state reset simulation, and
the three proofs with their must-fail variants. ``make layout-checks`` with
the sign-off SPEF passes: ``clk_reg`` before ``clk`` by 4.7 ps at SS, 4.6 ps
at TT and 7.9 ps at FF (bar 30 ps), SLVT 10.1% of 61,193 cells, the ECO
spares, and the outline, pins and chains of the final database.

ECO route of the changed nets
-----------------------------

``make eco`` now routes only the nets that the ECO changed (``flow/eco_route.py``).
The changed nets are routed in groups of neighbours, each in a session that
keeps only the cells and supply shapes within 5 um and holds every other net
as special wiring copied from its wire; the new wires are copied back and
``eco_route_check.py`` fails on a router marker, an unconnected changed net or
a held net whose wiring differs (``make eco-route-selftest`` shows each). On
R11's database the repairs of ``eco.tcl`` changed 603 nets (273 cells added,
20 changed or moved); they routed in 13 groups, 2 h on 4 threads, 8.4 GB
peak, with 0 markers, no open and 0 antenna violations, and 63,712 held nets
kept identical wiring. 16 neighbour nets whose wires blocked a new pin were
rerouted and are listed in ``6_eco_rerouted.txt``. The flow's final report
after the ECO gave setup -15.6 ps (TNS -23.9 ps) and hold +6.6 ps against
R11's -36.6 ps. Sign-off, DRC and LVS were not run on that result, and the
group limits (200 regions, 120 nets) were set on this design only.

Not checked
-----------

* R12 to R14 and R16 were not run through sign-off; R15 is the only one
  routed. R15's tree stage is R11's, not the current one.
* The port-skew figures above are the flow's own, from the placement
  estimate; sign-off's come from the extracted layout.
