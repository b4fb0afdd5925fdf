Clock trees and routing
=======================

The freeze netlist (RTL of commit d509d6b) was taken from synthesis to GDS in
run R9, on the designed 334.8 x 209.25 um core. This record covers the
netlist, the clock trees, global and detailed routing and the final database.
The sign-off run on its result is in the record Sign-off, first full run.

Freeze netlist
--------------

The only RTL change of this pass registers the write-back beat ahead of the
CRC step and the W slice (run record Placement at 1.0 GHz). Synthesis gave
50,792 cells, and the scan swap 8,052 scan flops. The scan netlist, taps and
macros fill 45.99% of the core, so the outline stands (specification, section
Floorplan).

=========================  ===========  ===========
Placement (SS, ideal)      R6           R9
=========================  ===========  ===========
Setup WNS                  +0.7 ps      +6.6 ps
Setup TNS                  0            0
Hold WNS                   -7.7 ps      -6.2 ps
Endpoints within 50 ps     352          587
Worst group                write-back   buffer copy
                           CRC          (``slot_data``)
=========================  ===========  ===========

The write-back CRC left the list of near-critical paths. The endpoints within
50 ps are now mostly the victim copy from the data macros into the
write-back buffer.

A copy of the R-stage ``sel_word`` for each data pair was tried too, to cut
the fanout of that select. Yosys merges registers with equal inputs, so only
one copy survives (``opt_dff`` removes the duplicate bits even under a keep
attribute), and the change was dropped. The resizer buffers and clones the net
instead.

Clock trees
-----------

The tree stage was first run on the R6 placement of the older RTL (R8),
through global route. It left -4.9 ps between the trees at SS and +9.7 ps at
FF, needed 10,158 hold buffers at the tree and 697 at global route, and
routed globally with no overflow. Setup at global route was -37.1 ps in the
write-back CRC, the path that the freeze netlist registers. R9 below is the
same flow on the freeze netlist.

The tree builder put ``clk_reg`` (211 flops) on a tree of 3 levels and
``clk`` on 7, so the mean register latency of ``clk_reg`` was 272.7 ps
shorter at SS. Eleven ``BUFx4`` at the ``clk_reg`` root (24.1 ps each) close
the gap. The SRAM clock pins were detached before the tree and each given its
own leaf buffer on the ``clk`` tree after it.

=====================================  ===========  ===========
Mean latency after the tree            SS (ps)      FF (ps)
=====================================  ===========  ===========
``clk`` registers                      407.1        249.7
``clk_reg`` registers                  403.8        234.9
SRAM clock pins (14), range            404 to 422   246 to 262
=====================================  ===========  ===========

The residual between the two trees is 3.3 ps at SS and 14.8 ps at FF, where
the chain of delay buffers is faster than the tree levels it stands for.

Hold at the tree stage needed 6,511 buffers, and hold repair took 15 minutes.
Nearly all of them sit on scan paths (QN to SI) between flops of different
clock gates. The gated subtrees of the eight write-back buffer slots differ by
up to 160 ps in latency (``g_buffer_slot[0]`` 366 ps against
``g_buffer_slot[3]`` 528 ps at SS), and the chains are stitched by location,
so neighbours on a chain often sit on different gates::

     366.00 source latency u_miss_ctrl.g_buffer_slot[0].slot_data[31]$_DFF_P_/CLK ^
    -528.74 target latency u_miss_ctrl.g_buffer_slot[3].slot_data[28]$_DFF_P_/CLK ^
    -189.03 hold skew

After the tree, setup was +1.3 ps at SS and hold -32.3 ps on seven SI pins
(RSZ-0064), which the repair at global route cleared.

Global route
------------

=============================  ==============
Item                           R9
=============================  ==============
Overflow                       0, every layer
Wire length                    791,918 um
Setup at start of repair       -140.8 ps, 1,173 endpoints
Setup after repair             -13.4 ps, TNS -104.5 ps
Hold after repair (SS, FF)     +18.6 ps
Hold buffers added             399 (12,201 cells from hold repair in all)
Slew violations                9
Run time (6 threads)           44.6 min
=============================  ==============

The worst setup path at the start of the repair was the R-stage select in
``hmb_data_banks`` (``o_rdata``), which the placement estimate had at +0.8 ps.
The repair resized 207 cells and added 45 buffers, and the last reroute left
-13.4 ps.

Layer usage was 20.6% on M2, 23.6% on M3, 14.2% on M4, 11.1% on M5, 13.2% on
M6 and 4.0% on M7.

Detailed routing and the final database
---------------------------------------

Fill and decap cells (162,508) were placed before detailed routing, and the
router reached 0 violations in its 7th iteration (a stubborn-tiles pass).
Detailed routing took 98 minutes on 12 threads. The first two iterations took
38 and 27 minutes and left 18,755 and 2,301 markers.

=====================================  ===================
Item (R9, final database)              Value
=====================================  ===================
Router violations                      0
Wire length                            666,949 um
Vias                                   687,694
Standard cells without taps and fill   65,264
SLVT share (``make check-vt``)         6.5%
Setup at SS (extracted)                -52.3 ps, TNS -2,149 ps
Hold, worst of SS and FF               -6.7 ps (FF), TNS -9.2 ps
Slew violations                        217
=====================================  ===================

Setup lost 39 ps from global route to the extracted layout, against the gain
that an earlier block of this size showed. The failing paths are the write
merge in ``hmb_data_banks``, from the data macros' read data through the
byte merge under ``sel_wmask`` and ``sel_word`` to ``wd_in`` of the same
macro, and the R-stage select to ``o_rdata``::

    u_data_banks.g_data_ram[7].u_data_ram.u_macro/wd_in[60]   1285.35  1337.65  -52.29 (VIOLATED)
    u_data_banks.g_data_ram[0].u_data_ram.u_macro/wd_in[58]   1278.17  1325.55  -47.38 (VIOLATED)
    u_data_banks.o_rdata[62]$_SDFF_PP0_/D                     1297.14  1340.16  -43.02 (VIOLATED)

Both start at the SRAM clock-to-output, which the typical-only view gives at
every corner, and both carry the single ``sel_word`` register. The hold miss
is one SI pin at FF (``g_buffer_slot[0].slot_data[75]``, -5.8 ps). The slew
misses lie between 320.05 and 465 ps against the 320 ps limit.

The fixes for the next pass are an ECO stage on the routed database (hold
delay cells at the SI pins and resizing on the merge path), a ``sel_word``
copy for each pair that Yosys cannot merge, and ordering the chains by clock
gate so that fewer SI paths cross between gated subtrees.

Not checked here
----------------

* Shift-mode timing in the flow. The flow repairs with ``scan_en`` free in
  the functional SDC, and only sign-off times shift.
* The ORFS final report's IR estimate (11.3% worst) uses the flow's own feed
  points, not the bump points of the specification, and is not the sign-off
  figure.
