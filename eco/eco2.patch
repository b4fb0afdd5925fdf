diff -ruN eco1/rtl/hmb_engine.sv eco2/rtl/hmb_engine.sv
--- eco1/rtl/hmb_engine.sv
+++ eco2/rtl/hmb_engine.sv
@@ -727,6 +727,12 @@
   );
 
   // REGISTER BLOCK
+  // A poison completion is in stage A in the cycle before its T edge, where the tag
+  // pipeline also drives its line on the allocation bus.
+  logic              final_fail;
+
+  assign final_fail = fill_free_valid && fill_free_error;
+
   hmb_regs u_regs (
     .clk             (clk),
     .clk_reg         (clk_reg),
@@ -759,7 +765,9 @@
     .ev_init_done    (ev_init_done),
     .st_active       (st_active),
     .st_draining     (st_draining),
-    .st_init_busy    (st_init_busy)
+    .st_init_busy    (st_init_busy),
+    .final_fail      (final_fail),
+    .final_fail_line (fill_alloc_line)
   );
 
   // HOST AXI4 BOUNDARY
diff -ruN eco1/rtl/hmb_regs.sv eco2/rtl/hmb_regs.sv
--- eco1/rtl/hmb_regs.sv
+++ eco2/rtl/hmb_regs.sv
@@ -41,7 +41,11 @@
   input  logic         ev_init_done,
   input  logic         st_active,
   input  logic         st_draining,
-  input  logic         st_init_busy
+  input  logic         st_init_busy,
+
+  // FINAL FAILURE AT ITS T EDGE
+  input  logic         final_fail,
+  input  logic [12:0]  final_fail_line
 );
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
@@ -94,6 +98,9 @@
   logic [15:0] poison_count;
   logic [15:0] check_fail_count;
   logic [15:0] wb_error_count;
+  logic        first_fail_valid;
+  logic        first_fail_overflow;
+  logic [12:0] first_fail_line;
 
   // WRITE DECODE
   logic        write_any;
@@ -105,6 +112,7 @@
   logic        clear_poison;
   logic        clear_check_fail;
   logic        clear_wb_error;
+  logic        clear_first_fail;
 
   // CLOCK PHASE
   logic        reg_toggle;
@@ -219,7 +227,7 @@
       ADDR_POISON_COUNT:     read_value[15:0] = poison_count;
       ADDR_CHECK_FAIL_COUNT: read_value[15:0] = check_fail_count;
       ADDR_WB_ERROR_COUNT:   read_value[15:0] = wb_error_count;
-      ADDR_FIRST_FAIL:       read_value = '0;  // reserved for first-failure capture
+      ADDR_FIRST_FAIL:       read_value = {first_fail_valid, first_fail_overflow, 17'b0, first_fail_line};
       default:               read_value = '0;
     endcase
   end
@@ -235,6 +243,7 @@
   assign clear_poison = write_any & ({write_addr, 2'b00} == ADDR_POISON_COUNT);
   assign clear_check_fail = write_any & ({write_addr, 2'b00} == ADDR_CHECK_FAIL_COUNT);
   assign clear_wb_error = write_any & ({write_addr, 2'b00} == ADDR_WB_ERROR_COUNT);
+  assign clear_first_fail = write_any & ({write_addr, 2'b00} == ADDR_FIRST_FAIL);
 
   // CONTROL AND BASE
   always_ff @(posedge clk_reg) begin
@@ -375,6 +384,28 @@
     end
   end
 
+  // FIRST-FAILURE CAPTURE
+  // A write clear is taken at the shared edge only, and a failure at the edge of a clear
+  // or at the last edge of a register reset is captured after it. Stage A still holds a
+  // completion at the first edge of a core reset, so the core reset gates the capture.
+  logic first_fail_clear;
+  logic first_fail_take;
+  logic first_fail_held;
+
+  assign first_fail_clear = !reg_rst_n || (clear_first_fail && shared_next);
+  assign first_fail_take = final_fail && core_rst_n;
+  assign first_fail_held = first_fail_valid && !first_fail_clear;
+
+  always_ff @(posedge clk) begin
+    first_fail_valid <= first_fail_held || first_fail_take;
+    first_fail_overflow <= (first_fail_overflow && !first_fail_clear) || (first_fail_held && first_fail_take);
+    if (first_fail_take && !first_fail_held) begin
+      first_fail_line <= final_fail_line;
+    end else if (first_fail_clear) begin
+      first_fail_line <= '0;
+    end
+  end
+
   // STATUS FROM THE CORE
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
diff -ruN eco1/tb/hmb_eco_tests.sv eco2/tb/hmb_eco_tests.sv
--- eco1/tb/hmb_eco_tests.sv
+++ eco2/tb/hmb_eco_tests.sv
@@ -36,6 +36,11 @@
             disable_engine("drain before the B0 tests");
           start_engine(64'h0000_0000_2200_0000);
           test_eco1();
+          test_eco2();
+        end
+        "eco2": begin
+          start_engine(64'h0000_0000_2200_0000);
+          test_eco2();
         end
         default: super.run_more(test);
       endcase
@@ -629,6 +634,695 @@
       finish_run("starvation cap");
     endtask
 
+    // EDGES
+    // The outputs in seen are sampled at falling edges, so at edge k they show what edge k - 1 drove.
+    longint unsigned rvalid_edge = 0;                     // latest rise of RVALID
+    longint unsigned bvalid_edge = 0;                     // latest rise of BVALID
+    bit watching_edges = 0;
+
+    task watch_edges();
+      bit rvalid_before = 0;
+      bit bvalid_before = 0;
+      watching_edges = 1;
+      forever begin
+        @(posedge bus.clk);
+        if (seen.lite_rvalid && !rvalid_before)
+          rvalid_edge = cycle - 1;
+        if (seen.lite_bvalid && !bvalid_before)
+          bvalid_edge = cycle - 1;
+        rvalid_before = seen.lite_rvalid;
+        bvalid_before = seen.lite_bvalid;
+      end
+    endtask
+
+    function bit register_edge(longint unsigned at);
+      return int'(at % 2) == register_edge_parity;
+    endfunction
+
+    // TIMED REGISTER ACCESS
+    // The valid goes high at clk_reg edge start and RREADY or BREADY is held high, so the response
+    // is taken at the edge after it rises. A register reset abandons the transfer.
+    localparam int LITE_LIMIT = 200;
+
+    task timed_read(bit [11:0] address, longint unsigned start, output bit [31:0] data, output longint unsigned valid_edge,
+                    output bit abandoned);
+      longint unsigned begun;
+      abandoned = 0;
+      data = '0;
+      valid_edge = 0;
+      to_edge(start);
+      if (!register_edge(start))
+        fail($sformatf("bench timing: read started at edge %0d, not a clk_reg edge", start));
+      begun = cycle;
+      bus.s_axil_araddr <= address;
+      bus.s_axil_arvalid <= 1;
+      bus.s_axil_rready <= 1;
+      forever begin
+        @(posedge bus.clk_reg);
+        if (!bus.reg_rst_n) begin
+          abandoned = 1;
+          break;
+        end
+        if (bus.s_axil_arvalid && seen.lite_arready)
+          bus.s_axil_arvalid <= 0;
+        if (seen.lite_rvalid && bus.s_axil_rready) begin
+          data = seen.lite_rdata;
+          valid_edge = rvalid_edge;
+          break;
+        end
+        if (cycle > begun + LITE_LIMIT)
+          fail($sformatf("AXI4-Lite read of 0x%03h started at edge %0d got no data", address, start));
+      end
+      bus.s_axil_arvalid <= 0;
+      bus.s_axil_rready <= 0;
+    endtask
+
+    task timed_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint unsigned start,
+                     output longint unsigned valid_edge, output bit abandoned);
+      longint unsigned begun;
+      abandoned = 0;
+      valid_edge = 0;
+      to_edge(start);
+      if (!register_edge(start))
+        fail($sformatf("bench timing: write started at edge %0d, not a clk_reg edge", start));
+      begun = cycle;
+      bus.s_axil_awaddr <= address;
+      bus.s_axil_awvalid <= 1;
+      bus.s_axil_wdata <= data;
+      bus.s_axil_wstrb <= strobe;
+      bus.s_axil_wvalid <= 1;
+      bus.s_axil_bready <= 1;
+      forever begin
+        @(posedge bus.clk_reg);
+        if (!bus.reg_rst_n) begin
+          abandoned = 1;
+          break;
+        end
+        if (bus.s_axil_awvalid && seen.lite_awready)
+          bus.s_axil_awvalid <= 0;
+        if (bus.s_axil_wvalid && seen.lite_wready)
+          bus.s_axil_wvalid <= 0;
+        if (seen.lite_bvalid && bus.s_axil_bready) begin
+          valid_edge = bvalid_edge;
+          if (seen.lite_bresp != 2'b00)
+            fail($sformatf("AXI4-Lite write to 0x%03h answered %0d, expected OKAY", address, seen.lite_bresp));
+          break;
+        end
+        if (cycle > begun + LITE_LIMIT)
+          fail($sformatf("AXI4-Lite write to 0x%03h started at edge %0d got no response", address, start));
+      end
+      bus.s_axil_awvalid <= 0;
+      bus.s_axil_wvalid <= 0;
+      bus.s_axil_bready <= 0;
+    endtask
+
+    // Edges from the start of an idle transfer to its RVALID or BVALID.
+    int unsigned read_edges = 0;
+    int unsigned write_edges = 0;
+
+    task measure_register_timing();
+      bit [31:0] data;
+      longint unsigned start;
+      longint unsigned valid_edge;
+      bit abandoned;
+      wait_cycles(2);
+      start = next_register_edge(cycle + 1);
+      timed_read(FIRST_FAIL, start, data, valid_edge, abandoned);
+      read_edges = int'(valid_edge - start);
+      start = next_register_edge(cycle + 4);
+      timed_write(FIRST_FAIL, 32'h0, 4'hF, start, valid_edge, abandoned);
+      write_edges = int'(valid_edge - start);
+      $display("AXI4-Lite timing: RVALID %0d and BVALID %0d clk edges after the valid is raised", read_edges, write_edges);
+      if (read_edges % 2 != 0 || write_edges % 2 != 0 || read_edges == 0 || write_edges == 0)
+        fail($sformatf("AXI4-Lite responses %0d and %0d edges after the request, expected clk_reg edges", read_edges, write_edges));
+    endtask
+
+    // Edge arithmetic with a signed offset.
+    function longint unsigned plus(longint unsigned at, int offset);
+      return longint'(at) + longint'(offset);
+    endfunction
+
+    function longint unsigned next_register_edge(longint unsigned at);
+      return register_edge(at) ? at : at + 1;
+    endfunction
+
+    // FIRST-FAILURE REFERENCE
+    // Captures and clears by clk edge. At one edge the clear acts first.
+    typedef struct { longint unsigned at; bit clear; int line; } capture_event_t;
+    capture_event_t capture_events [$];
+    bit [31:0] capture_start = '0;                        // value before the first listed event
+
+    localparam bit [31:0] VALID = 32'h8000_0000;
+    localparam bit [31:0] OVERFLOW = 32'h4000_0000;
+
+    function void note_capture(longint unsigned at, int line);
+      capture_event_t item;
+      item.at = at;
+      item.clear = 0;
+      item.line = line;
+      capture_events.push_back(item);
+    endfunction
+
+    function void note_clear(longint unsigned at);
+      capture_event_t item;
+      item.at = at;
+      item.clear = 1;
+      item.line = -1;
+      capture_events.push_back(item);
+    endfunction
+
+    // The register after every event at edges before the given one.
+    function bit [31:0] capture_before(longint unsigned at);
+      bit [31:0] value = capture_start;
+      longint unsigned edges [$];
+      foreach (capture_events[i])
+        if (capture_events[i].at < at)
+          edges.push_back(capture_events[i].at);
+      edges.sort();
+      foreach (edges[k]) begin
+        if (k > 0 && edges[k] == edges[k - 1])
+          continue;
+        foreach (capture_events[i])
+          if (capture_events[i].at == edges[k] && capture_events[i].clear)
+            value = '0;
+        foreach (capture_events[i])
+          if (capture_events[i].at == edges[k] && !capture_events[i].clear) begin
+            if (value[31])
+              value = value | OVERFLOW;
+            else
+              value = VALID | 32'(capture_events[i].line[12:0]);
+          end
+      end
+      return value;
+    endfunction
+
+    function bit [31:0] capture_now();
+      return capture_before(cycle + 1000);
+    endfunction
+
+    function void capture_known(bit [31:0] value);
+      capture_events.delete();
+      capture_start = value;
+    endfunction
+
+    task capture_expect(string what);
+      reg_expect(FIRST_FAIL, capture_now(), what);
+    endtask
+
+    task capture_clear();
+      reg_write(FIRST_FAIL, random32() | 32'h1, 4'(1 << random_below(4)));
+      capture_known('0);
+    endtask
+
+    // FAILURES
+    // A read of a line that fails all three checks, sent at a falling edge so that the driver
+    // presents it at the next rising edge. Its T edge is two edges before its response handshake,
+    // since rsp_ready is held high and the port has nothing else outstanding.
+    int unsigned failure_edges = 0;                       // from presenting the read to T
+    int next_failing_line = 0;
+
+    function int fresh_line();
+      int line = line_in_set(next_failing_line % 64, 100 + next_failing_line / 64);
+      next_failing_line++;
+      return line;
+    endfunction
+
+    task present_failure(int port, int line, bit at_register_edge, output longint unsigned presented);
+      @(negedge bus.clk);
+      if (failure_edges != 0 && register_edge(cycle + failure_edges) != at_register_edge)
+        @(negedge bus.clk);
+      read_fault_plan[line] = 3;
+      read_fault_kind[line] = 1 + random_below(2);
+      send(port, 0, entry_address(line, random_below(16)));
+      presented = cycle;
+    endtask
+
+    task failure_edge(int port, longint unsigned errors, longint unsigned presented, output longint unsigned t_edge);
+      longint unsigned start = cycle;
+      while (error_responses == errors) begin
+        @(posedge bus.clk);
+        if (cycle > start + 2000)
+          fail($sformatf("port %0d: no error response for a line that fails three times", port));
+      end
+      t_edge = last_response_cycle[port] - 2;
+      if (failure_edges == 0)
+        failure_edges = int'(t_edge - presented);
+      else if (t_edge != presented + failure_edges)
+        fail($sformatf("a failing read presented at edge %0d reached T at edge %0d, %0d edges later, expected %0d",
+                       presented, t_edge, t_edge - presented, failure_edges));
+    endtask
+
+    // irq rises with POISON_COUNT, at T + 4 for T at a clk_reg edge and T + 5 otherwise.
+    function int unsigned count_delay(longint unsigned t_edge);
+      return register_edge(t_edge) ? 4 : 5;
+    endfunction
+
+    task expect_irq_rise(longint unsigned t_edge, string what);
+      longint unsigned expected = t_edge + count_delay(t_edge);
+      wait_cycles(8);
+      if (!irq_rise_seen)
+        fail($sformatf("%s: irq did not rise for a poisoning at edge %0d", what, t_edge));
+      else if (irq_rise_edge != expected)
+        fail($sformatf("%s: irq rose at edge %0d for a poisoning at edge %0d, expected edge %0d", what, irq_rise_edge, t_edge, expected));
+    endtask
+
+    task quiet_irq();
+      reg_write(IRQ_STATUS, 32'h7);
+      @(negedge bus.clk);
+      irq_rise_seen = 0;
+    endtask
+
+    task clear_poison_count();
+      reg_write(POISON_COUNT, random32());
+      expect_poison = '{0, 0};
+    endtask
+
+    // FILLS THAT PASS
+    // A fill that passes its check, the first time or on the second or third read, is no final
+    // failure: FIRST_FAIL, with or without a line captured, and POISON_COUNT stay as they are.
+    task passing_fills(string what);
+      for (int k = 0; k < 3; k++) begin
+        int line = fresh_line();
+        if (k > 0) begin
+          read_fault_plan[line] = k;
+          read_fault_kind[line] = 1 + random_below(2);
+        end
+        read_line(k % PORTS, line);
+      end
+      wait_clients(what);
+      wait_cycles(8);
+      capture_expect(what);
+      counter_expect(POISON_COUNT, expect_poison, {what, ", poison count"});
+    endtask
+
+    function string after_t(int offset);
+      if (offset == 0)
+        return "T";
+      return offset > 0 ? $sformatf("T + %0d", offset) : $sformatf("T - %0d", -offset);
+    endfunction
+
+    // ONE FAILURE WITH A READ AND A CLEAR AROUND IT
+    // Offsets place RVALID and BVALID relative to the expected T edge. NONE leaves the transfer out.
+    localparam int NONE = 1000;
+
+    task capture_trial(int port, int line, bit at_register_edge, int read_offset, bit [11:0] read_address,
+                       int clear_offset, bit [3:0] strobe, string what);
+      longint unsigned presented;
+      longint unsigned errors = error_responses;
+      longint unsigned t_edge;
+      longint unsigned t_planned;
+      longint unsigned read_edge = 0;
+      longint unsigned write_edge = 0;
+      int unsigned poison_before = expect_poison.low;
+      bit [31:0] data;
+      bit abandoned;
+      string phase = at_register_edge ? "T at a clk_reg edge" : "T between clk_reg edges";
+      quiet_irq();
+      present_failure(port, line, at_register_edge, presented);
+      t_planned = presented + failure_edges;
+      fork
+        if (read_offset != NONE)
+          timed_read(read_address, plus(t_planned, read_offset - int'(read_edges)), data, read_edge, abandoned);
+        if (clear_offset != NONE)
+          timed_write(FIRST_FAIL, random32(), strobe, plus(t_planned, clear_offset - int'(write_edges)), write_edge, abandoned);
+        failure_edge(port, errors, presented, t_edge);
+      join
+      note_capture(t_edge, line);
+      if (clear_offset != NONE && strobe != 0) begin
+        note_clear(write_edge);
+        mark_case($sformatf("clear BVALID at %s, %s", after_t(int'(write_edge - t_edge)), phase));
+      end
+      if (read_offset != NONE) begin
+        bit [31:0] expected;
+        int offset = int'(read_edge - t_edge);
+        if (read_address == FIRST_FAIL) begin
+          expected = capture_before(read_edge);
+          mark_case($sformatf("read RVALID at %s, %s", after_t(offset), phase));
+        end else begin
+          expected = poison_before + (read_edge > t_edge + count_delay(t_edge) ? 1 : 0);
+          mark_case($sformatf("count read RVALID at %s, %s", after_t(offset), phase));
+        end
+        if (data !== expected)
+          fail($sformatf("%s: read of 0x%03h with RVALID at %s (%s) returned 0x%08h, expected 0x%08h",
+                         what, read_address, after_t(offset), phase, data, expected));
+      end
+      expect_irq_rise(t_edge, what);
+      capture_expect(what);
+      counter_expect(POISON_COUNT, expect_poison, {what, ", poison count"});
+    endtask
+
+    // CORE RESET AROUND A FAILURE
+    // The synchronized core reset first acts at edge T + offset, two edges after the port is first
+    // seen low.
+    task core_reset_trial(int port, int line, bit at_register_edge, int offset, string what);
+      longint unsigned presented;
+      longint unsigned errors = error_responses;
+      longint unsigned t_planned;
+      longint unsigned reset_edge;
+      int unsigned poison_before;
+      bit captured;
+      bit counted;
+      bit [31:0] data;
+      string phase = at_register_edge ? "T at a clk_reg edge" : "T between clk_reg edges";
+      clear_poison_count();
+      poison_before = 0;
+      present_failure(port, line, at_register_edge, presented);
+      t_planned = presented + failure_edges;
+      reset_edge = plus(t_planned, offset);
+      to_edge(reset_edge - 3);
+      pulse_core_reset(4);
+      wait_status(32'h7, 32'h1, {what, ", active after the core reset"});
+      wait_clients(what);
+      read_fault_plan.delete(line);
+
+      // Captured once the reset acts after T, and counted when the event reached the register block
+      // before the reset.
+      captured = offset > 0;
+      counted = offset > 2 || (offset == 2 && at_register_edge);
+      if (captured)
+        note_capture(t_planned, line);
+      capture_expect($sformatf("%s, reset first acting at %s, %s", what, after_t(offset), phase));
+      reg_read(POISON_COUNT, data);
+      if (data != (counted ? 1 : 0))
+        fail($sformatf("%s: POISON_COUNT %0d after a core reset first acting at %s (%s), expected %0d",
+                       what, data, after_t(offset), phase, counted ? 1 : 0));
+      if (offset <= 1 && error_responses != errors)
+        fail($sformatf("%s: an error response came out although the core reset acted at %s", what, after_t(offset)));
+      expect_poison = '{data, data};
+      mark_case($sformatf("core reset at %s, %s", after_t(offset), phase));
+    endtask
+
+    // REGISTER RESET AROUND A FAILURE
+    // The register reset port is low over four clk_reg edges from edge first, and T falls at
+    // first + offset. The drain that follows completes the failing read.
+    task register_reset_trial(int port, int line, int offset, output bit kept);
+      longint unsigned presented;
+      longint unsigned t_planned;
+      longint unsigned first;
+      bit [31:0] data;
+      bit [31:0] count;
+      present_failure(port, line, (offset % 2 == 0) == (register_edge_parity == 0) ? 1'b1 : 1'b0, presented);
+      t_planned = presented + failure_edges;
+      first = plus(t_planned, -offset);
+      if (!register_edge(first))
+        fail($sformatf("bench timing: register reset planned from edge %0d, not a clk_reg edge", first));
+      to_edge(first - 1);
+      @(negedge bus.clk);
+      bus.reg_rst_n = 0;
+      repeat (4) @(posedge bus.clk_reg);
+      @(negedge bus.clk);
+      bus.reg_rst_n = 1;
+      wait_status(32'h7, 32'h0, "drain after a register reset around a failure", 20000);
+      ports_closed = 1;
+      wait_clients("register reset around a failure");
+      read_fault_plan.delete(line);
+      reg_read(FIRST_FAIL, data);
+      reg_read(POISON_COUNT, count);
+      kept = data != 0;
+      if (!(data == 0 && count == 0) && !(data == (VALID | line) && count == 1))
+        fail($sformatf("register reset first seen %0d edges before T: FIRST_FAIL 0x%08h with POISON_COUNT %0d, expected zero with 0 or the line 0x%04h with 1",
+                       offset, data, count, line));
+      expect_poison = '{count, count};
+      capture_known(data);
+      forget_model();
+      program_base(engine_base);
+      reg_write(IRQ_ENABLE, 32'h1);
+      enable_engine("enable after a register reset around a failure");
+    endtask
+
+    // RESETS IN A REGISTER TRANSFER
+    // A captured line stands while a read or clear of FIRST_FAIL is in progress. A core reset lets
+    // the transfer complete. The synchronized core reset first acts at edge start + offset.
+    task core_reset_in_transfer(bit clear, int offset, string what);
+      longint unsigned start;
+      longint unsigned valid_edge;
+      bit [31:0] data;
+      bit [31:0] held_value = capture_now();
+      bit abandoned;
+      @(negedge bus.clk);
+      start = next_register_edge(cycle + 8);
+      fork
+        if (clear)
+          timed_write(FIRST_FAIL, random32(), 4'hF, start, valid_edge, abandoned);
+        else
+          timed_read(FIRST_FAIL, start, data, valid_edge, abandoned);
+        begin
+          to_edge(plus(start, offset - 3));
+          pulse_core_reset(4);
+        end
+      join
+      if (abandoned)
+        fail($sformatf("%s: the transfer was abandoned", what));
+      if (clear)
+        capture_known('0);
+      else if (data !== held_value)
+        fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", what, data, held_value));
+      wait_status(32'h7, 32'h1, {what, ", active after the core reset"});
+      capture_expect(what);
+    endtask
+
+    // A register reset abandons the transfer, and a read held ready from its release returns zero.
+    task register_reset_in_transfer(bit clear, int offset, string what);
+      longint unsigned start;
+      longint unsigned valid_edge;
+      bit [31:0] data;
+      bit abandoned;
+      int waited = 0;
+      @(negedge bus.clk);
+      start = next_register_edge(cycle + 8);
+      fork
+        if (clear)
+          timed_write(FIRST_FAIL, random32(), 4'hF, start, valid_edge, abandoned);
+        else
+          timed_read(FIRST_FAIL, start, data, valid_edge, abandoned);
+        begin
+          to_edge(plus(start, offset - 1));
+          @(negedge bus.clk);
+          bus.reg_rst_n = 0;
+          repeat (4) @(posedge bus.clk_reg);
+          @(negedge bus.clk);
+          bus.reg_rst_n = 1;
+        end
+      join
+      if (!abandoned)
+        fail($sformatf("%s: the transfer completed through a register reset", what));
+
+      // read at the first ARREADY after the reset
+      bus.s_axil_araddr <= FIRST_FAIL;
+      bus.s_axil_arvalid <= 1;
+      bus.s_axil_rready <= 1;
+      forever begin
+        @(posedge bus.clk_reg);
+        if (bus.s_axil_arvalid && seen.lite_arready)
+          bus.s_axil_arvalid <= 0;
+        if (seen.lite_rvalid && bus.s_axil_rready)
+          break;
+        if (++waited > LITE_LIMIT)
+          fail($sformatf("%s: the read after the register reset got no data", what));
+      end
+      bus.s_axil_rready <= 0;
+      if (seen.lite_rdata != 0)
+        fail($sformatf("%s: the first read after the register reset returned 0x%08h, expected zero", what, seen.lite_rdata));
+      capture_known('0);
+      wait_status(32'h7, 32'h0, {what, ", drain after the register reset"}, 20000);
+      ports_closed = 1;
+      forget_model();
+      program_base(engine_base);
+      reg_write(IRQ_ENABLE, 32'h1);
+      enable_engine({what, ", enable after the register reset"});
+    endtask
+
+    task capture_line(string what);
+      bit [31:0] value = capture_now();
+      if (!value[31])
+        capture_trial(random_below(PORTS), fresh_line(), random_below(2), NONE, FIRST_FAIL, NONE, 4'h0, what);
+    endtask
+
+    // B0 FIRST-FAILURE CAPTURE
+    task test_eco2();
+      bit [31:0] data;
+      int line;
+      int captured_line;
+      client_valid_percent = 100;
+      client_ready_percent = 100;
+      fork
+        watch_edges();
+      join_none
+      wait (watching_edges);
+      reg_write(IRQ_ENABLE, 32'h1);
+      measure_register_timing();
+      capture_known('0);
+      capture_expect("FIRST_FAIL before any failure");
+      clear_poison_count();
+      passing_fills("fills that pass before any failure");
+
+      // first failure captured, and the delay to its T edge measured
+      begin
+        longint unsigned presented;
+        longint unsigned t_edge;
+        longint unsigned errors = error_responses;
+        line = fresh_line();
+        quiet_irq();
+        present_failure(1, line, 0, presented);
+        failure_edge(1, errors, presented, t_edge);
+        note_capture(t_edge, line);
+        $display("first-failure capture: T %0d edges after the read is presented", failure_edges);
+        expect_irq_rise(t_edge, "first failure");
+        capture_expect("first failure");
+        reg_expect(FIRST_FAIL, VALID | line, "first failure, bits 29 to 13 read zero");
+        counter_expect(POISON_COUNT, expect_poison, "first failure, poison count");
+      end
+      passing_fills("fills that pass after the first failure");
+
+      // a read against the capture edge, in both phases
+      for (int phase = 0; phase < 2; phase++) begin
+        int offsets [3] = phase == 1 ? '{-2, 0, 2} : '{-1, 1, 3};
+        foreach (offsets[k]) begin
+          capture_clear();
+          capture_trial(k % PORTS, fresh_line(), phase, offsets[k], FIRST_FAIL, NONE, 4'h0,
+                        $sformatf("read at %s", after_t(offsets[k])));
+        end
+      end
+
+      // POISON_COUNT read on either side of its counting edge
+      for (int phase = 0; phase < 2; phase++) begin
+        int offsets [2] = phase == 1 ? '{4, 6} : '{5, 7};
+        foreach (offsets[k]) begin
+          clear_poison_count();
+          capture_trial(2, fresh_line(), phase, offsets[k], POISON_COUNT, NONE, 4'h0,
+                        $sformatf("POISON_COUNT read at %s", after_t(offsets[k])));
+        end
+      end
+
+      // two failures at once, captured in the order of their poison completions
+      for (int round = 0; round < 4; round++) begin
+        longint unsigned presented;
+        longint unsigned t_edges [2];
+        int lines [2];
+        int ports [2] = '{round % PORTS, (round + 1) % PORTS};
+        longint unsigned errors = error_responses;
+        capture_clear();
+        lines[0] = fresh_line();
+        lines[1] = fresh_line();
+        @(negedge bus.clk);
+        for (int i = 0; i < 2; i++) begin
+          read_fault_plan[lines[i]] = 3;
+          read_fault_kind[lines[i]] = 1 + (round + i) % 2;
+          read_latency_of_line[lines[i]] = 4 + (i == round / 2 ? 3 : 0);
+          send(ports[i], 0, entry_address(lines[i], 3));
+        end
+        wait_clients("two failures at once");
+        read_latency_of_line.delete();
+        if (error_responses != errors + 2)
+          fail("two failures at once: expected two error responses");
+        for (int i = 0; i < 2; i++) begin
+          t_edges[i] = last_response_cycle[ports[i]] - 2;
+          note_capture(t_edges[i], lines[i]);
+        end
+        if (t_edges[0] == t_edges[1])
+          fail($sformatf("two failures at once: both poison completions at edge %0d", t_edges[0]));
+        capture_expect("two failures at once");
+        mark_case(t_edges[0] < t_edges[1] ? "first of two failures from the first port" : "first of two failures from the second port");
+      end
+      expect_covered('{"first of two failures from the first port", "first of two failures from the second port"},
+                     "two failures at once");
+
+      // later failures set OVERFLOW, the captured line first
+      capture_clear();
+      captured_line = fresh_line();
+      capture_trial(0, captured_line, 1, NONE, FIRST_FAIL, NONE, 4'h0, "capture before overflow");
+      capture_trial(3, captured_line, 0, NONE, FIRST_FAIL, NONE, 4'h0, "the captured line fails again");
+      reg_expect(FIRST_FAIL, VALID | OVERFLOW | captured_line, "the captured line fails again");
+      capture_trial(1, fresh_line(), 1, NONE, FIRST_FAIL, NONE, 4'h0, "another line fails");
+      reg_expect(FIRST_FAIL, VALID | OVERFLOW | captured_line, "another line fails after the overflow");
+
+      // a write with no strobe set changes nothing
+      reg_write(FIRST_FAIL, 32'hFFFF_FFFF, 4'h0);
+      reg_expect(FIRST_FAIL, VALID | OVERFLOW | captured_line, "write to FIRST_FAIL with no strobe");
+      capture_trial(2, fresh_line(), 0, NONE, FIRST_FAIL, -1, 4'h0, "write with no strobe at the capture");
+
+      // clear and capture at one edge, with a read at that edge
+      for (int k = 0; k < 3; k++) begin
+        int offsets [3] = '{-2, 0, 2};
+        capture_trial(3, fresh_line(), 1, NONE, FIRST_FAIL, NONE, 4'h0, "overflow before a clear at T");
+        capture_trial(k % PORTS, fresh_line(), 1, offsets[k], FIRST_FAIL, offsets[k], 4'hF,
+                      $sformatf("clear and read at %s", after_t(offsets[k])));
+      end
+
+      // T between clk_reg edges, clear just after
+      for (int k = 0; k < 3; k++) begin
+        int offsets [3] = '{-1, 1, 3};
+        capture_trial(1, fresh_line(), 0, NONE, FIRST_FAIL, NONE, 4'h0, "capture before a clear after T");
+        capture_trial(2, fresh_line(), 0, NONE, FIRST_FAIL, offsets[k], 4'hF, $sformatf("clear at %s", after_t(offsets[k])));
+      end
+      expect_covered('{"read RVALID at T, T at a clk_reg edge", "read RVALID at T + 2, T at a clk_reg edge",
+                       "read RVALID at T + 1, T between clk_reg edges", "count read RVALID at T + 4, T at a clk_reg edge",
+                       "count read RVALID at T + 6, T at a clk_reg edge", "count read RVALID at T + 5, T between clk_reg edges",
+                       "count read RVALID at T + 7, T between clk_reg edges", "clear BVALID at T, T at a clk_reg edge",
+                       "read RVALID at T, T at a clk_reg edge", "clear BVALID at T + 1, T between clk_reg edges"},
+                     "first-failure capture against register transfers");
+
+      // core reset around T, in both phases
+      for (int phase = 0; phase < 2; phase++)
+        for (int offset = -1; offset <= 3; offset++) begin
+          capture_clear();
+          core_reset_trial(offset & 3, fresh_line(), phase, offset, "core reset around a failure");
+        end
+
+      // a core reset after a capture keeps it
+      capture_clear();
+      capture_trial(0, fresh_line(), 1, NONE, FIRST_FAIL, NONE, 4'h0, "capture before a core reset");
+      pulse_core_reset(4);
+      wait_status(32'h7, 32'h1, "active after a core reset");
+      capture_expect("core reset after a capture");
+
+      // register reset alone after a capture, failures from before it to after its release
+      begin
+        bit kept;
+        bit was_kept = 0;
+        for (int offset = -6; offset <= 14; offset++) begin
+          capture_line("capture before a register reset");
+          register_reset_trial(offset & 3, fresh_line(), offset, kept);
+          if (was_kept && !kept)
+            fail($sformatf("register reset: a failure %0d edges after the reset began was lost, an earlier one kept", offset));
+          was_kept = kept;
+          mark_case(kept ? "failure around a register reset kept" : "failure around a register reset cleared");
+        end
+        expect_covered('{"failure around a register reset kept", "failure around a register reset cleared"},
+                       "register reset around a failure");
+      end
+
+      // both resets after a capture
+      capture_line("capture before a chip reset");
+      pulse_chip_reset(random_below(2));
+      ports_closed = 1;
+      forget_model();
+      reg_expect(FIRST_FAIL, 32'h0, "FIRST_FAIL after a chip reset");
+      capture_known('0);
+      clear_counts();
+      program_base(engine_base);
+      reg_write(IRQ_ENABLE, 32'h1);
+      enable_engine("enable after a chip reset");
+
+      // core reset of minimum length in each cycle of a read and of a clear
+      for (int offset = 0; offset <= 7; offset++) begin
+        capture_line("capture before a core reset in a read");
+        core_reset_in_transfer(0, offset, $sformatf("core reset %0d edges into a FIRST_FAIL read", offset));
+        capture_line("capture before a core reset in a clear");
+        core_reset_in_transfer(1, offset, $sformatf("core reset %0d edges into a FIRST_FAIL clear", offset));
+      end
+
+      // register reset of minimum length at each clk_reg edge of a read and of a clear
+      for (int offset = 0; offset <= 4; offset += 2) begin
+        capture_line("capture before a register reset in a read");
+        register_reset_in_transfer(0, offset, $sformatf("register reset %0d edges into a FIRST_FAIL read", offset));
+        capture_line("capture before a register reset in a clear");
+        register_reset_in_transfer(1, offset, $sformatf("register reset %0d edges into a FIRST_FAIL clear", offset));
+      end
+
+      finish_run("first-failure capture");
+    endtask
+
   endclass
 
 endpackage
