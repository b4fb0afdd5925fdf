Hold buffers of B0 and B1 by cause (R23, R24)
=============================================

We counted the hold buffers of R23's B0 layout (variant ``b0``,
``6_final.odb``) with ``make hold-census`` at FF, SS and TT. Each run read
the parasitics that B0's sign-off run in R23 extracted for that corner
(``signoff/hmb_engine_eco2/parasitics/CORNER.spef``), so the classes rest on
the same SPEF as the signed-off hold slack. The census gives every buffer
named ``hold*`` the class of the worst hold path through it at that corner.
Each run took about two minutes on one thread.

B0 holds 4,842 hold buffers. The flow's final database of R23 holds 4,745,
the same count as R16's global-route database. A0's timing ECO added 79, ECO1 13 and ECO2 5 (count of ``hold*``
components in each stage's ``6_final.def``).

Counts by class
---------------

R16's column is its global-route database at the placement estimate, at
FF. The B0 columns are B0 of R23 with the sign-off SPEF, and the B1 column is
R24's B1 layout at FF with the parasitics of its sign-off run
(``signoff/hmb_engine_b1/parasitics/FF.spef``).

============================  =======  =========  =========  =========  =========
Class                         R16, FF  R23 B0 FF  R23 B0 SS  R23 B0 TT  R24 B1 FF
============================  =======  =========  =========  =========  =========
from an input port            2,341    2,343      2,319      2,336      2,343
to an output port             0        0          0          0          0
into or from an SRAM          501      517        529        511        517
between ``clk`` and           120      127        127        127        127
``clk_reg``
scan link (SI)                1,711    1,781      1,783      1,783      1,781
between gated subtrees        37       42         18         38         42
same gate or both ungated     35       32         66         47         32
total                         4,745    4,842      4,842      4,842      4,842
============================  =======  =========  =========  =========  =========

The report lines are in ``17_hold_census_excerpt.txt``, cut from
``build/checks/b0_census_CORNER/hold_census_CORNER.txt`` and, for B1,
``build/checks/b1_census/hold_census_FF.txt``.

B1 adds and removes no cell, so it has B0's 4,842 buffers, and at FF they
fall into the same classes. The margin-only count is 846 against B0's 847
(input ports 77 against 78). The path behind that one buffer was not
traced.

What the counts say
-------------------

* The mix is the one R16 left. Input ports take 48% of the buffers and scan
  links 37%. The input-port class follows from the port budgets (a minimum
  input delay of 0 against the capture register's late clock), as recorded
  for R16, and stays as it is.
* The ECO stages added 97 buffers in all. At FF the scan links rose by 70
  from R16 to B0 and the SRAM class by 16. How much of that comes from the
  ECO stages' buffers and how much from classing with the routed SPEF
  instead of the estimate was not traced.
* At FF, 847 buffers (17%) lie on paths that meet hold without them
  (column "margin only" of the report): 464 scan links, 140 at SRAMs, 111
  between ``clk`` and ``clk_reg``, 78 at input ports. They come from the
  repair margins (20 ps, 10 ps into SI pins) and from clocks that moved
  between the tree stage and the final layout. That figure bounds what a
  smaller margin could save on a new base layout. It is no ECO item, because
  the placement is frozen.
* The same 4,842 buffers fall into slightly different classes at each
  corner, because the worst path through a buffer changes with the corner
  (between gated subtrees 42 at FF, 18 at SS).
* 699 drivers have no parasitics in every corner. None of them is a hold
  buffer, or the census would have failed.

Not run
-------

* The census of A0's and ECO1's layouts, and of B0 at the placement
  estimate, which would compare with R16 on equal terms.
* The shift mode. The census reads ``func.sdc`` with ``scan_en`` released,
  as the tree-stage repair does.
