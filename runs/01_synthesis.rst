First full synthesis and the outline
====================================

The first synthesis of the complete RTL at ``QUEUE_DEPTH`` 4 replaced the
plan's estimate of 8,000 um2 of cells. We synthesized flat at the slow corner
(WC, 0.63 V, 100 C) with an empty adder map, ``-noabc`` in the coarse pass,
the ABC speed script at 1,000 ps, LVT first and RVT and SLVT allowed, and
``DFFHQx4`` barred. Every flop was then swapped to its scan twin.

Cells
-----

The RTL moved while the flow was brought up, and each change of it was
synthesized again. The first complete netlist had 51,896 cells and the one
placed in R5 and R6 has 51,402, so the count moved by 1% while the units were
finished.

==============================  ============  ============
Item (netlist of R5 and R6)     Count         Area (um2)
==============================  ============  ============
Standard cells after synthesis  51,402        6,558
Flops (``DFFHQNx1``)            7,918         2,310
Clock gates (``ICGx1``)         48            13
Macros                          14            24,907
==============================  ============  ============

The Vt mix after synthesis is 19.1% LVT, 60.4% RVT and 20.5% SLVT, so SLVT
stays under its 25% cap. ABC picks RVT wherever it meets the delay target,
which keeps leakage down, and the repair steps swap to LVT or SLVT only on
the critical paths (14.0% SLVT after placement).

The count is within the plan's 40,000 to 55,000 and about half of the
configuration's 100,000. About 5,000 of the cells are buffers from ABC, most of
which global placement removes and replaces with its own.

Outline
-------

Utilization counts the cells of the scan netlist, the taps and the macros over
the core, read from the floorplan database after tap insertion.

==================================  ============
Item                                Area (um2)
==================================  ============
Logic and ties (43,544 cells)       4,250
Scan flops (7,918 ``SDFHx1``)       2,886
Taps and end caps (9,800)           286
Macros                              24,907
Total                               32,329
==================================  ============

The first core, 331.34 x 207.09 um, was set from an earlier netlist, which the
R4 netlist filled to 46.97%. At exactly 46% that netlist needed 70,068 um2,
which at 1.6:1 is 334.8 x 209.25 um (6,200 sites of 0.054 um by 775 rows of
0.27 um, 70,057 um2). We took that outline from R5 on, and the netlist above
fills it to 46.15%.

* The core starts 1.08 um inside the die on every side (four rows, twenty
  sites), which keeps the north and west pins off the rows.
* The macro row is 296.1 um wide (four data pairs of 2 x 16.72 + 15 um, two
  integrity pairs of 2 x 20.33 + 8 um, and a 1 um gap after each pair but the
  last), which leaves 38.7 um east of the integrity macros and 42.6 um above
  them.
* 1,090 north pins over 330.8 um give a pitch of 0.30 um, alternating M5
  (0.048 um tracks) and M7 (0.064 um tracks), so every layer sees a pin every
  0.6 um.

The outline is held to 46% within 2 points by the floorplan check in CI, so a
later change of the RTL that moves the cells by more than about 1,400 um2 will
show there and must be answered by a new outline before RTL freeze.
