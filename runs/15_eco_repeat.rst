Repeat tests of the ECO stages, and ECO1's rtl check
=====================================================

Fresh-clone build of release 1.0 (R21)
--------------------------------------

R21 is one ``make signoff FLOW_CORES=11`` of commit cf8dcb6 in a fresh clone
with an empty build folder, on an idle machine of the same kind (15 cores,
48 GB). Its build folder is not kept here; the figures below are those that
its reports gave. It took 5 h 13 min and ended with exit code 2.

=====================  ==========================  ==========================================
Revision               R20 (5134f74)               R21 (cf8dcb6, fresh clone)
=====================  ==========================  ==========================================
flow, final database   setup -25.1 ps, TNS -42.5   the same (-25.08 ps, -42.46 ps)
A0                     SIGNOFF PASS                SIGNOFF PASS (lock not applicable);
                                                   port skew 34.9 ps against 35.2 ps, wire
                                                   length 681,259 um against 681,255 um
ECO1                   SIGNOFF PASS                **SIGNOFF FAIL** on ``rtl``: 57 RTL
                                                   registers without partner, as in R20's
                                                   release runs; 131 cells added against
                                                   130, setup +2.9 ps against +3.1 ps
B0                     SIGNOFF PASS                **SIGNOFF FAIL** on ``rebuilt``, 1 of 4:
                                                   ``views/b0`` differs at SS and TT in the
                                                   capacitance of ``client1_req_wmask[3]``
                                                   and ``[4]`` (2.7783 against 2.6802 fF at
                                                   SS), and at FF in 12 entries where the
                                                   ``clk`` and ``clk_reg`` clock-to-output
                                                   groups come in the other order
=====================  ==========================  ==========================================

So the flow up to its final database repeats, but the A0 timing ECO, ECO1
and ECO2 each gave a slightly different layout from the same start, and the
README's figures were not what the release commit builds. R21's ECO1 started
from an A0 whose wires differed from R20's, and the ECO1 session times those
wires, which is enough for one more cell; R21's ECO1 was not rebuilt here to
show it.

Sources of difference
---------------------

We read the ECO scripts for anything whose result follows an order that is
not fixed, and built the stages twice from one start to find what the
reading missed.

* **Timer objects sorted by address** (``flow/eco.tcl``). The slew split
  collected its far loads as timer pins and ordered them with ``lsort
  -unique``, which sorts the handles' text, that is their memory addresses.
  Two runs of the A0 timing ECO of cf8dcb6 from R20's final database gave
  the same netlist but listed the 29 loads of ``eco_slew_split_0_net`` in
  another order in the placed DEF, and so in the database that the router
  reads. This is the net whose wires differed between R19 and R20. The hold
  endpoints were sorted the same way. Both are now sorted by pin name, and
  the slew nets and clock drivers are visited in name order.
* **Derate order in the written SDC** (``flow/eco.tcl``). OpenSTA writes the
  SRAM derates of the slow and the fast library in an order of its own, and
  two runs wrote ``6_1_fill.sdc`` with two pairs of lines swapped. Each run
  of ``set_timing_derate`` lines is now sorted after ``write_sdc``.
* **Set iteration in the patch** (``flow/eco_patch.py``). The wires of the
  changed nets were destroyed in the order of a set of net names, so the
  database kept its free wire slots in another order with each hash seed
  (261 bytes of ``6_eco_patched.odb`` differed between PYTHONHASHSEED 1 and
  2 on ECO1, and new wires then took other ids). The cones, the ABC inputs
  and three nearest-flop choices also followed set order or ties. They did
  not change the patch with the two seeds tried, and all now run in sorted
  order or with the name as the tie-break.
* **Timing group order in the Liberty models** (``flow/views_sort.py``,
  new). OpenSTA writes an output's groups in the order in which it meets
  their clocks. Each pin's groups are now put in related-pin order after
  ``write_timing_model``. The committed ``views/a0`` and ``views/b0`` already
  have that order, so they are unchanged by it.
* **Thread counts.** Every ECO stage now runs on 7 threads in ``make
  signoff`` (``ECO_LAYOUT_CORES``), whatever ``FLOW_CORES`` is, and the
  repeat tests use the same count.

Two things were read and left as they are. The router's groups are formed
from a sorted list and run one after another, each from the database that
the group before it wrote, and two runs gave equal session databases group
by group. The patch's own ABC proof stops after 300 s of wall clock, and on
both ECOs its last attempt ends that way, with the proof left to sign-off's
``equiv`` and ``rtl``. A faster machine could reach a verdict there, but for
a correct patch that verdict can only be "equivalent", which ends the loop
with the same patch, so only the log line would differ.

Repeat tests
------------

``make eco-repeat REPEAT_STAGE=S REPEAT_FROM=F`` copies the start of stage S
from the flow folder F into two work folders, ``one`` and ``two``, builds the
stage in both side by side on 7 threads each, and compares every file that
the stage wrote in its results folder. A file must be equal byte for byte.
Two exceptions are made and printed: the synthesis of the patched sources
records their paths, which name the copy's folder (``one`` or ``two``, of
equal length), and a GDS and a SPEF carry the date at which they were
written. ``make eco-repeat-selftest`` feeds the comparison a DEF with one
coordinate moved and a folder without the netlist, and both must fail.

=========  =======================================  =====================  ==============
Stage      Start                                    Files compared         Result
=========  =======================================  =====================  ==============
A0 ECO     R20's flow database (``base``)           13                     REPEAT PASS
ECO1       the A0 layout of that test               24                     REPEAT PASS
ECO2       the ECO1 layout of that test             24                     REPEAT PASS
=========  =======================================  =====================  ==============

The A0 test was run before the target existed, with the commands that it
uses (``make eco ECO_FROM=base ECO_VARIANT=eco ECO_CORES=7 ECO_WORK=...`` in
two work folders side by side, 20:43 to 21:38), and compared with its
script. Lines of its report (all three reports in ``15_repeat_excerpt.txt``)::

    6_eco_placed.odb                  144,193,489  equal
    6_eco_routed.odb                  144,548,977  equal
    6_final.def                        88,762,523  equal
    6_final.gds                        99,232,406  equal but for the GDS dates
    6_final.spef                      109,286,531  equal but for the SPEF date
    6_final.v                           7,169,141  equal
    REPEAT PASS: all 13 files equal byte for byte, ...

Its result is not R20's A0: the slew split buffers come out in name order,
so two of them swap names, and the route then released 17 held nets where
R20 released 18. The flow's final report gives the same setup (+6.1 ps) and
hold (+5.5 ps) as R20's.

ECO1 on that A0 layout (``make eco-repeat REPEAT_STAGE=eco1``, 21:40 to
22:27, beside A0's sign-off at lower priority)::

    1_2_yosys.v                         7,351,582  equal but for the copy's folder name
    6_eco_patched.odb                 144,564,792  equal
    6_eco_patched.v                     7,183,363  equal
    6_eco_routed.odb                  144,796,026  equal
    6_final.def                        89,007,668  equal
    6_final.v                           7,185,348  equal
    REPEAT PASS: all 24 files equal byte for byte, ...

The patch and the session did what they did in R20: 106 cells added by the
patch, 24 added and 43 changed by the session, 280 nets to route in 4
groups, and +3.1 ps setup and +5.5 ps hold in the flow's final report. The
patch alone, run with PYTHONHASHSEED 1 and 2 on R20's A0 layout, gave equal
files for ECO1 and for ECO2, and the same cells as R20's patch.
ECO2 on that ECO1 layout (``make eco-repeat REPEAT_STAGE=eco2``, 22:28 to
23:15, beside ECO1's sign-off at lower priority)::

    6_eco_patched.odb                 144,798,290  equal
    6_eco_patched.v                     7,200,183  equal
    6_eco_routed.odb                  145,058,699  equal
    6_final.def                        89,251,128  equal
    6_final.v                           7,203,821  equal
    REPEAT PASS: all 24 files equal byte for byte, ...

Again the stage did what it did in R20: 124 cells added by the patch, 46 by
the session, 279 nets to route in 3 groups, +3.8 ps setup and +5.5 ps hold
in the flow's final report.

``make eco-repeat-selftest`` on the ECO1 and on the ECO2 test ended with
``selftest: the moved case failed as it should``, ``selftest: the missing
case failed as it should`` and ``SELFTEST PASS``.

Sign-off of the repeat-tested layouts (R22)
-------------------------------------------

Each revision's sign-off step (``make signoff-a0``, ``signoff-eco1``,
``signoff-b0``, as ``make signoff`` runs them) ran in a build folder that
links R20's flow results and copy ``one`` of each repeat test, so the
frozen checks compared each ECO with the start that its test used. A0's
views were compared with release 1.0's copies, and B0's with the copies
built from both ECO2 copies and committed since. This is not a run of
record: the flow results are R20's, the steps ran beside the repeat tests,
and the figures were not written to ``runs/signoff.csv`` (``record`` found
them within 2% of R20's rows).

=================================  ====================  ====================  ====================
Item                               A0                    ECO1                  B0
=================================  ====================  ====================  ====================
verdict                            SIGNOFF PASS, 30      SIGNOFF PASS, 30      SIGNOFF PASS, 31
                                   checks                checks                checks
rebuilt                            4 of 4 (0 entries     n/a                   4 of 4 (equal byte
                                   beyond the bars)                            for byte)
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
layout checks                      pass                  pass                  pass
=================================  ====================  ====================  ====================

Release runs on the same layouts, ``signoff run signoff/NAME.toml
--release -j 4``, all three side by side from 00:08 in that build folder,
with ``patience = 3``:

=========================  ==========  ===============================================
Configuration              Ended       Verdict
=========================  ==========  ===============================================
``hmb_engine`` (A0)        00:55       SIGNOFF PASS, 30 checks (``rebuilt`` 4 of 4)
``hmb_engine_eco1``        01:07       SIGNOFF PASS, 30 checks (``rtl`` 3,523 s)
``hmb_engine_eco2`` (B0)   01:02       SIGNOFF PASS, 31 checks (``rebuilt`` 4 of 4)
=========================  ==========  ===============================================

ECO1's rtl check
----------------

R20's release runs and R21's normal run of ECO1 failed ``rtl`` with the same
items, while R20's normal run on the same database as the release runs
passed. We compared the check folders of all five runs file by file. The
scripts, cell models and readings of the RTL are the same in the passing and
failing runs but for their paths. What differs is how the last ABC call
ended:

=============================  ========================  ==========================
In the check folder            passing (R20, normal)     failing (R20, release)
=============================  ========================  ==========================
last ``abc.aig``               117,371 bytes, -C 3000    799,675 bytes, -C 5000
``abc.log``                    ABC's banner (127 bytes)  empty
``abc.rest.aig``               written                   missing
``points.txt``                 550 undecided             57 only in the RTL, 14
                                                         outputs and 1,994
                                                         registers unmatched
=============================  ========================  ==========================

The check reads the RTL twice, as written (8,162 flops) and optimised
(8,116). Paired by name with the netlist, the as-written reading leaves
exactly the 57 registers of the failing runs, and in the optimised reading
each of them is a constant or a twin of another register. The failing runs
report the as-written pairing because the step that works with the
optimised one did not finish. That step includes the 800 kB ABC call (the
same ``-C 5000`` in normal runs), which takes 187 s of one core when run by
hand on an idle core, and which ended after 175 to 180 s with an empty log in
every failing run. So a time-out of about 180 s decides the check on a
loaded machine, and the report names the 57 registers and no time-out.

Runs of ``signoff run signoff/hmb_engine_eco1.toml --only rtl`` on R20's ECO1
database, each on two cores of a machine loaded to 10 to 24 by the repeat
tests:

=====  ================  ========  ======================================
Run    Setting           Time      rtl
=====  ================  ========  ======================================
n1     as at cf8dcb6     806 s     FAIL, the 57 registers (ABC call ended
                                   at about 178 s)
n2     as at cf8dcb6     1,059 s   pass (ABC call finished at about 178 s)
n3     as at cf8dcb6     809 s     FAIL, the same items
p1     ``patience = 3``  1,006 s   pass (the ABC call took about 220 s)
p2     ``patience = 3``  1,038 s   pass, beside p1
=====  ================  ========  ======================================

``patience = 3`` is now set for every revision in the common configuration.
It lengthens every tool's time-out and nothing else, so a passing run takes
no longer. It is not a fix of the design: the 57 registers are what the
RTL writes and synthesis removes, and the design side was left as it is.

=====================================  ==========================================
RTL registers without partner          What synthesis made of them
=====================================  ==========================================
``ar_addr[6:0]``, the AW address       constant 0 (128-byte lines)
bits 6 to 0, the AR and AW slices'
``skid_data[6:0]`` and ``out_data``
(``m_axi_araddr[6:0]``,
``m_axi_awaddr[6:0]``)
bit 2 of ``a_slot``, ``res_slot``,     constant 0 (four slots, three-bit index)
``d_slot``, ``sel_slot``, ``o_slot``
``d_port``, ``d_slot[1:0]``            merged with ``res_port``, ``res_slot``
``fill_done_entry``,                   merged with ``a_entry``, ``a_error``
``fill_done_error``
``u_integrity.response_index``         merged with ``rewrite_done_entry``
``u_b_slice.skid_valid``,              removed (the miss controller ties
``skid_data``                          ``b_ready`` high, so the B slice never
                                       fills its skid buffer)
=====================================  ==========================================

A0's netlist holds the same survivors and tie cells for these registers as
ECO1's, and the patch renames none of them. A0 has the same 57 and passes in
every run seen, so its version of the slow call is presumably a little
faster; that was not measured.

The 361 points always X in the RTL's random cycles on ECO1 and B0
(``m_axi_wlast``, ``m_axi_awaddr[7]`` and up) were looked for in four-state
simulations of the patched RTL and of A0's, flattened by Yosys and run in
Icarus with the macro models, from an 8-cycle reset:

* random inputs for 20,000 cycles: 535 output bits never leave X in both
  designs (the AXI address, ID, data, strobe and last, and the four client
  read-data buses), because the engine is never enabled and the unreset
  payload flops are never loaded; no valid, ready or interrupt is ever X,
  and no valid is high with an X payload;
* a legal host model, window set-up, 20,000 cycles of client traffic: no X
  at any output of either design;
* random R and B channels that break the AXI protocol: X reaches the valids
  within about 10 cycles, in A0 and ECO1 alike, through ``fill_way[r_id]``
  for an RID with no read outstanding.

So no port shows X after reset while its valid is high, and ECO1's arbiter
adds no source of X in these runs. Why the check lists the 361 points on
ECO1 and B0 and not on A0 depends on its own stimulus, which was not read.

Run time
--------

R21 took 5 h 13 min and R20 4 h 35 min. Most of the time after the flow is
on one chain: A0's timing ECO, the ECO1 layout, the B0 layout and B0's views
and sign-off, while A0's and ECO1's sign-off run beside the layouts.

=======================  ==========  ==========  =====================================
Step                     R20         R21         Change
=======================  ==========  ==========  =====================================
flow to final database   1 h 43 min  1 h 51 min  none (its databases must not change)
A0 timing ECO            34 min      38 min      7 threads instead of 11
A0 views and sign-off    53 min      54 min      beside the ECO1 layout, at lower
                                                 priority
ECO1 layout              42 min      63 min      7 threads instead of 6, and priority
                                                 over the sign-off beside it
ECO1 sign-off            39 min      43 min      beside the B0 layout, at lower
                                                 priority
B0 layout                43 min      50 min      as ECO1
B0 views and sign-off    53 min      51 min      views' corners and modes side by
                                                 side (16 to 13 min before); scan and
                                                 reset checks beside the views and the
                                                 sign-off run; six clock-check
                                                 sessions side by side
=======================  ==========  ==========  =====================================

No check was dropped. The longest check of a sign-off run is ``rtl`` (about
32 min on B0 in R20), so B0's sign-off cannot end sooner than its views plus
that. Measured in R22, on a machine loaded by the other tests: A0's views
took 7 min with their steps side by side, against 16 min one after another
in R20, and came out byte for byte as before; B0's sign-off step took 38 min
(views 4 min, the sign-off run 32 min, layout checks and the register
testbench 2 min, the scan and reset checks beside them), against 53 min in
R20. The run time of a whole ``make signoff`` at this commit has not been
measured yet. From R20's step times we expect about 4 h 15 min, of which
1 h 43 min is the flow itself, left as it is so that its databases do not
change. The synthesis of each ECO's sources (2 min) still lies on the
chain.

Not run
-------

* No ``make signoff`` of the current commit from an empty build folder, so
  release 1.0.1 has no run of record, and no release run of its layouts.
* No repeat test of the flow before the ECO stages; R20 and R21 gave the
  same final database.
* ``make eco-repeat-selftest`` was run on the ECO1 and ECO2 tests, not on
  the A0 test, which was not made by the target.
* The release runs were made on R22's layouts only, not on a run of
  record.
* The design-side cleanup of the 57 RTL registers was not made or tried.
