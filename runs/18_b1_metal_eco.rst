B1, the metal-only ECO (R24, R25)
=================================

B1 changes the starvation cap of B0 from eight losses to four, and it is
made on B0's routed layout in the wiring layers alone (specification, B1
change). Both runs start from R23's B0 layout: its final database, SDC, SPEF
and synthesis, copied into a build folder of their own.

* R24 is the first B1 stage (``eco-layout-b1`` run step by step) on that
  copy, with a one-line draft of the B1 RTL made while the specification
  was under review. The draft differs from the committed RTL in comments
  only. R24's sign-off runs read its layout.
* R25 is ``make eco-repeat REPEAT_STAGE=b1`` at 3d9d482: the stage built
  twice side by side from the same copy, each on 7 threads.

The patch
---------

The metal-only mode of the ECO patch (``ECO_METAL=1``) found four points
that differ from B0, bit 2 of each port's loss counter, and gave each the
shape "old next state XOR new term", the new term being the restart
condition that B0 already computes. Each XOR2 went to the nearest free spare
of that function:

::

  eco_patch: flop u_arbiter.loss_count[2]: old XOR2 new term, about 1 cells (69 s)
  eco_patch: spare: b1_cell_2 XOR2x2_ASAP7_75t_L -> spare_u_arbiter_XOR2x1_0 (XOR2x1_ASAP7_75t_L, 15.9 um from its pins) A=eco1_cell_57_y B=eco1_cell_40_y Y=b1_cell_2_y (69 s)
  eco_patch: metal-only: 4 points have a used spare in their cone (77 s)
  eco_patch: ABC proves the patched database equal to the new netlist at 4 points (118 s)
  eco_patch: metal-only: every one of 225476 cells keeps its master, place and orientation (135 s)
  ECO PATCH PASS: 0 cells added, 0 moved, 0 removed, 4 spares used, proven equal by ABC at the 4 points whose cones hold a used spare

=============================  ==============================  ====================  =============
Register (D pin rewired)       Spare                           Inputs (B0 nets)      From its pins
=============================  ==============================  ====================  =============
``loss_count[2]`` (port 0)     ``spare_u_arbiter_XOR2x1_0``    ``eco1_cell_57_y``,   15.9 um
                                                               ``eco1_cell_40_y``
``loss_count[5]`` (port 1)     ``spare_u_arbiter_XOR2x1_1``    ``eco1_cell_52_y``,   16.6 um
                                                               ``eco1_cell_49_y``
``loss_count[8]`` (port 2)     ``spare_u_arbiter_XOR2x1_2``    ``eco1_cell_69_y``,   12.3 um
                                                               ``eco1_cell_59_y``
``loss_count[11]`` (port 3)    ``spare_u_arbiter_XOR2x1_3``    ``eco1_cell_79_y``,   24.1 um
                                                               ``eco1_cell_70_y``
=============================  ==============================  ====================  =============

The first attempt stopped in odb (``ODB-0370: Attempt to disconnect term A
of dont_touch instance``), because the spares are dont_touch. The patch now
clears the flag of a spare while it rewires it and sets it again. The same
attempt's ABC proof of the whole design ran into its 300 s limit with no
verdict, as on ECO1 and B0. A metal-only patch leaves every cone without a
used spare as it was, so the proof now covers the points whose cones hold
one, and ABC proved those four in 41 s. The rest rest on sign-off's ``rtl``
check.

Route and masks
---------------

Thirteen nets changed: the four spare outputs, the eight nets that now also
feed a spare, and the arbiter spares' tie net, which lost eight pins. They
were routed in one router session with every other wire held, with no
marker and no held net released (``eco_route: session group1a: 13 nets
routed, 0 markers``). ``make eco-masks`` compares every box of the B0 and B1
databases layer by layer:

=====  =============  =======  =====
Layer  Shapes in B0   Removed  Added
=====  =============  =======  =====
M1     183,921        26       30
V1     331,241        26       30
M2     880,177        182      275
V2     461,228        81       140
M3     800,561        154      297
V3     137,035        10       47
M4     235,118        16       74
V4     110,498        0        2
M5     104,257        0        3
=====  =============  =======  =====

B1 therefore costs nine masks, M1 to M5 and V1 to V4. M6 and above are
unchanged, and every cell, fill included, keeps its master, place and
orientation (``ECO MASKS PASS: base layers equal, 9 wiring layers
changed``). The router was left free to use M4 and M5, so four of the nine
masks (V3, M4, V4, M5) carry a few shapes each. Limiting the changed nets to
M3 would save them, and was not tried.

Timing at the rewired pins
--------------------------

The XOR2 and its wire add about 60 ps to each bit-2 D pin, which had the
most slack of the arbiter's counter bits. Slacks from the sign-off runs'
timing at SS and FF, mode ``func``:

=====================  ==================  ==================  =============
D pin                  B0 setup SS (R23)   B1 setup SS (R24)   B1 hold FF
=====================  ==================  ==================  =============
``loss_count[2]``      +171.8 ps           +98.1 ps            +65.9 ps
``loss_count[5]``      +219.6 ps           +151.8 ps           +58.3 ps
``loss_count[8]``      +165.7 ps           +86.8 ps            +61.0 ps
``loss_count[11]``     +140.0 ps           +83.4 ps            +53.5 ps
=====================  ==================  ==================  =============

The flow's own report of R24 gave setup +3.9 ps and hold +5.5 ps, the worst
paths being B0's.

Repeat test (R25)
-----------------

Both copies passed, and all 24 files of the stage came out equal (the GDS and
SPEF but for their dates, the synthesis files but for the copy's folder
name): ``REPEAT PASS: all 24 files equal byte for byte``. R25's final
database, DEF and netlist and its patched netlist are also equal to R24's,
so the draft's comments changed nothing downstream. Each copy took 15 min
39 s beside the other (synthesis 2:37, patch 2:29, route 1:41, route check
beside the final report 6:41, GDS merge, mask report 1:53).

Checks
------

``signoff run signoff/hmb_engine_b1.toml`` on R24's layout:

==============================================  ==============================================
Run                                             Result
==============================================  ==============================================
``--only logic,layout,decks,timing,goals``      22 passed; ``goals`` failed only on the
at 1a4b929, ``-j 6``                            bench figures that the run left out
full run at bf48b83, ``-j 12``                  ``gatesim`` 22 of 24: ``test=resets`` failed on
                                                both netlists from every start; stopped before
                                                ``rtl`` ended
full run at 1578117, ``-j 12``                  30 passed, ``record`` failed (no B1 row in
                                                ``runs/signoff.csv`` yet), 31 min 51 s
full run at 1578117, ``-j 12``,                 SIGNOFF PASS, 30 checks, ``record`` not
``--record``                                    applicable; 33 min
``--release``, ``-j 10``, after it              SIGNOFF PASS, 31 checks, ``record`` 20 of 20,
                                                ``rebuilt`` 4 of 4; 35 min
==============================================  ==============================================

The gate-level ``test=resets`` failure read ``BENCH FAIL AR at
0x0000000200047500 issued during a core reset (cycle 73953)``. A copy of the
gate-level bench with a trace of the AXI checker showed the core reset at
edge 73949, an AR already on the port at that edge and taken at 73952, and
the next AR on the port at 73953, right after that handshake. That AR had
been taken by the AR slice before the reset reached the core, and the slices
survive a core reset, so it counts as issued before the reset
(specification, Design decisions). The checker allowed three edges after the
reset and no more. The B1 bench now allows one such AR or AW a channel in
each reset, shown only right after the handshake of the one before it, and
``make eco-checker-b1`` runs the rule on three hand-made sequences: the
slice entry passes, and a second late AR in one reset and a late AR that
does not follow a handshake fail. The same checker with the old rule fails
the first sequence. The RTL runs of ``test=resets`` never hit the case,
because their traffic takes another course than the gate-level runs (B0's
also ends at another cycle, 111,486 against 110,404 in R23).

Beside the last runs, on R24's layout:

==============================================  ==============================================
Check                                           Result
==============================================  ==============================================
``make verif-layout`` (chains from              scan shift passes (8 chains, 8,123 flops,
``b1/6_eco_patched.odb``)                       15,041 cycles), and the reset simulation finds
                                                every control output known in all 400 cycles
``make eco-proof-b1``,                          ``PROOF PASS`` (proof, 3 of 3 covers); the bad
``eco-proof-b1-bad``                            copy fails its proof and leaves two covers
                                                unreached
``make eco-monitor-b1-bad``                     the monitor stops the B1 bench on the B0
                                                arbiter
``make eco-sim-b1``                             12 of 12 runs pass
``make layout-checks`` with                     clocks, SLVT share (10.6%), spares (4 in use,
``LAYOUT_SPARES=eco/b1_spares.txt``             the rest tied) and floorplan pass
``make eco-patch-metal-selftest``               both cases fail as they must (reach of 1 um,
                                                ECO1 needs 16 flops)
``make eco-masks-selftest``                     a fill cell moved by one site fails the report
``make hold-census`` at FF                      4,842 hold buffers, as B0
==============================================  ==============================================

The sign-off run's ``rtl`` note is B0's: 549 of 26,380 compare points of the
integrity write data rest on random cycles. The report lines are in
``18_b1_excerpt.txt``.

Not run
-------

* ``make signoff`` of all four revisions from a fresh clone (release 1.1's
  run of record), and the release runs on its layouts.
* ``make layout-checks-selftest`` as a whole. Its new case,
  ``check-eco-used-bad``, ran alone on B0's layout and failed as it must
  (``ECO FAIL: spare_u_arbiter_XOR2x1_0 is listed as used, but its output is
  open``).
* A route of the changed nets limited to M3.
