diff -ruN eco2/doc/plan.rst b1/doc/plan.rst
--- eco2/doc/plan.rst	2026-12-27 08:51:13.422838519 +0000
+++ b1/doc/plan.rst	2026-12-27 09:33:35.017692036 +0000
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
+++ b1/rtl/hmb_arbiter.sv	2026-12-27 09:33:35.015777491 +0000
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
diff -ruN eco2/tb/hmb_arbiter_monitor.sv b1/tb/hmb_arbiter_monitor.sv
--- eco2/tb/hmb_arbiter_monitor.sv	2026-12-27 08:51:13.422405689 +0000
+++ b1/tb/hmb_arbiter_monitor.sv	2026-12-27 09:33:35.017294181 +0000
@@ -1,4 +1,4 @@
-// Reference of the B0 starvation cap at the arbiter's boundary, bound into hmb_arbiter.
+// Reference of the B1 starvation cap at the arbiter's boundary, bound into hmb_arbiter.
 module hmb_arbiter_monitor (
   input logic       clk,
   input logic       rst_n,
@@ -7,11 +7,14 @@
   input logic [3:0] cand_fill,
   input logic [3:0] grant,
   input logic       complete_valid,
+  input logic       complete_error,
   input logic [1:0] pointer                             // where the round-robin of the cycle starts
 );
   import hmb_tb_pkg::*;
   import hmb_eco_tests_pkg::*;
 
+  localparam string LOSS_NAMES [4] = '{"no loss", "one loss", "two losses", "three losses"};
+
   int losses [4] = '{default: 0};                       // client grants to other ports in a row
   bit pending [4] = '{default: 0};
 
@@ -25,8 +28,16 @@
     return -1;
   endfunction
 
+  function automatic string round_name(bit [3:0] fills, bit [3:0] replays);
+    if (fills != 0)
+      return "fill round";
+    if (replays != 0)
+      return "replay round";
+    return "round of new requests";
+  endfunction
+
   // Inputs are read before the edge, as the arbiter's own flops read them. The pointer is the
-  // arbiter's own, so its movement is left to the A0 bench and the replay rounds of the B0 tests.
+  // arbiter's own, so its movement is left to the A0 bench and the replay rounds of the B1 tests.
   always @(posedge clk) begin
     bit [3:0] fills;
     bit [3:0] replays;
@@ -40,6 +51,8 @@
       for (int port = 0; port < 4; port++) begin
         if (checks_on && pending[port])
           note_arbiter_case("core reset with a win pending");
+        else if (checks_on && losses[port] > 0)
+          note_arbiter_case($sformatf("core reset with %s counted", LOSS_NAMES[losses[port]]));
         losses[port] = 0;
         pending[port] = 0;
       end
@@ -55,13 +68,21 @@
       if (trace && (client || complete_valid))
         $display("%0d arbiter: requests 0x%h, fill-woken 0x%h, replays 0x%h, pending 0x%h, pointer %0d, grant 0x%h, completion %0d",
                  cycle, cand_valid, fills, replays, waiting, pointer, grant, complete_valid);
-      if (waiting != 0 && complete_valid && checks_on)
-        note_arbiter_case("win pending while a completion is ready");
+      if (waiting != 0 && complete_valid && checks_on) begin
+        if (complete_error)
+          note_arbiter_case({"win pending while a poison completion is ready, ", round_name(fills, replays)});
+        else
+          note_arbiter_case({"win pending while a tag update is ready, ", round_name(fills, replays)});
+      end
       if (client) begin
         expected = first_from(waiting != 0 ? waiting : fills != 0 ? fills : replays != 0 ? replays : cand_valid, int'(pointer));
+        if (checks_on && waiting != 0 && !waiting[winner])
+          fail($sformatf("arbiter granted port %0d, whose win is not pending, ahead of pending ports 0x%h", winner, waiting));
         if (checks_on && grant != 4'(1 << expected))
           fail($sformatf("arbiter granted 0x%h, expected port %0d (requests 0x%h, fill-woken 0x%h, replays 0x%h, pending 0x%h, pointer %0d)",
                          grant, expected, cand_valid, fills, replays, waiting, pointer));
+        if (checks_on && losses[winner] == WIN_LOSSES - 1)
+          note_arbiter_case("granted with three losses counted");
         if (checks_on && waiting[winner]) begin
           forced_t item;
           item.at = cycle;
@@ -70,14 +91,9 @@
           item.replay_round = replays != 0;
           item.waiting = waiting;
           forced_grants.push_back(item);
-          if (replays != 0)
-            note_arbiter_case($sformatf("forced grant in a replay round starting at port %0d", pointer));
-          else
-            note_arbiter_case($sformatf("forced grant among new requests starting at port %0d", pointer));
-          if ($countones(waiting) > 1 && replays != 0)
-            note_arbiter_case("two wins pending in a replay round");
-          else if ($countones(waiting) > 1)
-            note_arbiter_case("two wins pending among new requests");
+          note_arbiter_case($sformatf("forced grant in a %s starting at port %0d", round_name(fills, replays), pointer));
+          if ($countones(waiting) > 1)
+            note_arbiter_case($sformatf("%0d wins pending in a %s", $countones(waiting), round_name(fills, replays)));
         end
       end
 
@@ -88,10 +104,10 @@
           pending[port] = 0;
         end else if (client) begin
           losses[port]++;
-          if (losses[port] == 8) begin
+          if (losses[port] == WIN_LOSSES) begin
             pending[port] = 1;
             if (checks_on)
-              note_arbiter_case("eighth loss in a row");
+              note_arbiter_case("fourth loss in a row");
           end
           if (losses[port] > longest_losses)
             longest_losses = losses[port];
@@ -113,5 +129,6 @@
   .cand_fill      (cand_fill),
   .grant          (grant),
   .complete_valid (complete_valid),
+  .complete_error (complete_error),
   .pointer        (pointer)
 );
diff -ruN eco2/tb/hmb_eco_tests.sv b1/tb/hmb_eco_tests.sv
--- eco2/tb/hmb_eco_tests.sv	2026-12-27 08:51:13.421534167 +0000
+++ b1/tb/hmb_eco_tests.sv	2026-12-27 09:33:35.015964171 +0000
@@ -1,11 +1,12 @@
-// B0 directed tests of the hmb_engine testbench.
+// B1 directed tests of the hmb_engine testbench.
 package hmb_eco_tests_pkg;
   import hmb_tb_pkg::*;
   import hmb_tests_pkg::*;
 
   // ARBITER MONITOR RECORDS
   // Filled by hmb_arbiter_monitor in a build that binds it into the arbiter, and empty otherwise.
-  localparam int GRANT_BOUND = 10;                      // client grants to other ports before a port's own
+  localparam int WIN_LOSSES = 4;                        // losses in a row that make a win pending
+  localparam int GRANT_BOUND = 6;                       // client grants to other ports before a port's own
   bit arbiter_monitored = 0;
   int longest_losses = 0;
   typedef struct { longint unsigned at; int port; int pointer; bit replay_round; bit [3:0] waiting; } forced_t;
@@ -27,15 +28,15 @@
 
     task run_more(string test);
       case (test)
-        "eco1": begin
+        "cap": begin
           start_engine(64'h0000_0000_1100_0000);
-          test_eco1();
+          test_cap();
         end
         "eco": begin
           if (!ports_closed)
-            disable_engine("drain before the B0 tests");
+            disable_engine("drain before the B1 tests");
           start_engine(64'h0000_0000_2200_0000);
-          test_eco1();
+          test_cap();
           test_eco2();
         end
         "eco2": begin
@@ -69,7 +70,7 @@
     endtask
 
     // RESPONSE EDGES
-    // The handshake edge of every response, by port. rsp_ready is held high in the B0 tests, so a
+    // The handshake edge of every response, by port. rsp_ready is held high in these tests, so a
     // hit granted at edge g is taken at edge g + 5.
     localparam int HIT_EDGES = 5;
     longint unsigned response_log [PORTS][$];
@@ -97,7 +98,11 @@
     // replay, and every read of port 0, hits, so each client grant of the round shows at its port.
     localparam int ROUND_LINES = 4;
     localparam int ROUND_LATENCY = 20;
-    typedef enum int {ROUND_READ, ROUND_WRITE, ROUND_COMPLETION, ROUND_RESET} round_kind_t;
+    localparam int FAILURE_LATENCY = 100;                 // round fills while a failing line is read twice
+    localparam int COMPLETION_DELAYS [2] = '{36, 46};      // around the one that meets port 0's pending win
+    localparam int FAILURE_DELAYS [2] = '{30, 40};
+    typedef enum int {ROUND_READ, ROUND_WRITE, ROUND_COMPLETION, ROUND_RESET, ROUND_RESTART, ROUND_FAILURE,
+                      ROUND_ALL} round_kind_t;
     typedef struct { longint unsigned at; int port; string label; } grant_t;
     typedef struct { int port; bit replay; longint unsigned from; longint unsigned through; bit loose; int variant; } span_t;
 
@@ -110,6 +115,7 @@
     span_t round_spans [$];
     longint unsigned reading_completions [$];             // completion grant in each reading of the round, or 0
     bit completion_while_pending = 0;
+    int replay_number = 0;                                // grant of port 0's own replay in the restart round
 
     function void add_grant(longint unsigned response, int port, string label);
       grant_t item;
@@ -185,7 +191,7 @@
             pending[port] = 0;
           end else begin
             losses[port]++;
-            if (losses[port] == 8)
+            if (losses[port] == WIN_LOSSES)
               pending[port] = 1;
           end
         end
@@ -273,17 +279,34 @@
       host_reorder = 0;
     endtask
 
-    // One round, from a core reset so that the pointers and the cache start as after reset.
-    task replay_round(round_kind_t kind, int round_start_port, bit home_early, int completion_delay, string what,
+    // Lines that port p reads in the round. In the restart round port 3 reads only three, and port 0
+    // reads the fourth as a replay of its own. In the round of all ports port 0 reads all four.
+    function int round_reads(round_kind_t kind, int port);
+      if (kind == ROUND_RESTART && port == 3)
+        return ROUND_LINES - 1;
+      if (port == 0 && kind != ROUND_ALL)
+        return 0;
+      return ROUND_LINES;
+    endfunction
+
+    // One round, from a core reset so that the pointers and the cache start as after reset. The delay
+    // makes the completion's fill late by that many edges, or lets that many client grants of the round
+    // pass before a core reset acts.
+    task replay_round(round_kind_t kind, int round_start_port, bit home_early, int delay, string what,
                       output int pointer, output int home_number, output bit early_start);
       longint unsigned reads_before;
       longint unsigned waited_from;
       longint unsigned release_at;
+      longint unsigned issued_at;
       longint unsigned home_accepted = 0;
       longint unsigned first_replay = '1;
+      longint unsigned errors_before;
+      int unsigned failing_reads = ars_of(completion_line);
       int logged [PORTS];
       int port_requests = 0;
       bit calibrating = release_to_grant == 0;
+      bit late_completion = kind == ROUND_COMPLETION || kind == ROUND_FAILURE;
+      int home_index = kind == ROUND_RESTART ? 1 : 0;
       longint unsigned round_start;
       bit [3:0] pointers;
       string text;
@@ -299,45 +322,81 @@
       send(0, 0, entry_address(home_line, 3));
       wait_clients({what, ", port 0's line"});
       move_round_start(round_start_port, what);
+      if (kind == ROUND_FAILURE)
+        capture_clear();
+      errors_before = error_responses;
       for (int port = 0; port < PORTS; port++)
         logged[port] = response_log[port].size();
 
       // the round's fills, with their read data held back
-      host_r_valid_percent = 0;
       host_interleave = 1;
       host_rotate = 1;
       reads_before = ar_count;
       waited_from = cycle;
       if (kind == ROUND_COMPLETION)
-        read_latency_of_line[completion_line] = ROUND_LATENCY + completion_delay;
+        read_latency_of_line[completion_line] = ROUND_LATENCY + delay;
+
+      // The failing line fails its first two reads straight away, and the delay times its third. The
+      // round's own fills wait long enough for both failures to pass before the read data is held back.
+      if (kind == ROUND_FAILURE) begin
+        foreach (round_lines[index])
+          read_latency_of_line[round_lines[index]] = FAILURE_LATENCY;
+        read_latency_of_line[completion_line] = 4;
+        read_fault_plan[completion_line] = 3;
+        read_fault_kind[completion_line] = 1;
+      end else begin
+        host_r_valid_percent = 0;
+      end
       if (kind == ROUND_WRITE) begin
         send(0, 1, entry_address(round_lines[0], 9), random64(), 8'hFF);
         send(0, 0, entry_address(round_lines[0], 9));
         port_requests += 2;
       end
+      if (kind == ROUND_RESTART) begin
+        send(0, 0, entry_address(round_lines[ROUND_LINES - 1], 3));
+        port_requests++;
+      end
       for (int index = 0; index < ROUND_LINES; index++)
-        for (int port = 1; port < PORTS; port++)
-          send(port, 0, entry_address(kind == ROUND_COMPLETION && port == 1 && index == ROUND_LINES - 1 ? completion_line : round_lines[index],
-                                      4 * port + index));
-      while (ar_count < reads_before + ROUND_LINES + (kind == ROUND_COMPLETION ? 1 : 0)) begin
+        for (int port = 0; port < PORTS; port++)
+          if (index < round_reads(kind, port))
+            send(port, 0, entry_address(late_completion && port == 1 && index == ROUND_LINES - 1 ? completion_line : round_lines[index],
+                                        4 * port + index));
+      while (ar_count < reads_before + ROUND_LINES + (late_completion ? 1 : 0)) begin
         @(posedge bus.clk);
         if (cycle > waited_from + 5000)
           fail({what, ": the round's fills were not issued"});
       end
-      wait_cycles(ROUND_LATENCY + 4);
+      issued_at = cycle;
+      if (kind == ROUND_FAILURE) begin
+        while (ars_of(completion_line) < failing_reads + 2) begin
+          @(posedge bus.clk);
+          if (cycle > waited_from + 5000)
+            fail({what, ": the failing line was not read again"});
+        end
+        read_latency_of_line[completion_line] = FAILURE_LATENCY - 30 + delay;
+        while (ars_of(completion_line) < failing_reads + 3) begin
+          @(posedge bus.clk);
+          if (cycle > waited_from + 5000)
+            fail({what, ": the failing line was not read a third time"});
+        end
+        host_r_valid_percent = 0;
+        to_edge(issued_at + FAILURE_LATENCY + 4);
+      end else begin
+        wait_cycles(ROUND_LATENCY + 4);
+      end
 
       // release, with port 0's read presented so that it requests from the edge before the first replay grant
       @(negedge bus.clk);
       release_at = cycle;
       host_r_valid_percent = 100;
-      if (kind != ROUND_WRITE && release_to_grant != 0) begin
+      if (kind != ROUND_WRITE && kind != ROUND_ALL && release_to_grant != 0) begin
         while (cycle < release_at + release_to_grant - 3 - (home_early ? 4 : 0))
           @(negedge bus.clk);
         send(0, 0, entry_address(home_line, 7));
         port_requests++;
       end
       if (kind == ROUND_RESET) begin
-        to_edge(release_at + release_to_grant + 8 - 3);
+        to_edge(release_at + release_to_grant + delay - 3);
         pulse_core_reset(4);
         wait_status(32'h7, 32'h1, {what, ", active after the core reset"});
       end
@@ -355,15 +414,27 @@
         wait_clients(what);
       end
 
+      // the failure, captured as in B0
+      if (kind == ROUND_FAILURE) begin
+        if (error_responses != errors_before + 1)
+          fail($sformatf("%s: %0d error responses, expected one", what, error_responses - errors_before));
+        reg_expect(FIRST_FAIL, VALID | 32'(completion_line), {what, ", FIRST_FAIL"});
+        counter_expect(POISON_COUNT, expect_poison, {what, ", poison count"});
+        capture_clear();
+      end
+
       // client grants from the responses
       round_grants.delete();
       round_spans.delete();
       reading_completions.delete();
-      for (int port = 1; port < PORTS; port++) begin
-        if (response_log[port].size() != logged[port] + ROUND_LINES)
-          fail($sformatf("%s: port %0d gave %0d responses, expected %0d", what, port, response_log[port].size() - logged[port], ROUND_LINES));
-        for (int index = 0; index < ROUND_LINES; index++) begin
+      for (int port = kind == ROUND_ALL ? 0 : 1; port < PORTS; port++) begin
+        if (response_log[port].size() != logged[port] + round_reads(kind, port))
+          fail($sformatf("%s: port %0d gave %0d responses, expected %0d", what, port, response_log[port].size() - logged[port],
+                         round_reads(kind, port)));
+        for (int index = 0; index < round_reads(kind, port); index++) begin
           longint unsigned response = response_log[port][logged[port] + index];
+          if (kind == ROUND_FAILURE && port == 1 && index == ROUND_LINES - 1)
+            continue;
           add_grant(response, port, kind == ROUND_COMPLETION && port == 1 && index == ROUND_LINES - 1 ? "replay after the completion" : "replay");
           if (kind == ROUND_COMPLETION && port == 1 && index == ROUND_LINES - 1)
             continue;
@@ -371,7 +442,7 @@
             first_replay = response - HIT_EDGES;
         end
       end
-      if (response_log[0].size() != logged[0] + port_requests)
+      if (kind != ROUND_ALL && response_log[0].size() != logged[0] + port_requests)
         fail($sformatf("%s: port 0 gave %0d responses, expected %0d", what, response_log[0].size() - logged[0], port_requests));
       if (calibrating) begin
         release_to_grant = int'(first_replay - release_at);
@@ -379,8 +450,8 @@
       end else if (kind == ROUND_READ && first_replay != release_at + release_to_grant) begin
         fail($sformatf("%s: first replay granted %0d edges after the release, %0d before", what, first_replay - release_at, release_to_grant));
       end
-      round_start = kind == ROUND_COMPLETION ? first_replay : release_at + release_to_grant;
-      for (int port = 1; port < PORTS; port++) begin
+      round_start = late_completion ? first_replay : release_at + release_to_grant;
+      for (int port = kind == ROUND_ALL ? 0 : 1; port < PORTS; port++) begin
         longint unsigned last = 0;
         foreach (round_grants[i])
           if (round_grants[i].port == port && round_grants[i].at > last && round_grants[i].label == "replay")
@@ -388,13 +459,25 @@
         add_span(port, 1, round_start, last);
       end
       case (kind)
-        ROUND_READ: begin
-          longint unsigned response = response_log[0][logged[0]];
+        ROUND_READ, ROUND_RESTART, ROUND_FAILURE: begin
+          longint unsigned response = response_log[0][logged[0] + home_index];
           home_accepted = response - last_latency[0];
-          if (!calibrating) begin
+          if (kind == ROUND_RESTART) begin
+            longint unsigned replayed = response_log[0][logged[0]] - HIT_EDGES;
+            add_grant(replayed + HIT_EDGES, 0, "replay");
+            add_span(0, 1, round_start, replayed);
+            add_span(0, 0, replayed + 1, response - HIT_EDGES);
+            add_grant(response, 0, "read");
+          end else if (!calibrating) begin
             add_grant(response, 0, "read");
             add_span(0, 0, home_accepted + 1, response - HIT_EDGES);
           end
+          if (kind == ROUND_FAILURE) begin
+            reading_completions.push_back(0);
+            for (longint unsigned at = round_start; at < response - HIT_EDGES; at++)
+              if (grant_number(at, at) == 0)
+                reading_completions.push_back(at);
+          end
         end
         ROUND_WRITE: begin
           longint unsigned written = response_log[0][logged[0]] - HIT_EDGES;
@@ -448,11 +531,13 @@
         fail($sformatf("%s: no start of the round explains its grants:%s", what, text));
       if ($countones(pointers) == 1)
         pointer = first_from(pointers, 0);
-      if (kind == ROUND_READ && !calibrating) begin
-        longint unsigned home_grant = response_log[0][logged[0]] - HIT_EDGES;
+      if (kind != ROUND_WRITE && kind != ROUND_ALL && !calibrating) begin
+        longint unsigned home_grant = response_log[0][logged[0] + home_index] - HIT_EDGES;
         early_start = home_accepted + 1 <= first_replay;
         home_number = grant_number(home_accepted + 1, home_grant);
       end
+      if (kind == ROUND_RESTART)
+        replay_number = grant_number(round_start, response_log[0][logged[0]] - HIT_EDGES);
       if (kind == ROUND_WRITE)
         home_number = grant_number(round_start, response_log[0][logged[0]] - HIT_EDGES);
       if (trace)
@@ -529,8 +614,13 @@
       first_replay = response_log[1][logged] - HIT_EDGES - short_request;
     endtask
 
-    // B0 STARVATION CAP
-    task test_eco1();
+    // STARVATION CAP AT FOUR LOSSES
+    // Client grant of port 0's read against the round, by the port at which the round starts. The
+    // ports after the start lose four times to it, and the pending ones are then taken from the start.
+    localparam int READ_GRANT [PORTS] = '{5, 7, 6, 5};
+    localparam int WRITE_GRANT [PORTS] = '{1, 7, 6, 5};
+
+    task test_cap();
       int pointer;
       int home_number;
       bit early_start;
@@ -552,7 +642,7 @@
       // the round alone, to find its first replay grant
       replay_round(ROUND_READ, 0, 0, 0, "replay round without port 0", pointer, home_number, early_start);
 
-      // port 0's read against twelve replays, with the round starting at each port
+      // port 0's read against eleven replays, with the round starting at each port
       for (int start = 0; start < PORTS; start++) begin
         replay_round(ROUND_READ, start, 0, 0, $sformatf("port 0 read against a replay round from port %0d", start),
                      pointer, home_number, early_start);
@@ -560,14 +650,16 @@
           fail($sformatf("replay round from port %0d: port 0 did not request from the start of the round", start));
         if (pointer != start)
           fail($sformatf("replay round set to start at port %0d started at port %0d", start, pointer));
-        if (home_number != (start == 1 ? 10 : 9))
+        if (home_number != READ_GRANT[start])
           fail($sformatf("replay round from port %0d: port 0's read was client grant %0d, expected %0d",
-                         start, home_number, start == 1 ? 10 : 9));
+                         start, home_number, READ_GRANT[start]));
         $display("replay round from port %0d: port 0's read was client grant %0d", start, home_number);
       end
 
       // port 0 starting four edges earlier, still inside the completions
       replay_round(ROUND_READ, 0, 1, 0, "port 0 read presented during the completions", pointer, home_number, early_start);
+      if (home_number != READ_GRANT[0])
+        fail($sformatf("port 0 read presented during the completions: client grant %0d, expected %0d", home_number, READ_GRANT[0]));
 
       // a write replay of port 0 with a younger read of its line
       for (int start = 0; start < PORTS; start++) begin
@@ -575,23 +667,57 @@
                      pointer, home_number, early_start);
         if (pointer != start)
           fail($sformatf("replay round set to start at port %0d started at port %0d", start, pointer));
+        if (home_number != WRITE_GRANT[start])
+          fail($sformatf("replay round from port %0d: port 0's write was client grant %0d, expected %0d",
+                         start, home_number, WRITE_GRANT[start]));
         $display("replay round from port %0d: port 0's write was client grant %0d", start, home_number);
       end
 
+      // every port with four replays, port 0 among them
+      replay_round(ROUND_ALL, 0, 0, 0, "every port in the replay round", pointer, home_number, early_start);
+      if (pointer != 0)
+        fail($sformatf("replay round of every port, set to start at port 0, started at port %0d", pointer));
+
+      // Port 0 wins its own replay with three losses, and its read behind it needs four new ones. The
+      // round starts at port 3, which has three replays, so ports 1 and 2 are pending ahead of the read.
+      replay_round(ROUND_RESTART, 3, 0, 0, "port 0 granted with three losses", pointer, home_number, early_start);
+      if (pointer != 3 || replay_number != 4 || home_number != 9)
+        fail($sformatf("port 0 granted with three losses: round from port %0d, replay grant %0d and read grant %0d, expected 3, 4 and 9",
+                       pointer, replay_number, home_number));
+      $display("restart round: port 0's replay was client grant %0d and its read grant %0d", replay_number, home_number);
+
       // a completion ready while port 0's win is pending
-      for (int delay = 30; delay <= 60; delay++) begin
+      for (int delay = COMPLETION_DELAYS[0]; delay <= COMPLETION_DELAYS[1]; delay++) begin
         replay_round(ROUND_COMPLETION, 0, 0, delay, $sformatf("completion %0d edges late during a replay round", delay),
                      pointer, home_number, early_start);
         if (completion_while_pending)
           mark_case("completion ready while port 0's win is pending");
+        if (completion_while_pending && home_number != READ_GRANT[0])
+          fail($sformatf("completion %0d edges late: port 0's read was client grant %0d after the completion, expected %0d",
+                         delay, home_number, READ_GRANT[0]));
       end
-      expect_covered('{"completion ready while port 0's win is pending"}, "starvation cap");
 
-      // a core reset while port 0's win is pending, then a round as before
-      replay_round(ROUND_RESET, 0, 0, 0, "core reset with port 0's win pending", pointer, home_number, early_start);
-      replay_round(ROUND_READ, 0, 0, 0, "replay round after a core reset", pointer, home_number, early_start);
-      if (pointer != 0 || home_number != 9)
-        fail($sformatf("replay round after a core reset with a win pending: round from port %0d, port 0's read grant %0d", pointer, home_number));
+      // a final failure while port 0's win is pending, captured as before
+      for (int delay = FAILURE_DELAYS[0]; delay <= FAILURE_DELAYS[1]; delay++) begin
+        replay_round(ROUND_FAILURE, 0, 0, delay, $sformatf("final failure %0d edges late during a replay round", delay),
+                     pointer, home_number, early_start);
+        if (completion_while_pending)
+          mark_case("final failure while port 0's win is pending");
+        if (home_number != READ_GRANT[0])
+          fail($sformatf("final failure %0d edges late: port 0's read was client grant %0d, expected %0d",
+                         delay, home_number, READ_GRANT[0]));
+      end
+      expect_covered('{"completion ready while port 0's win is pending", "final failure while port 0's win is pending"}, "starvation cap");
+
+      // a core reset with one to three losses counted and with port 0's win pending, then a round as before
+      for (int grants = 1; grants <= WIN_LOSSES; grants++) begin
+        replay_round(ROUND_RESET, 0, 0, grants, $sformatf("core reset after %0d grants of the round", grants),
+                     pointer, home_number, early_start);
+        replay_round(ROUND_READ, 0, 0, 0, "replay round after a core reset", pointer, home_number, early_start);
+        if (pointer != 0 || home_number != READ_GRANT[0])
+          fail($sformatf("replay round after a core reset %0d grants into a round: round from port %0d, port 0's read grant %0d",
+                         grants, pointer, home_number));
+      end
 
       // ports 0 and 2 start in one cycle against parked replays
       foreach (storm_lines[i])
@@ -618,11 +744,15 @@
 
       // exact cases, where the arbiter is watched
       if (arbiter_monitored) begin
-        string names [$] = '{"eighth loss in a row", "two wins pending in a replay round", "win pending while a completion is ready",
-                             "core reset with a win pending"};
+        string names [$] = '{"fourth loss in a row", "granted with three losses counted", "2 wins pending in a replay round",
+                             "3 wins pending in a fill round", "win pending while a tag update is ready, fill round",
+                             "win pending while a tag update is ready, replay round",
+                             "win pending while a poison completion is ready, fill round",
+                             "core reset with one loss counted", "core reset with two losses counted",
+                             "core reset with three losses counted", "core reset with a win pending"};
         expect_covered('{"ports 0 and 2 pending together in a replay round"}, "starvation cap");
         for (int port = 0; port < PORTS; port++)
-          names.push_back($sformatf("forced grant in a replay round starting at port %0d", port));
+          names.push_back($sformatf("forced grant in a fill round starting at port %0d", port));
         foreach (names[i])
           if (!arbiter_cases.exists(names[i]))
             fail($sformatf("starvation cap: the arbiter never reached the case \"%s\"", names[i]));
@@ -1138,7 +1268,7 @@
         capture_trial(random_below(PORTS), fresh_line(), random_below(2), NONE, FIRST_FAIL, NONE, 4'h0, what);
     endtask
 
-    // B0 FIRST-FAILURE CAPTURE
+    // FIRST-FAILURE CAPTURE
     task test_eco2();
       bit [31:0] data;
       int line;
