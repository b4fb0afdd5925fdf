diff -ruN eco2/doc/plan.rst b1/doc/plan.rst
--- eco2/doc/plan.rst	2026-12-27 08:51:13.422838519 +0000
+++ b1/doc/plan.rst	2026-12-27 08:51:13.429528467 +0000
@@ -748,6 +748,18 @@
 
 Both ECOs add only ``clk`` flops, which join the ``clk`` chains 0 to 6.
 
+The B1 stepping changes B0 after its base layers are fixed, so it is made in
+the wiring layers alone: no cell is added, removed, moved or resized, and the
+fill stays. New logic comes only from the spare gates that placement left
+beside ``hmb_arbiter`` and beside ``hmb_regs``, 32 gates each (four each of
+NAND2, NOR2, INV, BUF, AOI22, OAI22, XOR2 and AND2) with one tie-low cell
+whose net holds every unused spare input. B1 has no spare flop, so its RTL
+keeps every register of B0 under its B0 name and changes only next-state
+logic (see B1 change). A B1 change that needs a flop, or a gate that the
+spares lack or have too far from its loads, is a shortfall of the spare plan;
+it is then stated in the B1 change and B1 is made as a base-layer ECO of at
+most 300 cells instead, as ECO1 and ECO2 were.
+
 B0 changes
 ----------
 
@@ -967,3 +979,106 @@
     at each ``clk_reg`` edge of the transfers of  at the first ``ARREADY`` after the reset
     case 17                                       returns zero.
 ==  ============================================  ============================================
+
+B1 change
+---------
+
+Starvation cap at four losses
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+B1 changes one rule of ECO1: a client port that loses arbitration **four**
+client grants in a row wins the next client grant (B0: eight). Everything else
+of B0 stays as it is: what a request, a loss and a client grant are, which
+cycles leave the count alone, the grant order of the review table and the
+same-port same-line rules, the forced round ahead of fill-woken slots and
+replays, ``FIRST_FAIL``, every port, register and pin, every throughput
+figure and the 6-cycle read hit. The Starvation cap (ECO1) section above holds
+for B1 with four in place of eight, except where this section says otherwise.
+
+Form of the change. The 3-bit loss counter and the pending-win flop of each
+port are kept under their B0 names. In B1 the counter restarts at four
+instead of zero: at a core reset, in a cycle in which the port is granted and
+in every cycle in which it does not request. Each loss adds one, as in B0, and
+the loss that finds the counter at seven (``&loss_count``, as in B0) sets the
+pending win and leaves the counter at seven. Counting from four, that is the
+fourth loss in a row. The counter therefore reads four plus the number of
+losses in a row, up to seven:
+
+=====================  ======  ======  ======  ======  ===============
+losses in a row        0       1       2       3       4 (win pending)
+=====================  ======  ======  ======  ======  ===============
+``loss_count[p]``, B0  0       1       2       3       (counts on to 7)
+``loss_count[p]``, B1  4       5       6       7       7
+``win_pending[p]``     0       0       0       0       1
+=====================  ======  ======  ======  ======  ===============
+
+Why this form. Only the restart value of bit 2 of each counter differs from
+B0, so the next-state logic of four registers changes (bit 2 of each port's
+counter) and that of the other 12 counter bits and the four pending-win flops
+does not. In gates, bit 2's B1 next state is its B0 next state with the
+restart forcing a one instead of a zero, which one two-input gate per port
+can give from nets that B0 already has (B0's next state and the restart
+condition). Taking the win at three with the counter restarting at zero
+would instead change the next-state logic of all 16 ECO1 flops, since the
+win test and the hold at the win reach every bit. The RTL says exactly what
+the gates do, in every state and not only in those reachable from a reset,
+so the sign-off's ``rtl`` and ``equiv`` checks pair every register of B1 with
+the register of the same name. States 0 to 3 of a counter are not reached
+after a core reset. From such a state, left by power-up before the first
+reset, a port would count up to seven and need up to eight losses once; every
+reset, grant or cycle without a request puts the counter at four.
+
+Bound. A requesting port sees at most four client grants to other ports
+before its win is pending. While it waits with its win pending, only ports
+that are also pending can be granted ahead of it, in the round-robin order of
+that cycle, and each of them then restarts and needs four new losses before it
+is pending again. The port that took the fourth of those grants has just
+restarted its count, so when a port's win becomes pending at most two other
+ports are pending with it, and none can become pending before it is granted.
+A requesting port is therefore granted by the
+seventh client grant from the first cycle in which it requests, or by the
+fifth when no other port is pending. A loss to a port whose win is pending is
+the only loss that a pending port can see: no port without a pending win is
+granted while any requesting port has one. Cycles without a client grant are
+not counted, as in B0. At most eight completions come between two client
+grants, as in B0.
+
+Metal-only build. The sign-off netlist of B1 is B0's final netlist with the
+changed next-state logic made from spare gates and rewired pins. Each spare
+used leaves its tie net, every unused spare input stays on it, and only the
+nets whose pins changed are routed again, with every other wire held. No
+repair may add, move, remove or resize a cell; a repair may only reroute,
+change layers or use spare buffers and inverters. The layers whose shapes
+change are the masks that B1 costs, and the integration notes list them.
+
+Directed tests (B1)
+~~~~~~~~~~~~~~~~~~~
+
+These tests run on the B1 RTL and netlist. Grants are client grants.
+
+==  ============================================  ============================================
+#   Case                                          Expected result
+==  ============================================  ============================================
+1   Port 0 presents one read while ports 1 to 3   Grants 1 to 4 go to replays of other ports,
+    present replays (slots parked on a full fill  so three losses do not force a grant. Port
+    table, then woken), once with the replay      0's read is grant 5, or grant 6 or 7 when
+    round starting at each port                   other ports have also lost four times and
+                                                  come first in the round-robin order.
+2   As case 1, with port 0 holding a write to     The write is granted by grant 5 to 7. The
+    line X waiting for replay and a younger read  read is granted only after the write has
+    of X                                          passed T, and returns the written data.
+3   Port 0's candidate drops, or port 0 is        The count restarts: the next win needs four
+    granted, with three losses counted            new losses.
+4   Port 0 pending in a cycle in which a tag      The tag update is granted first and the next
+    update is ready, and in a fill round and a    cycle is empty, with no loss counted. Port 0
+    replay round                                  takes the following client grant, ahead of
+                                                  fill-woken slots and replays.
+5   Core reset with counts at one to three and    Every count restarts and no win is pending;
+    with a win pending                            grants follow the round-robin of A0.
+6   Every B1 run (testbench assertion)            No requesting port sees more than six client
+                                                  grants to other ports before its own, and
+                                                  none after its fourth loss in a row to a port
+                                                  whose win is not pending.
+7   A win pending while ``FIRST_FAIL`` captures   The capture is as in B0, and the port takes
+    a final failure                               the next client grant.
+==  ============================================  ============================================
