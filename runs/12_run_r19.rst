Sign-off, run R19
=================

Run
---

``make signoff SIGNOFF_REVISIONS=a0 FLOW_CORES=11 SIGNOFF_ARGS=--record`` of
commit ce17ec1, in a fresh clone with an empty build folder, on 2026-12-26,
from 03:45 to 07:07, with no restart and beside only short function runs
(3 threads) and a local CI run (4 threads). At ce17ec1 ``make signoff`` with
``SIGNOFF_REVISIONS=a0`` builds A0 alone: the flow to GDS (variant ``base``),
the timing ECO on its routed database (variant ``eco``, the A0 layout), then
``signoff run signoff/hmb_engine.toml -D variant=eco -j 8 --record``, ``make
verif`` (scan shift, four-state reset simulation, proofs) and ``make
layout-checks`` on that layout. The make ended with exit code 0.

=========================  ==============  ==========================================
Stage                      Time            Notes
=========================  ==============  ==========================================
synthesis to global route  03:45 to 04:33  global route with the repairs of the flow
detailed route             68 min          0 markers, peak 27.9 GB, 11 threads
final report               05:47           setup -25.1 ps, hold -3.9 ps, 38 slew pins
ECO session                91 s            114 cells added, 8 changed, 247 nets
ECO route                  1,709 s         268 nets in 7 groups, 0 markers, 58,832
                                           held nets identical
sign-off                   06:27 to 06:56  ``rtl`` the longest check (1,786 s)
project checks             06:56 to 07:07
=========================  ==============  ==========================================

The flow's databases repeat R17's and R18's bit for bit (``5_route.odb`` and
``6_final.odb`` SHA-1 52861f31), and the ECO session made the same edits as
on R17 (R17e) and R18.

Result
------

``signoff`` gives **SIGNOFF PASS** with 28 checks passing; frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (record: the figures
were written to ``signoff.csv``, not compared). Excerpt:
``12_signoff_excerpt.txt``.

=====================================  ==========================================
Item                                   R19 (A0)
=====================================  ==========================================
Setup, func (SS / TT / FF)             +6.1 / +155.9 / +214.9 ps, worst at the
                                       write data of data macro 1
Hold, func (SS / TT / FF)              +27.0 / +16.1 / +5.5 ps
Slew, capacitance                      0 pins over; worst slew 294.7 ps at SS
Clock-pin slew (TT)                    39.5 ps, limit 60 ps
Port skew, ``clk`` (SS / TT / FF)      35.2 / 25.0 / 18.6 ps, limit 50 ps;
                                       0 of 2,751 port registers over
Port skew, ``clk_reg`` (SS)            3.4 ps
Cells                                  45,021 counted by sign-off (limit
                                       150,000); 57,972 placed
Cell area, utilisation                 8,154.6 um2; 47.5% with the macros
Wire length                            681,257 um, M2 to M7, 666,530 vias
IR drop (VDD / VSS)                    1.59% / 1.59% (11.2 mV), at tag macro 0
Power, TT, ``test=workload``           79.0 mW (61.5 mW in the SRAMs)
Mutants (all / control)                29 of 30, 19 of 20
Gate-level simulation                  24 of 24
rtl                                    pass; 548 of 26,291 compare points on
                                       20,000 random cycles, not proven
drc                                    0 violations in the 150 of 748 windows
                                       that the deck ran; 112,004 markers in
                                       18 rules that the command does not judge
=====================================  ==========================================

Project checks on the same layout:

* Scan shift: ``SCAN SHIFT PASS: 8 chains, 8092 flops, 14638 cycles``.
* Four-state reset: ``RESET X PASS: every control output known in all 400
  cycles after reset``.
* Proofs: proof-older, proof-entry, proof-banks and proof-tag-enable pass, and
  each ``-bad`` copy fails as it must.
* ``make layout-checks`` with the sign-off SPEF: clocks pass in func and shift
  at SS, TT and FF; SLVT 10.6% of 57,972 cells; ECO spares, floorplan, pins
  and chains pass.

Clock insertion of ``clk`` flops at SS: 401.9 to 608.6 ps, mean 446.3 ps;
``clk_reg`` flops 441.6 to 447.1 ps; the mean of ``clk_reg`` minus that of
``clk`` is -2.6 ps at SS, -4.1 ps at TT and -8.0 ps at FF (budget 30 ps).

Hand-off views
--------------

``make views VIEWS_REVISION=a0`` on a copy of R19's final database, GDS and
SPEF, in a build folder of its own (2 threads, 16 min), wrote the views and
passed: each Liberty model agreed with the block's own timing at SS, TT and FF
in all 1,162 figures compared. Largest differences, model minus block:
outputs -3.65 ps at SS, -3.87 ps at TT and -4.50 ps at FF (``m_axi_wdata[26]``);
inputs +9.09 ps at SS on ``client3_rsp_ready`` (within its 13.58 ps port wire),
+7.61 ps at TT and +6.29 ps at FF on ``client3_req_addr[14]``. The LEF abstract
and the three models are kept in ``views/a0``; ``signoff run --only rebuilt``
on a fresh ``make views`` of the same database passed 4 of 4.

Pictures
--------

``layout.png`` is the final layout after the ECO stage and
``congestion_r19.png`` the routing density of the flow's final database, both
from the flow's final report.

Not checked
-----------

* ``drc`` ran its deck on a sample of windows (150 of 748), as the command
  does; the rest of the die was not checked by it.
* ``rtl`` rests on random simulation for 548 compare points in the integrity
  write data.
* The hold requirements of the Liberty models are not compared with the
  block; the model's hold requirement at ``client3_rsp_ready`` is 8.2 ps
  smaller than the block's at SS (on R17e; not measured again on R19).
* No hold census was taken of R19.
