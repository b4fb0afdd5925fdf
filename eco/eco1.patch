diff -ruN a0/design.json eco1/design.json
--- a0/design.json
+++ eco1/design.json
@@ -51,6 +51,7 @@
       "tb/hmb_host_model.sv",
       "tb/hmb_axi_checker.sv",
       "tb/hmb_client_driver.sv",
+      "tb/hmb_eco_tests.sv",
       "tb/hmb_engine_tb.sv"
     ],
     "inc": [],
@@ -58,7 +59,7 @@
     "seconds": 20,
     "plusargs": [
       "+test=workload",
-      "+test=latency",
+      "+test=latency +eco",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3",
diff -ruN a0/rtl/hmb_arbiter.sv eco1/rtl/hmb_arbiter.sv
--- a0/rtl/hmb_arbiter.sv
+++ eco1/rtl/hmb_arbiter.sv
@@ -47,7 +47,12 @@
   output logic [2:0]       op_entry,
   output logic [1:0]       op_way,
   output logic             op_error,
-  output logic             op_probe         // granted in the slot after a fill-woken write
+  output logic             op_probe,        // granted in the slot after a fill-woken write
+
+  // FRESHLY FILLED ENTRIES
+  output logic [7:0]       fresh,           // tag updated, slots it woke not all granted
+  output logic             fresh_clear,     // fresh state ends at this edge
+  output logic             fresh_wake
 );
 
   localparam logic [1:0] KIND_CLIENT   = 2'd0;
@@ -74,6 +79,16 @@
   logic [1:0] holder_port;
   logic [1:0] parked_grant;                 // parked replay granted one and two cycles ago
   logic       fill_round;
+  logic [3:0][2:0] loss_count;
+  logic [3:0] win_pending;                  // eighth loss in a row seen
+  logic [3:0] forced_request;
+  logic       forced_round;
+  logic [3:0] loss;
+  logic       fresh_seen;                   // an entry was fresh in the cycle before
+  logic       fresh_parked;
+  logic       fresh_park;
+  logic       fresh_end;                    // the fresh state ends with a lookup parked
+  logic       fresh_hold;
 
   // REQUEST VECTOR
   // Slots woken by their own fill go first, because they hit. Every parked slot
@@ -85,7 +100,12 @@
   assign new_request    = cand_valid & ~cand_replay;
   assign replay_round   = |replay_request;
   assign fill_round     = |(cand_valid & cand_fill);
-  assign request        = fill_round ? (cand_valid & cand_fill) : replay_round ? replay_request : new_request;
+
+  // A pending win goes ahead of every replay. Pending ports are taken in the
+  // order of the pointer, and the pointers move as for any grant.
+  assign forced_request = cand_valid & win_pending;
+  assign forced_round   = |forced_request;
+  assign request        = forced_round ? forced_request : fill_round ? (cand_valid & cand_fill) : replay_round ? replay_request : new_request;
   assign pointer        = replay_round ? (holder_valid ? holder_port : replay_pointer) : new_pointer;
 
   // ROUND ROBIN FROM THE POINTER
@@ -112,7 +132,7 @@
   assign empty_slot     = tag_slot || write_slot;
   assign probe_open     = probe_slot && !fill_round;
   assign complete_grant = complete_valid && !tag_slot;
-  assign grant          = (complete_valid || tag_slot || (write_slot && !probe_open) || hold) ? 4'b0 : port_grant;
+  assign grant          = (complete_valid || tag_slot || (write_slot && !probe_open) || hold || fresh_hold) ? 4'b0 : port_grant;
   assign op_probe       = write_slot;
   assign walk_grant     = walk_valid && !complete_valid && !empty_slot && !hold && !port_granted;
 
@@ -142,6 +162,57 @@
     end
   end
 
+  // STARVATION CAP
+  // Only client grants count. A cycle that grants a tag update, a poison
+  // completion or nothing keeps every count, so a pending win waits for the
+  // next client grant and never takes the slot of a completion.
+  assign loss = cand_valid & ~grant & {4{|grant}};
+
+  always_ff @(posedge clk) begin
+    for (int p = 0; p < 4; p++) begin
+      if (!rst_n || !cand_valid[p] || grant[p]) begin
+        loss_count[p]  <= 3'd0;
+        win_pending[p] <= 1'b0;
+      end else if (loss[p]) begin
+        if (&loss_count[p])
+          win_pending[p] <= 1'b1;
+        else
+          loss_count[p] <= loss_count[p] + 3'd1;
+      end
+    end
+  end
+
+  // FRESH ENTRIES
+  // A forced grant can put a lookup ahead of the slots that a tag update has woken, so the tag
+  // pipeline keeps the way of a fresh entry reserved until no woken slot is presented. The cycle
+  // after a completion grant never clears, because the woken slots show only after it. A lookup
+  // that parked meanwhile may have been refused only for that way, so the clear wakes the
+  // parked slots. They reach the arbiter two cycles later, and no new request is granted until
+  // then, so none can take the way first.
+  assign fresh_clear = !fill_round && !empty_slot;
+  assign fresh_park  = res_valid && res_kind[1] && fresh_seen;
+  assign fresh_end   = fresh_clear && (fresh_parked || fresh_park);
+  assign fresh_hold  = (fresh_end || fresh_wake) && !forced_round && !fill_round && !replay_round;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fresh        <= 8'b0;
+      fresh_seen   <= 1'b0;
+      fresh_parked <= 1'b0;
+      fresh_wake   <= 1'b0;
+    end else begin
+      for (int e = 0; e < 8; e++) begin
+        if (complete_grant && !complete_error && (complete_entry == 3'(e)))
+          fresh[e] <= 1'b1;
+        else if (fresh_clear)
+          fresh[e] <= 1'b0;
+      end
+      fresh_seen   <= |fresh;
+      fresh_parked <= !fresh_clear && (fresh_parked || fresh_park);
+      fresh_wake   <= fresh_end;
+    end
+  end
+
   // POINTERS AND EMPTY SLOT STATE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -156,7 +227,9 @@
     end else begin
       if ((|grant) && !replay_round)
         new_pointer <= granted_port + 2'd1;
-      parked_grant <= {parked_grant[0], (|grant) && replay_round && !fill_round};
+      // A pending win can take a replay round for a new request, so the
+      // granted port's own candidate decides.
+      parked_grant <= {parked_grant[0], |(grant & cand_replay & ~cand_fill)};
       if (parked_grant[1] && res_valid) begin
         if (res_kind == 2'd2 && !holder_valid) begin
           holder_valid <= 1'b1;
diff -ruN a0/rtl/hmb_engine.sv eco1/rtl/hmb_engine.sv
--- a0/rtl/hmb_engine.sv
+++ eco1/rtl/hmb_engine.sv
@@ -393,6 +393,10 @@
   logic [1:0]        op_way;
   logic              op_error;
   logic              op_probe;
+  logic [7:0]        fresh;
+  logic              fresh_clear;
+  logic              fresh_wake;
+  logic              release_wake;
 
   hmb_arbiter u_arbiter (
     .clk            (clk),
@@ -433,9 +437,15 @@
     .op_entry       (op_entry),
     .op_way         (op_way),
     .op_error       (op_error),
-    .op_probe       (op_probe)
+    .op_probe       (op_probe),
+    .fresh          (fresh),
+    .fresh_clear    (fresh_clear),
+    .fresh_wake     (fresh_wake)
   );
 
+  // A lookup refused for a fresh entry parks, and the end of the fresh state wakes it.
+  assign wake = release_wake || fresh_wake;
+
   // TAG PIPELINE
   logic [7:0]        fill_valid;
   logic [7:0][12:0]  fill_line;
@@ -474,6 +484,10 @@
     .op_valid          (op_valid),
     .op_kind           (op_kind),
     .op_port           (op_port),
+    .op_probe          (op_probe),
+    .result_early      (result_early),
+    .result_pass       (result_pass),
+    .result_take       (result_take),
     .op_slot           (op_slot),
     .op_write          (op_write),
     .op_priority       (op_priority),
@@ -483,10 +497,8 @@
     .op_entry          (op_entry),
     .op_way            (op_way),
     .op_error          (op_error),
-    .op_probe          (op_probe),
-    .result_early      (result_early),
-    .result_pass       (result_pass),
-    .result_take       (result_take),
+    .fresh             (fresh),
+    .fresh_clear       (fresh_clear),
     .fill_valid        (fill_valid),
     .fill_line         (fill_line),
     .fill_way          (fill_way),
@@ -608,7 +620,7 @@
     .st_init_busy       (st_init_busy),
     .port_idle          (port_idle),
     .accept_en          (accept_en),
-    .wake               (wake),
+    .wake               (release_wake),
     .fill_valid         (fill_valid),
     .fill_line          (fill_line),
     .fill_way           (fill_way),
diff -ruN a0/rtl/hmb_tag_pipe.sv eco1/rtl/hmb_tag_pipe.sv
--- a0/rtl/hmb_tag_pipe.sv
+++ eco1/rtl/hmb_tag_pipe.sv
@@ -22,6 +22,8 @@
   input  logic            result_early,
   input  logic            result_pass,
   input  logic            result_take,
+  input  logic [7:0]      fresh,            // filled entries whose woken slots still wait
+  input  logic            fresh_clear,
 
   // FILL TABLE AND WRITE-BACK TRACKER
   input  logic [7:0]       fill_valid,
@@ -197,6 +199,11 @@
   assign hit = |hit_way;
 
   // FILL TABLE AND TRACKER MATCH
+  // A fresh entry keeps its way reserved, though its line is valid. A lookup that allocates the
+  // entry again overwrites its line and way, so kept_way then holds the way reserved, in every
+  // set, until the fresh state ends.
+  logic [7:0] fill_held;
+  logic [3:0] kept_way;
   logic [7:0] fill_match;
   logic [2:0] fill_match_entry;
   logic [3:0] reserved;
@@ -206,15 +213,17 @@
   logic       wb_full;
   logic [2:0] wb_free;
 
+  assign fill_held = fill_valid | fresh;
+
   always_comb begin
     fill_match_entry = 3'd0;
-    reserved         = 4'b0;
+    reserved         = kept_way;
     wb_match         = 1'b0;
     for (int e = 0; e < 8; e++) begin
       fill_match[e] = fill_valid[e] && (fill_line[e] == a_line);
       if (fill_match[e])
         fill_match_entry = 3'(e);
-      if (fill_valid[e] && (fill_line[e][5:0] == a_set))
+      if (fill_held[e] && (fill_line[e][5:0] == a_set))
         reserved[fill_way[e]] = 1'b1;
       if (wb_valid[e] && (wb_line[e] == a_line))
         wb_match = 1'b1;
@@ -406,6 +415,13 @@
   end
 
   always_ff @(posedge clk) begin
+    if (!rst_n || fresh_clear)
+      kept_way <= 4'b0;
+    else if (fill_alloc_valid && fresh[fill_free])
+      kept_way[fill_way[fill_free]] <= 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n)
       plru_bits <= '0;
     else if (client_op && hit_taken)
diff -ruN a0/tb/hmb_arbiter_monitor.sv eco1/tb/hmb_arbiter_monitor.sv
--- a0/tb/hmb_arbiter_monitor.sv
+++ eco1/tb/hmb_arbiter_monitor.sv
@@ -0,0 +1,117 @@
+// Reference of the B0 starvation cap at the arbiter's boundary, bound into hmb_arbiter.
+module hmb_arbiter_monitor (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [3:0] cand_valid,
+  input logic [3:0] cand_replay,
+  input logic [3:0] cand_fill,
+  input logic [3:0] grant,
+  input logic       complete_valid,
+  input logic [1:0] pointer                             // where the round-robin of the cycle starts
+);
+  import hmb_tb_pkg::*;
+  import hmb_eco_tests_pkg::*;
+
+  int losses [4] = '{default: 0};                       // client grants to other ports in a row
+  bit pending [4] = '{default: 0};
+
+  initial
+    arbiter_monitored = 1;
+
+  function automatic int first_from(bit [3:0] ports, int start);
+    for (int i = 0; i < 4; i++)
+      if (ports[(start + i) % 4])
+        return (start + i) % 4;
+    return -1;
+  endfunction
+
+  // Inputs are read before the edge, as the arbiter's own flops read them. The pointer is the
+  // arbiter's own, so its movement is left to the A0 bench and the replay rounds of the B0 tests.
+  always @(posedge clk) begin
+    bit [3:0] fills;
+    bit [3:0] replays;
+    bit [3:0] waiting;
+    bit client;
+    int expected;
+    int winner;
+
+    // CORE RESET
+    if (!rst_n) begin
+      for (int port = 0; port < 4; port++) begin
+        if (checks_on && pending[port])
+          note_arbiter_case("core reset with a win pending");
+        losses[port] = 0;
+        pending[port] = 0;
+      end
+    end else begin
+
+      // CHOICE OF PORT
+      fills = cand_valid & cand_fill;
+      replays = cand_valid & cand_replay;
+      client = grant != 0;
+      for (int port = 0; port < 4; port++)
+        waiting[port] = pending[port] && cand_valid[port];
+      winner = first_from(grant, 0);
+      if (trace && (client || complete_valid))
+        $display("%0d arbiter: requests 0x%h, fill-woken 0x%h, replays 0x%h, pending 0x%h, pointer %0d, grant 0x%h, completion %0d",
+                 cycle, cand_valid, fills, replays, waiting, pointer, grant, complete_valid);
+      if (waiting != 0 && complete_valid && checks_on)
+        note_arbiter_case("win pending while a completion is ready");
+      if (client) begin
+        expected = first_from(waiting != 0 ? waiting : fills != 0 ? fills : replays != 0 ? replays : cand_valid, int'(pointer));
+        if (checks_on && grant != 4'(1 << expected))
+          fail($sformatf("arbiter granted 0x%h, expected port %0d (requests 0x%h, fill-woken 0x%h, replays 0x%h, pending 0x%h, pointer %0d)",
+                         grant, expected, cand_valid, fills, replays, waiting, pointer));
+        if (checks_on && waiting[winner]) begin
+          forced_t item;
+          item.at = cycle;
+          item.port = winner;
+          item.pointer = int'(pointer);
+          item.replay_round = replays != 0;
+          item.waiting = waiting;
+          forced_grants.push_back(item);
+          if (replays != 0)
+            note_arbiter_case($sformatf("forced grant in a replay round starting at port %0d", pointer));
+          else
+            note_arbiter_case($sformatf("forced grant among new requests starting at port %0d", pointer));
+          if ($countones(waiting) > 1 && replays != 0)
+            note_arbiter_case("two wins pending in a replay round");
+          else if ($countones(waiting) > 1)
+            note_arbiter_case("two wins pending among new requests");
+        end
+      end
+
+      // LOSS COUNTS
+      for (int port = 0; port < 4; port++) begin
+        if (!cand_valid[port] || grant[port]) begin
+          losses[port] = 0;
+          pending[port] = 0;
+        end else if (client) begin
+          losses[port]++;
+          if (losses[port] == 8) begin
+            pending[port] = 1;
+            if (checks_on)
+              note_arbiter_case("eighth loss in a row");
+          end
+          if (losses[port] > longest_losses)
+            longest_losses = losses[port];
+          if (checks_on && losses[port] > GRANT_BOUND)
+            fail($sformatf("port %0d has seen %0d client grants to other ports while it requests, the bound is %0d",
+                           port, losses[port], GRANT_BOUND));
+        end
+      end
+    end
+  end
+
+endmodule
+
+bind hmb_arbiter hmb_arbiter_monitor arbiter_monitor (
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .cand_valid     (cand_valid),
+  .cand_replay    (cand_replay),
+  .cand_fill      (cand_fill),
+  .grant          (grant),
+  .complete_valid (complete_valid),
+  .pointer        (pointer)
+);
diff -ruN a0/tb/hmb_eco_tests.sv eco1/tb/hmb_eco_tests.sv
--- a0/tb/hmb_eco_tests.sv
+++ eco1/tb/hmb_eco_tests.sv
@@ -0,0 +1,634 @@
+// B0 directed tests of the hmb_engine testbench.
+package hmb_eco_tests_pkg;
+  import hmb_tb_pkg::*;
+  import hmb_tests_pkg::*;
+
+  // ARBITER MONITOR RECORDS
+  // Filled by hmb_arbiter_monitor in a build that binds it into the arbiter, and empty otherwise.
+  localparam int GRANT_BOUND = 10;                      // client grants to other ports before a port's own
+  bit arbiter_monitored = 0;
+  int longest_losses = 0;
+  typedef struct { longint unsigned at; int port; int pointer; bit replay_round; bit [3:0] waiting; } forced_t;
+  forced_t forced_grants [$];
+  int unsigned arbiter_cases [string];
+
+  function automatic void note_arbiter_case(string name);
+    if (arbiter_cases.exists(name))
+      arbiter_cases[name]++;
+    else
+      arbiter_cases[name] = 1;
+  endfunction
+
+  class hmb_eco_tests extends hmb_tests;
+
+    function new(virtual hmb_tb_if bus);
+      super.new(bus);
+    endfunction
+
+    task run_more(string test);
+      case (test)
+        "eco1": begin
+          start_engine(64'h0000_0000_1100_0000);
+          test_eco1();
+        end
+        "eco": begin
+          if (!ports_closed)
+            disable_engine("drain before the B0 tests");
+          start_engine(64'h0000_0000_2200_0000);
+          test_eco1();
+        end
+        default: super.run_more(test);
+      endcase
+    endtask
+
+    // COVERAGE
+    bit covered [string];
+
+    function void mark_case(string name);
+      covered[name] = 1;
+    endfunction
+
+    function void expect_covered(string names [$], string what);
+      foreach (names[i])
+        if (!covered.exists(names[i]))
+          fail($sformatf("%s: the case \"%s\" was never reached", what, names[i]));
+    endfunction
+
+    // Returns at the given clk edge. Edge k is the rising edge at which a process woken by it reads
+    // cycle as k.
+    task to_edge(longint unsigned at);
+      if (cycle > at)
+        fail($sformatf("bench timing: edge %0d asked for at edge %0d", at, cycle));
+      while (cycle < at)
+        @(posedge bus.clk);
+    endtask
+
+    // RESPONSE EDGES
+    // The handshake edge of every response, by port. rsp_ready is held high in the B0 tests, so a
+    // hit granted at edge g is taken at edge g + 5.
+    localparam int HIT_EDGES = 5;
+    longint unsigned response_log [PORTS][$];
+    bit logging_responses = 0;
+
+    task log_responses();
+      longint unsigned last [PORTS];
+      for (int port = 0; port < PORTS; port++)
+        last[port] = last_response_cycle[port];
+      logging_responses = 1;
+      forever begin
+        @(negedge bus.clk);
+        for (int port = 0; port < PORTS; port++)
+          if (last_response_cycle[port] != last[port]) begin
+            last[port] = last_response_cycle[port];
+            response_log[port].push_back(last[port]);
+          end
+      end
+    endtask
+
+    // REPLAY ROUND
+    // Ports 1 to 3 each read four lines that miss, so each has four slots waiting on four fills. The
+    // host holds the read data until all four bursts are ready and then sends them beat by beat in
+    // turn, so the four completions follow one another and release twelve replays at once. Every
+    // replay, and every read of port 0, hits, so each client grant of the round shows at its port.
+    localparam int ROUND_LINES = 4;
+    localparam int ROUND_LATENCY = 20;
+    typedef enum int {ROUND_READ, ROUND_WRITE, ROUND_COMPLETION, ROUND_RESET} round_kind_t;
+    typedef struct { longint unsigned at; int port; string label; } grant_t;
+    typedef struct { int port; bit replay; longint unsigned from; longint unsigned through; bit loose; int variant; } span_t;
+
+    int round_lines [ROUND_LINES];
+    int home_line;                                        // resident line that port 0 reads
+    int priority_lines [6];                               // four ways of one set, another set, a parked read
+    int completion_line;                                  // fill that completes during the round
+    int release_to_grant = 0;                             // release of the data to the first replay grant
+    grant_t round_grants [$];
+    span_t round_spans [$];
+    longint unsigned reading_completions [$];             // completion grant in each reading of the round, or 0
+    bit completion_while_pending = 0;
+
+    function void add_grant(longint unsigned response, int port, string label);
+      grant_t item;
+      item.at = response - HIT_EDGES;
+      item.port = port;
+      item.label = label;
+      round_grants.push_back(item);
+    endfunction
+
+    // A loose span may also start one edge later, since the cycle in which a slot held back by an older
+    // one of its line, or woken by a completion, first requests is left to the design.
+    function void add_span(int port, bit replay, longint unsigned from, longint unsigned through, bit loose = 0, int variant = -1);
+      span_t item;
+      item.port = port;
+      item.replay = replay;
+      item.from = from;
+      item.through = through;
+      item.loose = loose;
+      item.variant = variant;
+      round_spans.push_back(item);
+    endfunction
+
+    function int first_from(bit [3:0] ports, int pointer);
+      for (int i = 0; i < PORTS; i++)
+        if (ports[(pointer + i) % PORTS])
+          return (pointer + i) % PORTS;
+      return -1;
+    endfunction
+
+    // Replays the round's client grants through the starvation cap with the round starting at the given
+    // port. No parked slot replays in the round, so nothing moves the start. Only a port that requests
+    // alone is granted without a replay, so the new-request pointer does not matter.
+    function bit round_agrees(int start, span_t spans [$], longint unsigned completion_at, output string order, output bit pending_at_completion);
+      int losses [PORTS] = '{default: 0};
+      bit pending [PORTS] = '{default: 0};
+      order = "";
+      pending_at_completion = 0;
+      for (longint unsigned at = spans[0].from; at <= round_grants[round_grants.size() - 1].at; at++) begin
+        bit [3:0] requesting = '0;
+        bit [3:0] replays = '0;
+        bit [3:0] waiting = '0;
+        int winner = -1;
+        int expected;
+        foreach (spans[i])
+          if (spans[i].from <= at && at <= spans[i].through) begin
+            requesting[spans[i].port] = 1;
+            replays[spans[i].port] |= spans[i].replay;
+          end
+        foreach (round_grants[i])
+          if (round_grants[i].at == at)
+            winner = round_grants[i].port;
+        if (at == completion_at && pending[0] && requesting[0])
+          pending_at_completion = 1;
+        if (winner < 0) begin
+          for (int port = 0; port < PORTS; port++)
+            if (!requesting[port]) begin
+              losses[port] = 0;
+              pending[port] = 0;
+            end
+          continue;
+        end
+        for (int port = 0; port < PORTS; port++)
+          waiting[port] = pending[port] && requesting[port];
+        expected = first_from(waiting != 0 ? waiting : replays != 0 ? replays : requesting, start);
+        order = {order, $sformatf("%0d", winner)};
+        if (winner != expected) begin
+          order = {order, $sformatf(" (expected %0d)", expected)};
+          return 0;
+        end
+        for (int port = 0; port < PORTS; port++) begin
+          if (!requesting[port] || port == winner) begin
+            losses[port] = 0;
+            pending[port] = 0;
+          end else begin
+            losses[port]++;
+            if (losses[port] == 8)
+              pending[port] = 1;
+          end
+        end
+      end
+      return 1;
+    endfunction
+
+    // Which starting ports explain the round, in any of its readings and with each loose span starting
+    // at either edge. A start that does not is shown with its first mismatch.
+    function bit [3:0] round_starts(output string text);
+      bit [3:0] starts = '0;
+      text = "";
+      completion_while_pending = 0;
+      if (reading_completions.size() == 0)
+        reading_completions.push_back(0);
+      foreach (reading_completions[variant]) begin
+        span_t spans [$];
+        int loose [$];
+        foreach (round_spans[i])
+          if (round_spans[i].variant < 0 || round_spans[i].variant == variant)
+            spans.push_back(round_spans[i]);
+        foreach (spans[i])
+          if (spans[i].loose)
+            loose.push_back(i);
+        for (int choice = 0; choice < (1 << loose.size()); choice++) begin
+          span_t shifted [$] = spans;
+          foreach (loose[k])
+            if (choice[k])
+              shifted[loose[k]].from++;
+          shifted.sort(item) with (item.from);
+          for (int start = 0; start < PORTS; start++) begin
+            string order;
+            bit pending_at_completion;
+            if (round_agrees(start, shifted, reading_completions[variant], order, pending_at_completion)) begin
+              starts[start] = 1;
+              completion_while_pending |= pending_at_completion;
+            end else begin
+              text = {text, $sformatf("\n  reading %0d, slot choice %0d, round from port %0d: %s", variant, choice, start, order)};
+            end
+          end
+        end
+      end
+      return starts;
+    endfunction
+
+    // Client grants in [from, to] and the position of the grant at edge at among them.
+    function int grant_number(longint unsigned from, longint unsigned at);
+      int number = 0;
+      foreach (round_grants[i])
+        if (round_grants[i].at >= from && round_grants[i].at <= at)
+          number++;
+      return number;
+    endfunction
+
+    // ROUND START
+    // After a core reset a replay round starts at port 0. Port j takes the replay priority when its
+    // parked read parks again, and hands it on when the read passes T, which moves the start to port
+    // j + 1. The read parks because slow fills reserve the four ways of its set, parks again when a
+    // fill of another set completes, and passes T when the first of the slow fills completes.
+    task move_round_start(int port, string what);
+      int holder = (port + PORTS - 1) % PORTS;
+      int others [$];
+      longint unsigned reads_before = ar_count;
+      longint unsigned waited_from = cycle;
+      if (port == 0)
+        return;
+      for (int other = 0; other < PORTS; other++)
+        if (other != holder)
+          others.push_back(other);
+      host_reorder = 1;
+      for (int way = 0; way < 4; way++)
+        read_latency_of_line[priority_lines[way]] = 120;
+      read_latency_of_line[priority_lines[4]] = 40;
+      read_latency_of_line[priority_lines[5]] = 20;
+      for (int i = 0; i < 5; i++)
+        send(others[i / 2], 0, entry_address(priority_lines[i], 1));
+      while (ar_count < reads_before + 5) begin
+        @(posedge bus.clk);
+        if (cycle > waited_from + 5000)
+          fail({what, ": the fills that reserve a set were not issued"});
+      end
+      send(holder, 0, entry_address(priority_lines[5], 1));
+      wait_clients({what, ", replay priority"});
+      read_latency_of_line.delete();
+      host_reorder = 0;
+    endtask
+
+    // One round, from a core reset so that the pointers and the cache start as after reset.
+    task replay_round(round_kind_t kind, int round_start_port, bit home_early, int completion_delay, string what,
+                      output int pointer, output int home_number, output bit early_start);
+      longint unsigned reads_before;
+      longint unsigned waited_from;
+      longint unsigned release_at;
+      longint unsigned home_accepted = 0;
+      longint unsigned first_replay = '1;
+      int logged [PORTS];
+      int port_requests = 0;
+      bit calibrating = release_to_grant == 0;
+      longint unsigned round_start;
+      bit [3:0] pointers;
+      string text;
+      pointer = -1;
+      home_number = 0;
+      early_start = 0;
+
+      pulse_core_reset(4);
+      wait_status(32'h7, 32'h1, {what, ", active after the core reset"});
+      host_fast();
+      host_read_latency_min = ROUND_LATENCY;
+      host_read_latency_max = ROUND_LATENCY;
+      send(0, 0, entry_address(home_line, 3));
+      wait_clients({what, ", port 0's line"});
+      move_round_start(round_start_port, what);
+      for (int port = 0; port < PORTS; port++)
+        logged[port] = response_log[port].size();
+
+      // the round's fills, with their read data held back
+      host_r_valid_percent = 0;
+      host_interleave = 1;
+      host_rotate = 1;
+      reads_before = ar_count;
+      waited_from = cycle;
+      if (kind == ROUND_COMPLETION)
+        read_latency_of_line[completion_line] = ROUND_LATENCY + completion_delay;
+      if (kind == ROUND_WRITE) begin
+        send(0, 1, entry_address(round_lines[0], 9), random64(), 8'hFF);
+        send(0, 0, entry_address(round_lines[0], 9));
+        port_requests += 2;
+      end
+      for (int index = 0; index < ROUND_LINES; index++)
+        for (int port = 1; port < PORTS; port++)
+          send(port, 0, entry_address(kind == ROUND_COMPLETION && port == 1 && index == ROUND_LINES - 1 ? completion_line : round_lines[index],
+                                      4 * port + index));
+      while (ar_count < reads_before + ROUND_LINES + (kind == ROUND_COMPLETION ? 1 : 0)) begin
+        @(posedge bus.clk);
+        if (cycle > waited_from + 5000)
+          fail({what, ": the round's fills were not issued"});
+      end
+      wait_cycles(ROUND_LATENCY + 4);
+
+      // release, with port 0's read presented so that it requests from the edge before the first replay grant
+      @(negedge bus.clk);
+      release_at = cycle;
+      host_r_valid_percent = 100;
+      if (kind != ROUND_WRITE && release_to_grant != 0) begin
+        while (cycle < release_at + release_to_grant - 3 - (home_early ? 4 : 0))
+          @(negedge bus.clk);
+        send(0, 0, entry_address(home_line, 7));
+        port_requests++;
+      end
+      if (kind == ROUND_RESET) begin
+        to_edge(release_at + release_to_grant + 8 - 3);
+        pulse_core_reset(4);
+        wait_status(32'h7, 32'h1, {what, ", active after the core reset"});
+      end
+      wait_clients(what);
+      wait_host(what);
+      host_r_valid_percent = 100;
+      host_interleave = 0;
+      host_rotate = 0;
+      read_latency_of_line.delete();
+      if (kind == ROUND_RESET)
+        return;
+      if (calibrating) begin
+        send(0, 0, entry_address(home_line, 7));
+        port_requests++;
+        wait_clients(what);
+      end
+
+      // client grants from the responses
+      round_grants.delete();
+      round_spans.delete();
+      reading_completions.delete();
+      for (int port = 1; port < PORTS; port++) begin
+        if (response_log[port].size() != logged[port] + ROUND_LINES)
+          fail($sformatf("%s: port %0d gave %0d responses, expected %0d", what, port, response_log[port].size() - logged[port], ROUND_LINES));
+        for (int index = 0; index < ROUND_LINES; index++) begin
+          longint unsigned response = response_log[port][logged[port] + index];
+          add_grant(response, port, kind == ROUND_COMPLETION && port == 1 && index == ROUND_LINES - 1 ? "replay after the completion" : "replay");
+          if (kind == ROUND_COMPLETION && port == 1 && index == ROUND_LINES - 1)
+            continue;
+          if (response - HIT_EDGES < first_replay)
+            first_replay = response - HIT_EDGES;
+        end
+      end
+      if (response_log[0].size() != logged[0] + port_requests)
+        fail($sformatf("%s: port 0 gave %0d responses, expected %0d", what, response_log[0].size() - logged[0], port_requests));
+      if (calibrating) begin
+        release_to_grant = int'(first_replay - release_at);
+        $display("replay round: first replay granted %0d edges after the read data is released", release_to_grant);
+      end else if (kind == ROUND_READ && first_replay != release_at + release_to_grant) begin
+        fail($sformatf("%s: first replay granted %0d edges after the release, %0d before", what, first_replay - release_at, release_to_grant));
+      end
+      round_start = kind == ROUND_COMPLETION ? first_replay : release_at + release_to_grant;
+      for (int port = 1; port < PORTS; port++) begin
+        longint unsigned last = 0;
+        foreach (round_grants[i])
+          if (round_grants[i].port == port && round_grants[i].at > last && round_grants[i].label == "replay")
+            last = round_grants[i].at;
+        add_span(port, 1, round_start, last);
+      end
+      case (kind)
+        ROUND_READ: begin
+          longint unsigned response = response_log[0][logged[0]];
+          home_accepted = response - last_latency[0];
+          if (!calibrating) begin
+            add_grant(response, 0, "read");
+            add_span(0, 0, home_accepted + 1, response - HIT_EDGES);
+          end
+        end
+        ROUND_WRITE: begin
+          longint unsigned written = response_log[0][logged[0]] - HIT_EDGES;
+          longint unsigned read = response_log[0][logged[0] + 1] - HIT_EDGES;
+          add_grant(written + HIT_EDGES, 0, "write");
+          add_grant(read + HIT_EDGES, 0, "read");
+          add_span(0, 1, round_start, written);
+          add_span(0, 0, written + 2, read, 1);
+          if (read <= written + 1)
+            fail($sformatf("%s: port 0's read was granted at edge %0d, before its write passed T at edge %0d", what, read, written + 1));
+        end
+        ROUND_COMPLETION: begin
+          // The completion is granted at one of the edges without a client grant, or before the round.
+          longint unsigned completed = response_log[1][logged[1] + ROUND_LINES - 1] - HIT_EDGES;
+          longint unsigned response = response_log[0][logged[0]];
+          add_grant(response, 0, "read");
+          home_accepted = response - last_latency[0];
+          add_span(0, 0, home_accepted + 1, response - HIT_EDGES);
+          reading_completions.push_back(0);
+          add_span(1, 1, round_start, completed, 0, 0);
+          for (longint unsigned at = round_start; at < completed; at++)
+            if (grant_number(at, at) == 0) begin
+              add_span(1, 1, at + 2, completed, 1, reading_completions.size());
+              reading_completions.push_back(at);
+            end
+        end
+        default: ;
+      endcase
+      round_grants.sort(item) with (item.at);
+      for (int i = 1; i < round_grants.size(); i++)
+        if (round_grants[i].at == round_grants[i - 1].at)
+          fail($sformatf("%s: ports %0d and %0d granted at one edge %0d", what, round_grants[i - 1].port, round_grants[i].port, round_grants[i].at));
+
+      // the round against the starvation cap
+      pointers = round_starts(text);
+      foreach (round_grants[i])
+        text = {text, $sformatf("\n  grant at edge %0d: port %0d %s", round_grants[i].at, round_grants[i].port, round_grants[i].label)};
+      foreach (round_spans[i]) begin
+        string candidate = "a new request";
+        string later = "";
+        if (round_spans[i].replay)
+          candidate = "a replay";
+        if (round_spans[i].loose)
+          later = " or the edge after";
+        text = {text, $sformatf("\n  port %0d requests with %s from edge %0d%s to %0d, reading %0d", round_spans[i].port,
+                                candidate, round_spans[i].from, later, round_spans[i].through, round_spans[i].variant)};
+      end
+      foreach (reading_completions[variant])
+        text = {text, $sformatf("\n  reading %0d: completion granted at edge %0d", variant, reading_completions[variant])};
+      if (pointers == 0)
+        fail($sformatf("%s: no start of the round explains its grants:%s", what, text));
+      if ($countones(pointers) == 1)
+        pointer = first_from(pointers, 0);
+      if (kind == ROUND_READ && !calibrating) begin
+        longint unsigned home_grant = response_log[0][logged[0]] - HIT_EDGES;
+        early_start = home_accepted + 1 <= first_replay;
+        home_number = grant_number(home_accepted + 1, home_grant);
+      end
+      if (kind == ROUND_WRITE)
+        home_number = grant_number(round_start, response_log[0][logged[0]] - HIT_EDGES);
+      if (trace)
+        $display("%0d %s: starts 0x%h, port 0 grant %0d:%s", cycle, what, pointers, home_number, text);
+    endtask
+
+    // PARKED STORM
+    // Ports 0 and 2 fill six entries of the fill table with slow fills, and ports 1 and 3 one each,
+    // so that three more reads from each of ports 1 and 3 park on the full table. Each completion of
+    // the two short fills wakes them, and they replay and park again while ports 0 and 2 present a hit
+    // each, accepted in one cycle. The replays that park show at no port, so only the monitored build
+    // checks this case grant by grant.
+    int storm_lines [6];                                  // slow fills of ports 0 and 2
+    int short_lines [2];                                  // fills of ports 1 and 3 that free entries
+    int parked_lines [6];
+    int storm_home [2];                                   // resident lines of ports 0 and 2
+    int storm_offset = -1;                                // from the first short fill's address to the storm
+
+    task parked_storm(int offset, string what, output longint unsigned first_replay);
+      longint unsigned reads_before;
+      longint unsigned waited_from;
+      longint unsigned short_request = 0;
+      int logged = response_log[1].size();
+      pulse_core_reset(4);
+      wait_status(32'h7, 32'h1, {what, ", active after the core reset"});
+      host_fast();
+      send(0, 0, entry_address(storm_home[0], 1));
+      send(2, 0, entry_address(storm_home[1], 2));
+      wait_clients({what, ", resident lines"});
+
+      // a full fill table, then parked reads
+      host_read_latency_min = 200;
+      host_read_latency_max = 200;
+      host_reorder = 1;
+      foreach (parked_lines[i])
+        read_latency_of_line[parked_lines[i]] = 30;
+      read_latency_of_line[short_lines[0]] = 80;
+      read_latency_of_line[short_lines[1]] = 86;
+      reads_before = ar_count;
+      waited_from = cycle;
+      for (int i = 0; i < 3; i++) begin
+        send(0, 0, entry_address(storm_lines[i], i));
+        send(2, 0, entry_address(storm_lines[3 + i], i));
+      end
+      send(1, 0, entry_address(short_lines[0], 4));
+      send(3, 0, entry_address(short_lines[1], 5));
+      while (ar_count < reads_before + 8) begin
+        @(negedge bus.clk);
+        if (short_request == 0 && ars_of(short_lines[0]) != 0)
+          short_request = cycle;
+        if (cycle > waited_from + 5000)
+          fail({what, ": the fill table did not fill"});
+      end
+      if (short_request == 0)
+        short_request = cycle;
+      for (int i = 0; i < 3; i++) begin
+        send(1, 0, entry_address(parked_lines[i], 8 + i));
+        send(3, 0, entry_address(parked_lines[3 + i], 8 + i));
+      end
+
+      // ports 0 and 2 present their hits in one cycle
+      if (offset >= 0) begin
+        while (cycle < short_request + offset)
+          @(negedge bus.clk);
+        send(0, 0, entry_address(storm_home[0], 9));
+        send(2, 0, entry_address(storm_home[1], 10));
+      end
+      wait_clients(what);
+      wait_host(what);
+      read_latency_of_line.delete();
+      host_fast();
+
+      // the first replay of the short fill's read shows at port 1
+      first_replay = response_log[1][logged] - HIT_EDGES - short_request;
+    endtask
+
+    // B0 STARVATION CAP
+    task test_eco1();
+      int pointer;
+      int home_number;
+      bit early_start;
+      client_valid_percent = 100;
+      client_ready_percent = 100;
+      fork
+        log_responses();
+      join_none
+      wait (logging_responses);
+      home_line = line_in_set(5, 61);
+      completion_line = line_in_set(6, 62);
+      for (int index = 0; index < ROUND_LINES; index++)
+        round_lines[index] = line_in_set(10 + index, 60);
+      for (int way = 0; way < 4; way++)
+        priority_lines[way] = line_in_set(24, 64 + way);
+      priority_lines[4] = line_in_set(25, 64);
+      priority_lines[5] = line_in_set(24, 68);
+
+      // the round alone, to find its first replay grant
+      replay_round(ROUND_READ, 0, 0, 0, "replay round without port 0", pointer, home_number, early_start);
+
+      // port 0's read against twelve replays, with the round starting at each port
+      for (int start = 0; start < PORTS; start++) begin
+        replay_round(ROUND_READ, start, 0, 0, $sformatf("port 0 read against a replay round from port %0d", start),
+                     pointer, home_number, early_start);
+        if (!early_start)
+          fail($sformatf("replay round from port %0d: port 0 did not request from the start of the round", start));
+        if (pointer != start)
+          fail($sformatf("replay round set to start at port %0d started at port %0d", start, pointer));
+        if (home_number != (start == 1 ? 10 : 9))
+          fail($sformatf("replay round from port %0d: port 0's read was client grant %0d, expected %0d",
+                         start, home_number, start == 1 ? 10 : 9));
+        $display("replay round from port %0d: port 0's read was client grant %0d", start, home_number);
+      end
+
+      // port 0 starting four edges earlier, still inside the completions
+      replay_round(ROUND_READ, 0, 1, 0, "port 0 read presented during the completions", pointer, home_number, early_start);
+
+      // a write replay of port 0 with a younger read of its line
+      for (int start = 0; start < PORTS; start++) begin
+        replay_round(ROUND_WRITE, start, 0, 0, $sformatf("port 0 write and read of one line in a replay round from port %0d", start),
+                     pointer, home_number, early_start);
+        if (pointer != start)
+          fail($sformatf("replay round set to start at port %0d started at port %0d", start, pointer));
+        $display("replay round from port %0d: port 0's write was client grant %0d", start, home_number);
+      end
+
+      // a completion ready while port 0's win is pending
+      for (int delay = 30; delay <= 60; delay++) begin
+        replay_round(ROUND_COMPLETION, 0, 0, delay, $sformatf("completion %0d edges late during a replay round", delay),
+                     pointer, home_number, early_start);
+        if (completion_while_pending)
+          mark_case("completion ready while port 0's win is pending");
+      end
+      expect_covered('{"completion ready while port 0's win is pending"}, "starvation cap");
+
+      // a core reset while port 0's win is pending, then a round as before
+      replay_round(ROUND_RESET, 0, 0, 0, "core reset with port 0's win pending", pointer, home_number, early_start);
+      replay_round(ROUND_READ, 0, 0, 0, "replay round after a core reset", pointer, home_number, early_start);
+      if (pointer != 0 || home_number != 9)
+        fail($sformatf("replay round after a core reset with a win pending: round from port %0d, port 0's read grant %0d", pointer, home_number));
+
+      // ports 0 and 2 start in one cycle against parked replays
+      foreach (storm_lines[i])
+        storm_lines[i] = line_in_set(30 + i, 70);
+      foreach (short_lines[i])
+        short_lines[i] = line_in_set(40 + i, 70);
+      foreach (parked_lines[i])
+        parked_lines[i] = line_in_set(44 + i, 70);
+      storm_home[0] = line_in_set(52, 70);
+      storm_home[1] = line_in_set(53, 70);
+      begin
+        longint unsigned first_replay;
+        parked_storm(-1, "parked storm without ports 0 and 2", first_replay);
+        for (int offset = -6; offset <= 2; offset++) begin
+          int forced_before = forced_grants.size();
+          longint unsigned start = first_replay + offset;
+          parked_storm(int'(start), $sformatf("ports 0 and 2 against parked replays, %0d edges from the first", offset), first_replay);
+          for (int i = forced_before; i + 1 < forced_grants.size(); i++)
+            if (forced_grants[i].replay_round && forced_grants[i].waiting == 4'b0101 && forced_grants[i + 1].replay_round
+                && forced_grants[i + 1].port == 2 - forced_grants[i].port)
+              mark_case("ports 0 and 2 pending together in a replay round");
+        end
+      end
+
+      // exact cases, where the arbiter is watched
+      if (arbiter_monitored) begin
+        string names [$] = '{"eighth loss in a row", "two wins pending in a replay round", "win pending while a completion is ready",
+                             "core reset with a win pending"};
+        expect_covered('{"ports 0 and 2 pending together in a replay round"}, "starvation cap");
+        for (int port = 0; port < PORTS; port++)
+          names.push_back($sformatf("forced grant in a replay round starting at port %0d", port));
+        foreach (names[i])
+          if (!arbiter_cases.exists(names[i]))
+            fail($sformatf("starvation cap: the arbiter never reached the case \"%s\"", names[i]));
+        foreach (arbiter_cases[name])
+          $display("arbiter case %s: %0d", name, arbiter_cases[name]);
+        $display("arbiter: longest run of losses %0d client grants", longest_losses);
+      end
+      host_fast();
+      finish_run("starvation cap");
+    endtask
+
+  endclass
+
+endpackage
diff -ruN a0/tb/hmb_engine_tb.sv eco1/tb/hmb_engine_tb.sv
--- a0/tb/hmb_engine_tb.sv
+++ eco1/tb/hmb_engine_tb.sv
@@ -2,6 +2,7 @@
 module hmb_engine_tb;
   import hmb_tb_pkg::*;
   import hmb_tests_pkg::*;
+  import hmb_eco_tests_pkg::*;
 
   hmb_tb_if bus ();
 
@@ -479,7 +480,7 @@
 
   // MAIN
   initial begin
-    hmb_tests tests = new(bus);
+    hmb_eco_tests tests = new(bus);
     tests.run();
     $finish;
   end
diff -ruN a0/tb/hmb_host_model.sv eco1/tb/hmb_host_model.sv
--- a0/tb/hmb_host_model.sv
+++ eco1/tb/hmb_host_model.sv
@@ -68,6 +68,7 @@
   write_burst_t answers [$];                            // waiting for their write response
   write_beat_t early_beats [$];                         // W beats ahead of their AW handshake
   int r_current = -1;                                   // ID whose burst the R channel is in
+  int rotated_id = 7;                                   // ID of the latest beat, for host_rotate
   bit ar_presented = 0;
   bit aw_presented = 0;
   int unsigned ar_epoch = 0;
@@ -142,6 +143,13 @@
         ready.push_back(i);
     if (ready.size() == 0)
       return -1;
+    if (host_rotate) begin
+      int best = ready[0];
+      foreach (ready[k])
+        if (((int'(reads[ready[k]].id) - rotated_id + 7) % 8) < ((int'(reads[best].id) - rotated_id + 7) % 8))
+          best = ready[k];
+      return best;
+    end
     if (host_reverse)
       return newest_read(ready);
     if (!host_reorder)
@@ -302,6 +310,7 @@
           if (response != 2'b00)
             reads[index].response_error = 1;
           r_current = int'(burst.id);
+          rotated_id = int'(burst.id);
           rvalid <= 1;
           rid <= burst.id;
           rdata <= beat;
diff -ruN a0/tb/hmb_tb_pkg.sv eco1/tb/hmb_tb_pkg.sv
--- a0/tb/hmb_tb_pkg.sv
+++ eco1/tb/hmb_tb_pkg.sv
@@ -107,6 +107,7 @@
   bit host_reverse = 0;                                 // the newest ready burst answered first
   int unsigned host_reverse_wait = 0;                   // a burst ready for this long goes first, 0 for no limit
   bit host_interleave = 0;                              // read beats of different IDs mixed
+  bit host_rotate = 0;                                  // ready read bursts take turns beat by beat, by ID
   bit host_w_before_aw = 0;                             // WREADY may rise before the AW handshake
   int host_w_budget = -1;                               // W beats still to accept, -1 for no limit
   int host_w_hold_beat = -1;                            // WREADY low while the next W beat is this beat of its burst
diff -ruN a0/tb/hmb_tests.sv eco1/tb/hmb_tests.sv
--- a0/tb/hmb_tests.sv
+++ eco1/tb/hmb_tests.sv
@@ -2118,6 +2118,11 @@
       finish_run("write-back tracker traffic");
     endtask
 
+    // Tests of a later stepping, in a class that extends this one.
+    virtual task run_more(string test);
+      fail($sformatf("unknown test %s", test));
+    endtask
+
     // RUN
     task run();
       string test = "latency";
@@ -2160,7 +2165,7 @@
           start_engine(64'h0000_0000_0010_0000);
           test_tracker();
         end
-        default: fail($sformatf("unknown test %s", test));
+        default: run_more(test);
       endcase
 
       // tests that follow the main one in its run
@@ -2171,6 +2176,10 @@
       if (!failed && $test$plusargs("tracker") && test != "tracker")
         test_tracker();
 
+      // B0 tests after the A0 one (+eco)
+      if (!failed && $test$plusargs("eco"))
+        run_more("eco");
+
       if (!failed) begin
         $display("accesses: %0d reads, %0d writes, %0d errors; host: %0d fills (%0d failed), %0d write bursts; %0d cycles",
                  read_responses, write_responses, error_responses, fill_count, fills_failed, wlast_count, cycle);
diff -ruN a0/tb/tb.mk eco1/tb/tb.mk
--- a0/tb/tb.mk
+++ eco1/tb/tb.mk
@@ -5,18 +5,21 @@
 TB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
 TB_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
 TB_MODELS := $(wildcard tb/models/*.v)
+# A B0 build may add the arbiter monitor here. It reaches inside the design, so it stays out of
+# design.json, whose bench also runs on netlists.
+TB_EXTRA ?=
 TB_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
 TEST ?= latency
 SEED ?= 1
 
 # Same Verilator switches and C++ optimisation as the sign-off build, so run times compare.
-$(TB_BIN): $(TB_RTL) $(TB_BENCH) $(TB_MODELS) design.json
+$(TB_BIN): $(TB_RTL) $(TB_BENCH) $(TB_EXTRA) $(TB_MODELS) design.json
 	mkdir -p $(TB_DIR)
 	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
 	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
 	  -Itb -Irtl -j 4 --top-module hmb_engine_tb --Mdir $(TB_DIR)/obj -o hmb_engine_tb \
 	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
-	  $(TB_MODELS) $(TB_RTL) $(TB_BENCH) > $(TB_DIR)/build.log 2>&1 || (grep -m 20 "%Error" $(TB_DIR)/build.log; exit 1)
+	  $(TB_MODELS) $(TB_RTL) $(TB_BENCH) $(TB_EXTRA) > $(TB_DIR)/build.log 2>&1 || (grep -m 20 "%Error" $(TB_DIR)/build.log; exit 1)
 
 sim-build: $(TB_BIN)
 
