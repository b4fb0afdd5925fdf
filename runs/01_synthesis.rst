First full synthesis and the outline
====================================

The first synthesis of the complete RTL at ``QUEUE_DEPTH`` 4 replaced the
plan's estimate of 8,000 um2 of cells. We synthesized flat at the slow corner
(WC, 0.63 V, 100 C) with an empty adder map, ``-noabc`` in the coarse pass,
the ABC speed script at 1,000 ps, LVT first and RVT and SLVT allowed, and
``DFFHQx4`` barred. Every flop was then swapped to its scan twin.

Cells
-----

The RTL moved while the flow was brought up, and we synthesized it three times.
The figures below are from the last of these, the one that was placed.

==============================  ============  ============
Item                            Count         Area (um2)
==============================  ============  ============
Standard cells after synthesis  51,662        6,470
Flops (``DFFHQNx1``)            7,814         2,279
Clock gates (``ICGx1``)         48            13
Macros                          14            24,907
==============================  ============  ============

The Vt mix after synthesis is 17.6% LVT, 62.4% RVT and 20.0% SLVT, so SLVT
stays under its 25% cap. ABC picks RVT wherever it meets the delay target,
which keeps leakage down, and the repair steps swap to LVT or SLVT only on
the critical paths. The first of the three syntheses gave 51,896 cells, so the
count moved by less than 0.5% while the RTL was finished.

The count is within the plan's 40,000 to 55,000 and about half of the
configuration's 100,000. There are 5,065 buffers from ABC among the cells.

Outline
-------

Utilization counts the cells of the scan netlist, the taps and the macros over
the core, read from the floorplan database after tap insertion.

==================================  ============
Item                                Area (um2)
==================================  ============
Logic and ties (43,908 cells)       4,192
Scan flops (7,814 ``SDFHx1``)       2,848
Taps and end caps (9,732)           284
Macros                              24,907
Total                               32,231
==================================  ============

The core was first set from the second synthesis at 331.34 x 207.09 um
(68,618 um2), which this netlist fills to 46.97%. At exactly 46% the total
needs 70,068 um2, which at 1.6:1 is 334.8 x 209.25 um (6,200 sites of
0.054 um by 775 rows of 0.27 um). We took that outline for the placement runs
that followed.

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
later change of the RTL that moves the count by more than about 1,400 um2 of
cells will show there and must be answered by a new outline before RTL
freeze.
