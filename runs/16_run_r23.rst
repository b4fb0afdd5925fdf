Sign-off, run R23 (release 1.0.1)
=================================

R23 is one ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` of commit
2541461 in a fresh clone with an empty build folder, on a machine of 15
cores and 47 GB with nothing else running, from 01:25 to 06:38. It builds
the flow to GDS, A0's timing ECO, ECO1 on A0 and ECO2 on ECO1 (B0), and for
each revision the views where they are kept, ``signoff run`` with
``--record``, the scan, reset and proof checks and ``make layout-checks``.
The make ended with exit code 0 after 5 h 13 min. The locked limits were
present, so ``lock`` was compared on every revision.

Verdicts and figures
--------------------

Each revision's ``signoff run`` (its report and ``runs/signoff.csv``, where
``--record`` wrote 18 figures per revision), with the project's checks of
the same step:

=================================  ====================  ====================  ====================
Item                               A0                    ECO1                  B0
=================================  ====================  ====================  ====================
verdict                            SIGNOFF PASS, 29      SIGNOFF PASS, 29      SIGNOFF PASS, 30
                                   checks                checks                checks
rebuilt                            4 of 4 against        n/a                   4 of 4 against
                                   ``views/a0``                                ``views/b0``
setup, func, SS                    +6.1 ps               +3.1 ps               +3.8 ps
hold, SS / TT / FF                 +27.0 / +16.1 /       +27.0 / +16.8 /       +27.1 / +16.8 /
                                   +5.5 ps               +5.5 ps               +5.5 ps
port skew, SS                      35.2 ps               34.9 ps               35.2 ps
cells counted, placed              45,021; 57,972        45,492; 58,090        45,595; 58,239
ECO cells added, moved             n/a                   130, 0                170, 0
wire length                        681,256 um            683,575 um            688,075 um
power, IR drop                     79.0 mW, 1.59%        79.1 mW, 1.59%        79.1 mW, 1.59%
rtl                                pass, 548 points on   pass, 550 points on   pass, 548 points on
                                   random cycles         random cycles         random cycles
scan shift (flops), reset-x        8,092; pass           8,108; pass           8,123; pass
proofs, ECO checks                 A0's four and their   ``eco-proof-eco1``    register testbench,
                                   ``-bad`` copies pass  passes                21 checks pass
layout checks                      pass (SLVT 10.6%)     pass (SLVT 10.7%)     pass (SLVT 10.6%)
=================================  ====================  ====================  ====================

``record`` is not applicable in a ``--record`` run: it writes the figures
and does not compare them.

The same layouts as R22
-----------------------

The flow's final database gives setup -25.08 ps and TNS -42.46 ps, as in
R20 and R21. Its netlist and DEF are equal byte for byte to R20's. The ECO
stages gave files equal to those of R22's repeat tests, copy ``one``
(``md5sum`` of both):

==========  ===============================================================
Stage       Equal to R22
==========  ===============================================================
A0 ECO      ``6_final.sdc``; ``6_final.spef`` but for its date line (R22's
            netlist and DEF of this stage had been deleted)
ECO1        ``6_eco_patched.v``, ``6_final.v``, ``6_final.def``,
            ``6_eco_nets.txt``, ``6_eco_rerouted.txt``
ECO2 (B0)   ``6_eco_patched.v``, ``6_final.v``, ``6_final.def``,
            ``6_eco_rerouted.txt``, ``6_final.sdc``
==========  ===============================================================

The final databases (``.odb``) of the flow and of A0's ECO are not equal
to R20's and R22's: 448 bytes fewer, first different at byte 711,549,
inside lists of object ids, with no text of eight characters or more
different. The netlist and DEF written from the flow's database, and the
SDC and SPEF written from A0's ECO, are equal, and ECO1 and ECO2, which
start from them, gave the files above equal. The repeat tests, built side
by side in one session, gave equal databases. What makes the ids of two
runs hours apart differ was not looked into.

Run time
--------

==========================  =============  ==========  ==========
Step                        R23            R20         R21
==========================  =============  ==========  ==========
flow to final database      2 h 12 min     1 h 43 min  1 h 51 min
A0 timing ECO               51 min         34 min      38 min
A0 views and sign-off       37 min         53 min      54 min
(beside the ECO1 layout)
ECO1 layout                 47 min         42 min      63 min
ECO1 sign-off               38 min         39 min      43 min
(beside the B0 layout)
B0 layout                   46 min         43 min      50 min
B0 views and sign-off       37 min     53 min      51 min
whole ``make signoff``      5 h 13 min      4 h 35 min  5 h 13 min
==========================  =============  ==========  ==========

The machine was slower than in R20 for the same work: the synthesis, one
thread, took 136 s of user time against 87 s in R20, and the detailed
route 41,082 s of user time against 33,101 s, for the same netlist and DEF.
The flow and A0's timing ECO, which are the same work as in R20, took 28%
and 50% longer. The steps after them, which the commits after cf8dcb6
overlapped and shortened, took 2 h 10 min from the end of A0's ECO to the
end, against 2 h 18 min in R20. The target of about four hours was
not met: the two steps that were not changed took 3 h 03 min of the 5 h 13 min.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 4`` of A0 (``-D
variant=eco``), ECO1 and B0, each with its own ``--out``, side by side in
R23's build folder after the make had ended. A first start at 06:43 was
cut off at about 07:20, when every run on the machine was stopped, with mutants, drc
and rtl still running and every check reported until then passing; it gave
no verdict. The three were started again at 07:30, with R23's clone
checked out at 3feb81f, which differs from 2541461 only in its notes and in
``runs/signoff.csv``, the figures R23 wrote:

=========  ============  =====================  ===========  ====================
revision   verdict       checks                 time         ``rtl``
=========  ============  =====================  ===========  ====================
A0         SIGNOFF PASS  30 (``rebuilt`` 4/4)   47 min       pass, 2,625 s
ECO1       SIGNOFF PASS  30                     56 min       pass, 3,366 s
B0         SIGNOFF PASS  31 (``rebuilt`` 4/4)   51 min       pass, 2,847 s
=========  ============  =====================  ===========  ====================

``record`` passes on each (20, 21 and 21 items): the figures the release
runs measured agree with those R23 wrote; ``lock`` passes (2, 1 and 1 items).
Not applicable: ``frozen`` on A0, ``rebuilt`` on ECO1, and ``antenna``,
``levels`` and ``faults`` on all three. The mutant draws leave the same
survivors as before (24 in the full draw on all three; 101 in the control
draw on A0, 103 on ECO1 and B0). The three logs are in
``16_release_excerpt.txt``.

Not run
-------

* No second ``make signoff`` of this commit.
* The odb difference above was not traced to its cause.
