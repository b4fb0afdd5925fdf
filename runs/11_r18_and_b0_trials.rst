R18 and the B0 trials
=====================

R18: make signoff of ca3f856, cut off
-------------------------------------

``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` of ca3f856 in a fresh
clone with an empty build folder. At that commit ``make signoff`` built A0
only (flow, ECO stage, sign-off). The flow ran to the end:

* Detailed route 5,420 s at 11 threads, at most 26.9 GB.
* ``5_route.odb`` and ``6_final.odb`` had the same SHA-1 sums as R17's, so the
  flow repeats bit for bit at a fixed thread count; the final report gave
  R17's figures (setup -25.1 ps, hold -3.9 ps).
* The ECO stage's session gave R17e's figures (114 cells added, 8 changed,
  setup +5.8 ps and hold +8.3 ps in the session). Its route at 11 threads
  took about 2,400 s in 6 groups, against 70 min at 4 threads for R17e; the
  groups differed from R17e's.

The machine was shut down during the ECO stage's route or report, and every
run on it ended. R18 has no sign-off result and no record in ``signoff.csv``;
its build folders were lost with the machine.

B0 trials on R17e
-----------------

Three trials of the functional ECOs ran on copies of R17e's databases
(A0 after the ECO stage), each in its own build folder, 4 threads. Their
build folders were lost with the machine; the figures below are from their
logs and sign-off output as read during the runs.

**tB0: ECO1, scripts of 4fa9c10 with the ECO1 start moved to R17e.**
``eco_patch.py`` added 106 cells (16 flops: ``u_arbiter.loss_count`` and
``win_pending``, 90 gates) and removed 12 A0 gates left without loads. The
project's own ABC equivalence check of the patched layout was undecided
after 300 s. The ECO stage routed 233 nets with 0 router markers. The flow's
final report gave setup **-40.0 ps**, on the tag RAM address through the
new grant logic, where the ECO session had timed +6.1 ps.

Cause: the session read R17e's SPEF for every net, so the nets whose pins the
patch had changed kept the parasitics of their old, shorter routes, and the
new loads had no wire. Fix (3da0475): ``flow/spef_drop.py`` writes the start
SPEF without those nets, which the session then estimates from placement.

Sign-off of tB0 (``--only`` runs, files.synth = a fresh synthesis of the
ECO1 sources): placement, electrical, routing and clocks passed; slack failed
(-40 ps); frozen failed on the 16 new flops and 12 removed gates (no
``except`` list then) and on two start cells (``_61617_``, ``_61653_``) that
the ECO session had upsized and the placer moved. ``rtl`` failed: 14 outputs
(``m_axi_araddr``/``m_axi_awaddr[6:0]``) unmatched, 1,994 registers differing
and 57 RTL registers without a partner (among them ``u_data_banks.sel_slot``,
``u_axi_master`` skid registers, ``u_tag_pipe.a_slot``, ``ar_addr[6:0]``).
The rtl script of that run differed from A0's passing one only in the
patched ``hmb_arbiter.sv``. Its cause was not found. equiv against the fresh
synthesis left 546 ``u_integrity`` CRC registers undecided: ABC maps the
unchanged CRC logic of a new synthesis differently from the A0 netlist.

Fixes from tB0: the ECO netlist right after the patch (``6_eco_patched.v``,
e5b21d5) stands as files.synth; the functional ECO mode (c14c778) removes no
buffer, repairs no clock cell, locks every start cell and puts an upsized
start cell that no longer fits back to its old master; the frozen tables
name the new registers and the removed gates (faa5e9a, a080e69).

**tB1: ECO1 with the SPEF fix, before the functional mode.** 121 cells added
with the repairs; the flow's final report gave setup **+6.8 ps** and hold
+5.5 ps; the session saw -84 ps before repair. Sign-off ``--only`` runs with
files.synth = the patched netlist: lock, placement, size, structure, grid,
equiv (118 s), design, crossings, electrical, parasitics, slack (36 of 36),
corners, routing, macros, coverage, bench (16 of 16), exceptions,
constrained, clocks, sdc and gatesim (24 of 24) passed; frozen failed on
start cells moved before the functional mode existed. The rtl result was not
seen before the machine went down.

**tB1, ECO2 (B0) on tB1's ECO1.** The patch added 15 flops
(``u_regs.first_fail_line[12:0]``, ``first_fail_overflow``,
``first_fail_valid``) and 109 gates, rewired 15 sink pins (``s_axil_rdata``
bits) and removed 21 gates of ECO1's register read select. The session added
41 cells, changed 3 and put 1 upsized start cell back; setup +6.7 ps in the
session. The route was under way when the machine went down.

**tB2: ECO1 with the scripts of a080e69** (functional mode, patched netlist,
frozen tables): stopped in detailed route by the shutdown.

Not checked
-----------

* No patched layout has run a full ``signoff run`` or ``make signoff-eco1``;
  the rtl failure of tB0 was not explained.
* The functional mode's revert path ran (2 cells put back on tB0's start,
  setup +6.0 ps in the session) but no routed result of it was seen.
