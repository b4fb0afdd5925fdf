Sign-off, run R26 (release 1.1)
===============================

R26 is one ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` of commit
af60449 in a fresh clone with an empty build folder, on a machine of 15
cores and 47 GB with nothing else running, from 12:59:26 to 17:04:51. It
builds the flow to GDS, A0's timing ECO, ECO1 on A0, ECO2 on ECO1 (B0) and
the metal-only B1 on B0, and for each revision the views where they are
kept, ``signoff run`` with ``--record``, the scan, reset and proof checks
and ``make layout-checks``. The make ended with exit code 0 after 4 h 05
min 25 s. The locked limits were present, so ``lock`` was compared on every
revision.

Verdicts and figures
--------------------

Each revision's ``signoff run`` (its ``report.json`` and
``runs/signoff.csv``), with the project's checks of the same step:

=================================  ===============  ===============  ===============  ===============
Item                               A0               ECO1             B0               B1
=================================  ===============  ===============  ===============  ===============
verdict                            SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                   29 checks        29 checks        30 checks        30 checks
rebuilt                            4 of 4 against   n/a              4 of 4 against   4 of 4 against
                                   ``views/a0``                      ``views/b0``     ``views/b1``
frozen                             n/a              7 of 7           7 of 7           7 of 7, base
                                                                                      layers too
setup, func, SS                    +6.1 ps          +3.1 ps          +3.8 ps          +3.9 ps
hold, SS / TT / FF                 +27.0 / +16.1 /  +27.0 / +16.8 /  +27.1 / +16.8 /  +27.1 / +16.8 /
                                   +5.5 ps          +5.5 ps          +5.5 ps          +5.5 ps
port skew, SS                      35.2 ps          34.9 ps          35.2 ps          35.1 ps
cells counted, placed              45,021; 57,972   45,492; 58,090   45,595; 58,239   45,595; 58,239
ECO cells added, removed,          n/a              130, 12, 34, 0   170, 21, 1, 0    0, 0, 0, 0
resized, moved
nets rerouted                      n/a              303              323              13
wire length                        681,256 um       683,575 um       688,075 um       688,250 um
power, IR drop                     79.0 mW, 1.59%   79.1 mW, 1.59%   79.1 mW, 1.59%   79.1 mW, 1.59%
scan shift (flops), reset-x        8,092; pass      8,108; pass      8,123; pass      8,123; pass
proofs, ECO checks                 A0's four and    ``eco-proof-     register         ``eco-proof-b1``
                                   their ``-bad``   eco1`` passes    testbench, 21    passes
                                   copies pass                       checks pass
layout checks                      pass (SLVT       pass (SLVT       pass (SLVT       pass (SLVT
                                   10.6%)           10.7%)           10.6%)           10.6%; B1's
                                                                                      four spares)
``rtl`` ends at                    1,243 s          1,519 s          1,897 s          1,388 s
=================================  ===============  ===============  ===============  ===============

``record`` is not applicable in a ``--record`` run: it writes the figures
and does not compare them. The file it wrote, ``runs/signoff.csv``, is equal
byte for byte to the one committed at af60449, whose rows for A0, ECO1 and
B0 came from R23 and whose rows for B1 came from R24: every recorded figure
of the four revisions came out the same. B1's stage reported masks M1 to M5
and V1 to V4 changed and base layers equal (``ECO MASKS PASS``).

The same layouts as R23 and R24
-------------------------------

Every result file of the five stages that the later stages and sign-off
read is equal byte for byte (``cmp``) to R23's for the flow, A0's ECO, ECO1
and B0, and to R24's for B1: ``6_final.odb``, ``6_final.v``,
``6_final.def`` and ``6_final.sdc`` of each, ``6_eco_patched.v`` and
``6_eco_rerouted.txt`` of each ECO stage. The 448-byte difference of R23's
databases against R20's did not appear between R26 and R23. The GDS files
have the same size and differ in their date records only: a record-by-record
comparison (a short Python reading of the GDS stream, not kept in the
project) found 228 to 231 BGNLIB and BGNSTR records different in each and
no other record. The hand-off views built in R26 are equal byte for byte
to ``views/a0``, ``views/b0`` and ``views/b1`` (the LEF and the three
Liberty models of each).

Run time
--------

The make took 4 h 05 min 25 s, against the aim of 5 h for four
revisions. Start and end of each step are the times of its logs and result
files:

============================================  ========  ==========  ==========
Step                                          Start     Wall        R23
============================================  ========  ==========  ==========
flow to the final database and GDS            12:59:26  1 h 59:25   2 h 12:21
(ECO syntheses of ECO1, ECO2 and B1 beside
it, 12:59:28 to 13:06:51)
synthesis                                     12:59:26  2:24        2:40
placement                                     13:04:05  11:07       11:55
clock tree                                    13:15:12  7:55        8:33
global route and its repairs                  13:23:07  26:21       27:24
detailed route                                13:49:28  1 h 04:28   1 h 12:08
A0 timing ECO                                 14:58:51  32:40       50:13
ECO1 layout                                   15:31:31  29:10       47:17
B0 layout                                     16:00:41  28:17       45:53
B1 layout (metal-only)                        16:28:58  8:36        n/a
B1 views and sign-off step                    16:37:34  27:17       n/a
A0 sign-off step (beside ECO1 layout)         15:31:31  24:32       37:37
ECO1 sign-off step (beside B0 layout)         16:00:41  26:17       38:29
B0 sign-off step (beside the B1 steps)        16:28:58  35:31       36:51
whole ``make signoff``                        12:59:26  4 h 05:25   5 h 12:35
============================================  ========  ==========  ==========

The machine ran the same work faster than in R23: the detailed route took
36,911 s of user time against 41,082 s, and the synthesis 119 s against
136 s, for the same netlist and DEF. The ECO stages gained most, 17 to 18
min each; their syntheses now run beside the flow and their route checks
beside the final report, and the router and patch steps ran faster on this
machine (A0's ECO route 26:12 against 37:41). How much of the 1 h 07 min
comes from the make's new order and how much from the machine was not
separated: it would take R23's make again on this machine. The B0 sign-off
step ran beside B1's layout and sign-off and ended 22 s before the make.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 4`` of A0 (``-D
variant=eco``), B0 (``hmb_engine_eco2.toml``) and B1 (``hmb_engine_b1.toml``),
each with its own ``--out``, side by side in R26's clone and build folder
after the make had ended. ECO1, which is not shipped, was not run.

The three were started at 17:06:29, 1 min 38 s after the make ended, with
the clone still at af60449 and the ``runs/signoff.csv`` that the make
wrote, which is equal to the committed one:

=========  ============  =====================  ===========  ====================
revision   verdict       checks                 time         ``rtl``
=========  ============  =====================  ===========  ====================
A0         SIGNOFF PASS  30 (``rebuilt`` 4/4)   29 min       pass, 1,601 s
B0         SIGNOFF PASS  31 (``rebuilt`` 4/4)   34 min       pass, 1,944 s
B1         SIGNOFF PASS  31 (``rebuilt`` 4/4)   38 min       pass, 2,249 s
=========  ============  =====================  ===========  ====================

``record`` passes on each (20, 21 and 20 items): the figures the release
runs measured agree with those in ``runs/signoff.csv``; ``lock`` passes (2,
1 and 1 items), and ``frozen`` passes on B0 and B1 (7 of 7 each).
Not applicable: ``frozen`` on A0, and ``antenna``, ``levels`` and
``faults`` on all three. The mutant draws leave the same survivors as
before (24 in the full draw on all three; 101 in the control draw on A0,
103 on B0 and B1). The three logs' verdict lines are in
``19_release_excerpt.txt``.

Not run
-------

* No second ``make signoff`` of this commit, and no make of R23's commit on
  this machine to separate the machine's speed from the make's new order.
* ``signoff run --release`` on ECO1, which is not shipped.
