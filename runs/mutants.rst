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

======================  ===============  ===============  ===============
Draw                    First            d509d6b          49f7166
======================  ===============  ===============  ===============
all modules             25 of 30 (83%)   28 of 30 (93%)   29 of 30 (97%)
control logic           17 of 20 (85%)   17 of 20 (85%)   18 of 20 (90%)
======================  ===============  ===============  ===============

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

Checks seen to fail
-------------------

Each mutant was applied by hand to a copy of the RTL and the eleven runs were
made on it. The clean RTL passes every run.

======  ==================  =====================================================
Mutant  Runs that fail      First failure
======  ==================  =====================================================
0       ``test=errors``     ``younger read behind a poisoned read: 5 error
                            responses, expected 4``
19      ``test=errors``     as for 0
28      all eleven          ``window initialization: irq rose at clk edge 65610,
                            11 edges after the last write response, expected
                            edge 65608``
24      none                (no change at the ports)
29      none                (no change at the ports)
======  ==================  =====================================================

The sign-off run caught 0 and 19 in ``test=errors`` and 28 in
``test=workload`` with the same lines.

Survivors
---------

We read each survivor against the specification. None changes what the A0
design does at its ports, so no test at the ports can catch it, except that
the skid mutant costs R-channel cycles that no stated figure covers. The
numbers are those of the draw on 49f7166; the rows marked d509d6b survived
only the earlier draw. The reasons of the control survivors were not
examined again on 49f7166; they stand from the earlier draw.

======  =========  ===============================================  ===============================================
Number  Draw       Change                                           Why the ports cannot show it
======  =========  ===============================================  ===============================================
24      all        ``hmb_client_port.sv:304``, port 0, bit 2 of     The bit says that slot 2 is older than itself,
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
95      control    ``hmb_axi_slice.sv:44``, R-slice skid entry      The skid entry is lost only when the slice
                   open stuck                                       output stalls in a cycle with no incoming beat,
                                                                    which costs at most one ``RREADY`` cycle. No
                                                                    stated figure covers the R channel with gaps.
101     control    ``hmb_tag_pipe.sv:142``, tag macro chip enable   It only saves power: read data are used only
                   stuck on                                         after an edge with the enable on.
======  =========  ===============================================  ===============================================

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

That the result entry feeds only the four client ports is read from
``hmb_engine.sv`` and ``hmb_tag_pipe.sv``, not proven. The all-modules draw
now clears its bar, so the ``hmb_engine:mutants:all`` row of the pending list
is obsolete, and the sign-off run fails on that row alone until it is
removed.
