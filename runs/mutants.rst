Mutants
=======

``signoff run signoff/hmb_engine.toml --only lock,design,bench,coverage,mutants -j 4``
on the RTL of commit 49f7166 (forward-progress fix and per-macro selects of
the data banks) drew 30 mutants over all modules and 20 more in control
logic. The bench catches 29 of 30 (97%, the bar is 85%) and 18 of 20 (90%,
the bar is 70%). Lock, design, bench (16 items) and coverage pass in the same
run (581 s for the mutants on 4 jobs). The draw follows the RTL, so mutant
numbers differ from the earlier draw on d509d6b: its survivors 96 and 102 are
the same changes as survivors 95 and 101 now, and its survivor 29 (entry field
of a hit result) was not drawn again.

With the RREADY check below added to the bench,
``signoff run signoff/hmb_engine.toml --only bench,mutants -j 2`` on the same
RTL (unchanged at a911e6e) drew the same 50 mutants, and only 95 changed its
verdict. The bench catches 29 of 30 (97%) and 19 of 20 (95%). Bench (16
items) passes in the same run with the goal figures unchanged: 1000 read hits
and 500 write hits per 1000 cycles, 125 fill and 125 write-back lines per 1000
cycles and a read hit latency of 6 cycles. The mutants took 704 s on 2 jobs.

======================  ===============  ===============  ===============  ===============
Draw                    First            d509d6b          49f7166          RREADY check
======================  ===============  ===============  ===============  ===============
all modules             25 of 30 (83%)   28 of 30 (93%)   29 of 30 (97%)   29 of 30 (97%)
control logic           17 of 20 (85%)   17 of 20 (85%)   18 of 20 (90%)   19 of 20 (95%)
======================  ===============  ===============  ===============  ===============

The first draw, on the RTL before the client port was finished, left seven
control survivors (65%). The bench then gained the goal checks on every
figure, the AXI4-Lite response hold check and a test-mode reset sequence,
which caught the fill hold-back, the register-reset bypass and the read-data
hold mutants. The same-line and INIT_DONE checks below caught three of the
five survivors of the all-modules draw.

Same-line order behind a poison
-------------------------------

Mutants 0 and 19 (``hmb_client_port.sv:274``) break the dependency mask of
slot 0 in port 3, on slot 1 (stuck at 0) and on slot 2 (inverted). Slot 0 can
then be looked up while an older request of its port to the same line still
waits. In most cases that only moves a response by a few cycles, because the
port offers replays before new requests and the oldest slot first. It shows
at the ports when the older request is poisoned. The younger request then
joins the failing fill and gets an error, whereas the same-line rule makes it
wait for the poison and fetch the line again.

The errors run now sends, on all four ports at once, an older read of a line,
zero to two reads of another line and a younger read of the first line. The
host corrupts the first three reads of that line. Reads of the other line ahead
of the older read move it through every slot, and each round sends a multiple
of four requests per port, so every slot pair comes round at a depth of four.
Every round must give exactly one error per port and four reads of the line.

INIT_DONE edge
--------------

Mutant 28 (``hmb_miss_ctrl.sv:600``) raises the init-done event one ``clk``
cycle late. The specification gave no edge for it, so we measured one on the
clean RTL. With ``IRQ_ENABLE.INIT_DONE`` set, ``irq`` rises at the first
``clk_reg`` edge that is 9 or more ``clk`` edges after the handshake of the
last write response of the initialization. That is 9 edges when the handshake
is not on a ``clk_reg`` edge and 10 when it is. The late event moves ``irq``
one ``clk_reg`` cycle later in the first case only. Every initialization now
enables the INIT_DONE interrupt alone and checks the edge exactly. The first
initialization of every run ends off a ``clk_reg`` edge, and the second one
in ``test=crossing`` ends on one.

RREADY without a beat
---------------------

Mutant 95 (``hmb_axi_slice.sv:44``, in the R slice only) keeps the skid entry
of the read-channel slice closed. When the slice output stalls in a cycle in
which no beat comes in, the slice lowers ``m_axi_rready`` although its skid
entry is free. No beat is lost. The host waits one cycle more, which only a
figure for the R channel with gaps could show, and none is stated.

The interface specification now gives the rule of the clean slice (Host AXI4
master): outside a reset, ``m_axi_rready`` falls only at an edge at which an R
beat is transferred. The AXI checker of the bench enforces it in every run.
It samples at the falling edge of ``clk``, and it leaves out the 16 edges
after a reset port was last low, because a chip reset drops ``m_axi_rready``
at any edge. The stall without an incoming beat already occurs in five of the
twelve runs, so no stimulus was added.

Checks seen to fail
-------------------

Each mutant was applied by hand to a copy of the RTL and every run of the
bench was made on it, eleven runs for 0, 19 and 28 and twelve for 95, which
was applied to the R slice alone. The clean RTL passes every run, with the
RREADY check too.

======  ========================  =====================================================
Mutant  Runs that fail            First failure
======  ========================  =====================================================
0       ``test=errors``           ``younger read behind a poisoned read: 5 error
                                  responses, expected 4``
19      ``test=errors``           as for 0
28      all eleven                ``window initialization: irq rose at clk edge 65610,
                                  11 edges after the last write response, expected
                                  edge 65608``
95      ``test=random`` (seeds    ``RREADY fell at an edge at which no R beat was
        1, 2 and 3),              taken (cycle 87056)`` in ``test=random +seed=1``
        ``test=resets``,
        ``test=chip_reset``
24      none                      (no change at the ports)
29      none                      (no change at the ports)
======  ========================  =====================================================

The sign-off run caught 0 and 19 in ``test=errors`` and 28 in
``test=workload`` with the same lines. The run with the RREADY check caught
95 in ``test=chip_reset`` with the same line at cycle 66251, as the run by
hand did there.

Survivors
---------

We read each survivor against the specification. None changes what the A0
design does at its ports, so no test at the ports can catch it. The numbers
and lines are those of the run with the RREADY check. The rows marked d509d6b
survived only the earlier draw, and their reasons stand from it.

======  =========  ===============================================  ===============================================
Number  Draw       Change                                           Why the ports cannot show it
======  =========  ===============================================  ===============================================
24      all        ``hmb_client_port.sv:311``, port 0, bit 2 of     The bit says that slot 2 is older than itself,
                   slot 2's age mask stuck at 0                     and it is never set: a slot is allocated only
                                                                    when it is free, so ``in_use`` leaves it out.
                                                                    ``make proof-older`` proves that
                                                                    ``older[s][s]`` stays 0 in every slot.
29      all,       ``hmb_tag_pipe.sv:268``, entry field of a hit    The port stores the entry of every result but
        d509d6b    result inverted                                  reads it only in the wait state, which is
                                                                    entered only on a wait result, and that result
                                                                    stores its own entry. ``make proof-entry``
                                                                    proves that the entry of a result other than
                                                                    wait never reaches the port's outputs.
95      control,   ``hmb_miss_ctrl.sv:590``, reset of ``wake``      During reset the wake is recomputed from
        d509d6b    stuck                                            registers that the same reset clears, and the
                                                                    slots it would wake are cleared too.
101     control    ``hmb_tag_pipe.sv:142``, chip enable of tag      It only saves power. Read data are used only
                   macro 1 stuck on                                 after an edge with the enable on, and the
                                                                    enable reaches no output.
======  =========  ===============================================  ===============================================

The specification now states when the tag macros are enabled (Cache
organisation), but the bench cannot check it. A monitor on the chip enable
has to reach inside the design, and the sign-off design check fails a bench
that does so, because the same bench runs on netlists. We tried it on a copy
of the project, once as a bind to the tag macro and once through a
hierarchical name, and the design check failed both (``bench/inside``).
Mutant 101 therefore stays a survivor. The control draw clears its bar with
it (19 of 20, the bar is 14).

The proofs for mutants 24 and 29 are kept in ``verif/formal`` and run by
``make proofs``, which is part of ``make verif``. Each reads a copy of the
client port RTL with its check added before the last ``endmodule``, for port
0 at the ``QUEUE_DEPTH`` of the flow (4), and each was seen to fail on a bad
input:

* ``proof-older`` runs ``abc pdr`` on the port alone with free inputs and no
  assumption, and proves that no slot counts itself as older from the first
  reset on (PASS in under 10 s). ``proof-older-bad`` makes the same proof on a
  copy whose ``accept_ready`` omits the full check. It fails at step 7: four
  accepts fill the port, and a fifth takes slot 0 while it is in use.
* ``proof-entry`` is a miter of two ports whose inputs are equal except the
  entry of results other than wait. Every output must match, ``rsp_rdata``
  only while ``rsp_valid`` is high. It assumes that a result names only a slot
  of the port that is in flight, which holds because the tag pipe returns one
  result for every grant, one cycle after it. The proof is a k-induction
  (smtbmc with Yices, PASS in 15 s, and by hand with z3 in 8 minutes), with a
  lemma that every register of the two copies matches except storage that the
  slot state does not read. The clock gate is the project's wrapper with the
  cell model of the testbench. ``proof-entry-bad`` lets the entries of wait
  results differ too and fails at step 9 (steps count both phases of ``clk``,
  so this is the fifth rising edge). There a wait result matches a failing
  fill completion in one copy only, which ends that slot with an error while
  the other copy keeps it waiting.

Survivor 101 is now covered by ``proof-tag-enable``, also part of ``make
proofs``. It adds its check to a copy of the tag pipe RTL in the same way and
runs ``abc pdr`` on the tag pipe alone, with free inputs and no assumption.
From the first reset on, the chip enable of each tag macro is high only in a
cycle in which an operation is granted (its A edge) or in the cycle after a
completion was granted without error (the T edge of a tag update). That is the
rule of the specification (Cache organisation), which needed no change. The
check records the granted tag update in a flop of its own, so the proof covers
the stage A register as well. It passes in 1 s. ``proof-tag-enable-bad``
holds the enable of tag macro 1 on, which is the change of mutant 101, and
fails at step 1, the first edge after reset, also in 1 s. Either make target
takes about 2 s.

That the result entry feeds only the four client ports is read from
``hmb_engine.sv`` and ``hmb_tag_pipe.sv``, not proven. The all-modules draw
now clears its bar, so the ``hmb_engine:mutants:all`` row of the pending list
is obsolete, and the sign-off run fails on that row alone until it is
removed.

Patched designs (ECO1 and B0)
-----------------------------

``signoff run`` with ``--only lock,design,bench,coverage,mutants -j 3`` on
the configurations of ECO1 (``hmb_engine_eco1``) and B0 (``hmb_engine_eco2``),
whose design is the copy of the sources with the patches applied
(``make eco-src-eco1``, ``eco-src-eco2``), on 2026-12-26. The draw is the
command's own on each patched design, so its numbers differ from A0's.

=======  ================================  ================================
Draw     ECO1                              B0
=======  ================================  ================================
all      29 of 30 (survivor 24)            28 of 30 at first (survivors 3
                                           and 24); 29 of 30 with the test
                                           below (survivor 24)
control  19 of 20 (survivor 103)           19 of 20 (survivor 103)
=======  ================================  ================================

Bench 16 of 16 and coverage passed in each run. The ECO1 draw changed the
new arbiter logic three times, and each was caught: mutants 3 (``loss``)
and 98 (the test of a full loss count) by ``test=workload``, and 91 (the
loss-count reset) by ``test=latency`` with the B0 runs.

Survivor 24 is A0's, with its proof. Survivor 103 holds the enable of tag
macro 1 on, the change of A0's survivor 101, in ``hmb_tag_pipe.sv``, which
the patches leave unchanged; ``proof-tag-enable`` fails on that change.

Survivor 3 of the first B0 draw was new: ``hmb_engine.sv:731``,
``fill_free_error`` stuck at 1 in ``final_fail``, so that every fill that
completes counts as a final failure. The B0 tests presented only failing
lines after each clear of FIRST_FAIL, so a capture of a passing fill looked
the same. The ECO2 test now reads FIRST_FAIL and POISON_COUNT after three
fills that pass (at once, on the second and on the third read), once before
any failure and once with a line captured (``passing_fills`` in the ECO2
patch). It passes on B0 and fails on the mutant, by hand on a copy with that
change (``fills that pass before any failure: register 0x028 reads
0xc0001900, expected 0x00000000``) and in the second draw, where
``test=latency`` with the B0 runs catches mutant 3.

Draw at ed789f3
---------------

The draw on the RTL of ed789f3 (fill issued at allocation, fill beat path
restructured for timing) left two new survivors in the control draw, 100 and
109. Survivors 27 and 104 are the changes of 24 and 101 above, with their
proofs.

Mutant 100 (``hmb_data_banks.sv:182``, ``r_valid`` stuck at 1 in the fill
write enable) writes the stale beat of the read-channel slice into its
entry's next row whenever the slice is empty. The cell drawn is that of one
data macro. For an even macro the next row is beat 0 of a completed line,
once the beat count wraps, and every run catches the wrong read data. For an
odd macro the next row is one that the entry's own next beat overwrites, so
no data changes. The stale write still takes the macro ahead of a victim copy,
which then waits on the read channel for as long as the host holds the
burst, and the specification (Ordering) rules that out. ``test=review`` now
fills ways 0 to 3 of an empty set in turn, holds each fill's last beat and
issues a write miss with a dirty victim meanwhile. The write-back must end
within 200 cycles. The held row lies in each odd macro once.

Mutant 109 (``hmb_miss_ctrl.sv:370``, ``data_whole`` stuck at 0 in
``data_copied``) lets a write burst that missed its back-to-back slot send
each beat as soon as it is copied. On A0 this only moves write bursts by a
cycle. In write-miss sweeps over L 10 to 47 with B 2, 24 and 40 cycles, with
hits and with R latency jitter, in ``review +fill_rate`` and in periodic write
misses with hits, the fill and write-back rates of the clean and the mutant
RTL are equal and no write burst lowers ``WVALID`` once started.
``make proof-whole-line`` proves the rule on ``hmb_miss_ctrl`` alone with
free inputs: after the last beat of a burst, a queued line whose first beat is
not taken at the next edge takes no beat before every buffer slot is valid
(PASS in 2 s). ``proof-whole-line-bad`` applies the mutant's change and fails
at step 12.

``signoff run signoff/hmb_engine.toml --only lock,design,bench,mutants -j 6``
with the new review case:

=======  ===============================  ==========================================
Draw     Result                           Survivors
=======  ===============================  ==========================================
all      29 of 30 (97%)                   27 (``proof-older``)
control  18 of 20 (90%)                   104 (``proof-tag-enable``),
                                          109 (``proof-whole-line``)
=======  ===============================  ==========================================

Mutant 100 is caught in ``test=review`` (``review: a write-back waited 200
cycles while the fill of line 0x00fe (way 3) held its last beat``), so the
drawn cell is that of macro 5. On a scratch copy the same case failed for
macros 1, 3, 5 and 7 in turn, and the clean RTL passes. Lock, design and
bench (16 items) pass in the same run, with the goal figures unchanged.

Three more mends
----------------

The function checks on the RTL with the fill turn of L + 14, the tracker
keep and ECO1's held way (commit 8879ff2's sources), ``signoff run ...
--only lock,design,bench,coverage,mutants`` of ``hmb_engine.toml`` (``-j
6``), ``hmb_engine_eco2.toml`` and ``hmb_engine_b1.toml`` (``-j 3``), beside
a flow run:

========  ================  ===============  ============================================
Revision  Coverage          Draws            Survivors
========  ================  ===============  ============================================
A0        99.5% of lines,   30 of 30,        105 (``proof-tag-enable``), 109
          98.9% of          18 of 20         (``proof-whole-line``)
          branches
B0        99.5%, 99.0%      30 of 30,        94 (``proof-tracker-keep``), 107
                            18 of 20         (``proof-tag-enable``)
B1        99.5%, 99.0%      30 of 30,        94 (``proof-tracker-keep``), 107
                            18 of 20         (``proof-tag-enable``)
========  ================  ===============  ============================================

Survivor 94 (``hmb_tag_pipe.sv:302`` in the patched sources,
``!(|fill_match)`` stuck at 0 in ``tracker_park``) never takes the tracker
keep. No run of the B0 or B1 bench fails on it, including B1's tracker trial
at W 60, so the trial shows that the starvation found with the earlier
two-cycle keep is gone, not that the keep of one port is needed.
``make proof-tracker-keep`` proves the keep rule on ``hmb_tag_pipe`` alone
with free inputs (k-induction at depth 4, about 14 s): while a port holds
the keep, no lookup of another port takes a tracker entry, a lookup of
another port that would take one gets a retry, and a retry other than the
probe's comes only while another port holds the keep.
``proof-tracker-keep-bad`` applies the mutant's change and fails at step 7
(three parks of port 0, then a miss of port 2 that takes a tracker entry).

Kept entries of ECO1
--------------------

The function checks with ECO1's wider keep (run R35, commit 3288083),
``signoff run ... --only lock,design,bench,coverage,mutants`` of
``hmb_engine.toml``, ``hmb_engine_eco2.toml`` and ``hmb_engine_b1.toml``
(``-j 4``):

========  ================  ===============  ============================================
Revision  Coverage          Draws            Survivors
========  ================  ===============  ============================================
A0        99.5% of lines,   30 of 30,        105 (``proof-tag-enable``), 109
          98.9% of          18 of 20         (``proof-whole-line``)
          branches
B0        99.5%, 99.0%      30 of 30,        94 (``eco-proof-keep``), 107
                            18 of 20         (``proof-tag-enable``)
B1        99.5%, 98.8%      30 of 30,        107 (``proof-tag-enable``)
                            19 of 20
========  ================  ===============  ============================================

Survivor 94 (``hmb_tag_pipe.sv:303`` in the patched sources,
``!(|fill_match)`` stuck at 0 in ``tracker_park``) never takes the keep. B1's
test 20 now kills it. B0's bench passes on it, because without the keep B0
does not starve in test 20 either (run R35). ``eco-proof-keep`` covers it on
ECO1's tag pipeline, which B0 and B1 share: with the mutant's change the rule
of the proof fails at step 5 (three parks of port 0, then port 2 allocates a
fill-table entry), in a scratch run of the proof's ``bad`` task.


Counted park taken from the result
----------------------------------

The function checks of B0 and B1 after ECO1's counted park was written from
the tag pipeline's result (commit c05a92a, the same function), in run R37,
``signoff run ... --only lock,design,bench,coverage,mutants`` of
``hmb_engine_eco2.toml`` and ``hmb_engine_b1.toml`` (``-j 4``). A0's sources
did not change, so its figures are those of run R35 above.

========  ================  ===============  ============================================
Revision  Coverage          Draws            Survivors
========  ================  ===============  ============================================
B0        99.5% of lines,   30 of 30,        106 (``proof-tag-enable``)
          99.0% of          19 of 20
          branches
B1        99.5%, 98.8%      30 of 30,        106 (``proof-tag-enable``)
                            19 of 20
========  ================  ===============  ============================================

The draws come from the patched source text, which the change moved, so the
mutants are not those of run R35. Survivor 106 (``hmb_tag_pipe.sv:163``,
``tag_write`` stuck at 1 in the enable of tag macro 1) is the change of
mutant 101 under a new number. The bench does not see it, and
``proof-tag-enable-bad``, which makes that change, fails the enable rule that
``proof-tag-enable`` proves. No mutant of this draw falls on
``tracker_park``.
