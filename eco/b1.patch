diff -ruN eco2/doc/plan.rst b1/doc/plan.rst
--- eco2/doc/plan.rst	2026-12-27 08:51:13.422838519 +0000
+++ b1/doc/plan.rst	2026-12-27 08:58:56.891460472 +0000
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
 
@@ -967,3 +979,148 @@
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
+restart forcing a one instead of a zero. B0's next state of bit 2 is zero
+whenever the restart condition is true, so the B1 next state is the exclusive
+OR of the two, and one spare XOR2 per port makes it from two nets that B0's
+final netlist already has: the net on the D pin and the restart condition
+(``!rst_n || !cand_valid[p] || grant[p]``). Taking the win at three with the
+counter restarting at zero would instead change the next-state logic of all
+16 ECO1 flops, since the win test and the hold at the win reach every bit.
+The RTL says exactly what
+the gates do, in every state and not only in those reachable from a reset,
+so the sign-off's ``rtl`` and ``equiv`` checks pair every register of B1 with
+the register of the same name. States 0 to 3 of a counter are not reached
+after a core reset. From such a state, left by power-up before the first
+reset, a port would count up to seven and need up to eight losses once; every
+reset, grant or cycle without a request puts the counter at four. After a
+reset, bit 2 of every counter is one in every state that is reached, so it
+never toggles in a testbench run, and its toggle coverage is an expected
+hole.
+
+Several wins can become pending at one grant, and only one port can take the
+next client grant. We read the requirement as follows: a port whose win is
+pending is granted ahead of every port without one, and pending ports are
+granted in the round-robin order of the cycle, so a pending port can lose up
+to two more grants to other pending ports. The B0 bullet that says that the
+port takes the next client grant holds in B1 only when no other win is
+pending.
+
+Bound. A requesting port sees at most four client grants to other ports
+before its win is pending. While it waits with its win pending, only ports
+that are also pending can be granted ahead of it, in the round-robin order of
+that cycle, and each of them then restarts and needs four new losses before it
+is pending again. The port that took the fourth of those grants has just
+restarted its count, and it cannot lose four times while at most the two
+other ports are granted. Those two can be pending already or become pending
+while the port waits, and each is granted at most once ahead of it. A
+requesting port is therefore granted by the seventh client grant from the
+first cycle in which it requests, or by the fifth when no other port is
+pending. A loss to a port whose win is pending is
+the only loss that a pending port can see: no port without a pending win is
+granted while any requesting port has one. Cycles without a client grant are
+not counted, as in B0. At most eight completions come between two client
+grants, as in B0.
+
+A forced grant in a fill round goes ahead of the slots that the fill has
+woken, as in B0. A forced read that misses in the same set can then take the
+way of the line that was just filled, because a fill does not move the
+pseudo-LRU tree, and the woken slots miss again and wait on a second fill.
+The response bound of the design decisions assumes that a fill serves the
+requests that joined it, so for B1 it rests on the ``starve`` test, which runs
+on the B1 RTL against that bound, and on a directed test of this case. B1
+keeps B0's grant order, so fill-woken slots are not put ahead of a forced
+grant.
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
+These tests run on the B1 RTL and netlist, except test 6, whose assertion
+reads the arbiter and runs on the RTL only. On the netlist the directed
+rounds of tests 1 to 5 are checked at the ports. Grants are client grants,
+counted from the first cycle in which port 0 requests.
+
+==  ============================================  ============================================
+#   Case                                          Expected result
+==  ============================================  ============================================
+1   Port 0 presents one read while ports 1 to 3   Grants go to replays of other ports until
+    present four replays each (slots parked on a  port 0 has lost four. Port 0's read is grant
+    full fill table, then woken), once with the   5, 7, 6 and 5 with the replay round starting
+    replay round starting at each port            at ports 0, 1, 2 and 3, where other ports
+                                                  that have also lost four times come first in
+                                                  the round-robin order. The replays follow.
+2   As case 1, with port 0 holding a write to     The write, itself a replay, is grant 1, 7, 6
+    line X waiting for replay and a younger read  and 5 with the round starting at ports 0 to
+    of X                                          3. The read is granted only after the write
+                                                  has passed T, and returns the written data.
+3   Port 0 is granted with three losses counted   The count restarts. Port 0's next win is
+                                                  pending only after four further losses, and
+                                                  not after one. In the engine a port stops
+                                                  requesting only after a grant or a core
+                                                  reset, so a candidate that drops mid-count
+                                                  is covered by the proof on the arbiter alone.
+4   Port 0 pending in a cycle in which a tag      The tag update is granted first and the next
+    update is ready, and in a fill round and a    cycle is empty, with no loss counted. Port 0
+    replay round                                  takes the following client grant, ahead of
+                                                  fill-woken slots and replays.
+5   Core reset with counts at one to three and    Every count restarts and no win is pending;
+    with a win pending                            grants follow the round-robin of A0.
+6   Every B1 run on the RTL (testbench            No requesting port sees more than six client
+    assertion)                                    grants to other ports before its own, and
+                                                  none after its fourth loss in a row to a port
+                                                  whose win is not pending.
+7   A win pending while ``FIRST_FAIL`` captures   The capture is as in B0, and the port takes
+    a final failure                               the next client grant.
+8   Port 1's read of L4 waits on a fill into way  Port 0's read takes the way, port 1's read
+    0 of a full set whose pseudo-LRU tree points  misses again, and it is answered after a
+    at way 0, while port 0, pending, presents a   second fill, within the response bound of the
+    read of L5 in the same set                    design decisions.
+9   Ports 0 and 1 present new reads, port 2 one   Grant 1 goes to port 2 and grants 2 to 4 to
+    replay then a new request, port 3 three       port 3. Port 2 becomes pending at grant 5
+    replays, both pointers at port 1              while port 0 waits. Grants 5, 6 and 7 go to
+                                                  ports 1, 2 and 0.
+==  ============================================  ============================================
diff -ruN eco2/rtl/hmb_arbiter.sv b1/rtl/hmb_arbiter.sv
--- eco2/rtl/hmb_arbiter.sv	2026-12-27 08:51:13.421354079 +0000
+++ b1/rtl/hmb_arbiter.sv	2026-12-27 08:58:56.889944703 +0000
@@ -69,7 +69,7 @@
   logic [1:0] parked_grant;                 // parked replay granted one and two cycles ago
   logic       fill_round;
   logic [3:0][2:0] loss_count;
-  logic [3:0] win_pending;                  // eighth loss in a row seen
+  logic [3:0] win_pending;                  // fourth loss in a row seen
   logic [3:0] forced_request;
   logic       forced_round;
   logic [3:0] loss;
@@ -140,13 +140,16 @@
   // STARVATION CAP
   // Only client grants count. A cycle that grants a tag update, a poison
   // completion or nothing keeps every count, so a pending win waits for the
-  // next client grant and never takes the slot of a completion.
+  // next client grant and never takes the slot of a completion. The count
+  // restarts at four, so the fourth loss in a row finds it at seven. Only the
+  // restart value of bit 2 differs from eight losses, which keeps the change to
+  // one spare gate per port.
   assign loss = cand_valid & ~grant & {4{|grant}};
 
   always_ff @(posedge clk) begin
     for (int p = 0; p < 4; p++) begin
       if (!rst_n || !cand_valid[p] || grant[p]) begin
-        loss_count[p]  <= 3'd0;
+        loss_count[p]  <= 3'd4;
         win_pending[p] <= 1'b0;
       end else if (loss[p]) begin
         if (&loss_count[p])
