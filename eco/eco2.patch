diff -ruN eco1/design.json eco2/design.json
--- eco1/design.json
+++ eco2/design.json
@@ -69,7 +69,7 @@
       "+test=chip_reset +overlap",
       "+test=crossing",
       "+test=review +fill_rate",
-      "+test=starve +seed=1"
+      "+test=starve +seed=1 +progress"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN eco1/rtl/hmb_engine.sv eco2/rtl/hmb_engine.sv
--- eco1/rtl/hmb_engine.sv
+++ eco2/rtl/hmb_engine.sv
@@ -575,6 +575,8 @@
   logic              check_done;
   logic [2:0]        check_done_entry;
   logic              check_pass;
+  logic [12:0]       check_done_line;
+  logic              final_fail;
   logic              wb_request;
   logic [2:0]        wb_request_entry;
   logic              wb_request_init;
@@ -670,6 +672,7 @@
     .check_done         (check_done),
     .check_done_entry   (check_done_entry),
     .check_pass         (check_pass),
+    .final_fail         (final_fail),
     .wb_request         (wb_request),
     .wb_request_entry   (wb_request_entry),
     .wb_request_init    (wb_request_init),
@@ -737,6 +740,7 @@
     .check_done         (check_done),
     .check_done_entry   (check_done_entry),
     .check_pass         (check_pass),
+    .check_done_line    (check_done_line),
     .wb_request         (wb_request),
     .wb_request_entry   (wb_request_entry),
     .wb_request_init    (wb_request_init),
@@ -785,7 +789,9 @@
     .ev_init_done    (ev_init_done),
     .st_active       (st_active),
     .st_draining     (st_draining),
-    .st_init_busy    (st_init_busy)
+    .st_init_busy    (st_init_busy),
+    .final_fail      (final_fail),
+    .final_fail_line (check_done_line)
   );
 
   // HOST AXI4 BOUNDARY
diff -ruN eco1/rtl/hmb_integrity.sv eco2/rtl/hmb_integrity.sv
--- eco1/rtl/hmb_integrity.sv
+++ eco2/rtl/hmb_integrity.sv
@@ -20,6 +20,7 @@
   output logic             check_done,
   output logic [2:0]       check_done_entry,
   output logic             check_pass,
+  output logic [12:0]      check_done_line,
 
   // WRITE-BACK SIDE
   input  logic             wb_request,
@@ -287,6 +288,7 @@
 
   always_ff @(posedge clk) begin
     check_done_entry <= check_request_entry;
+    check_done_line  <= fill_line[check_request_entry];
     check_pass       <= (check_crc == expected_crc[check_request_entry]);
   end
 
diff -ruN eco1/rtl/hmb_miss_ctrl.sv eco2/rtl/hmb_miss_ctrl.sv
--- eco1/rtl/hmb_miss_ctrl.sv
+++ eco2/rtl/hmb_miss_ctrl.sv
@@ -98,6 +98,7 @@
   input  logic              check_done,
   input  logic [2:0]        check_done_entry,
   input  logic              check_pass,
+  output logic              final_fail,
   output logic              wb_request,
   output logic [2:0]        wb_request_entry,
   output logic              wb_request_init,
@@ -527,6 +528,7 @@
   logic check_failed;
 
   assign check_failed = check_done && !(check_pass && !fill_response_error[check_done_entry]);
+  assign final_fail   = check_failed && (fill_retry[check_done_entry] == 2'd2);
 
   // FILL ENTRY STATE
   always_ff @(posedge clk) begin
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
+  // FINAL CHECK FAILURE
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
+  // or at the last edge of a register reset is captured after it. The check result still
+  // shows a failure at the first edge of a core reset, so the core reset gates the capture.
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
@@ -36,7 +36,14 @@
             disable_engine("drain before the B0 tests");
           start_engine(64'h0000_0000_2200_0000);
           test_eco1();
+          test_eco2();
         end
+        "eco2": begin
+          start_engine(64'h0000_0000_2200_0000);
+          test_eco2();
+        end
+        "progress":
+          test_progress();
         default: super.run_more(test);
       endcase
     endtask
@@ -629,6 +636,878 @@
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
+    // presents it at the next rising edge. Its final check takes effect at edge F. With nothing
+    // else ready the poison completion has its T edge two edges later, and T is two edges before
+    // the response handshake, since rsp_ready is held high and the port has nothing else
+    // outstanding. F and T are therefore in the same clk_reg phase.
+    localparam int CHECK_TO_T = 2;
+    int unsigned failure_edges = 0;                       // from presenting the read to F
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
+    task failure_edge(int port, longint unsigned errors, longint unsigned presented, output longint unsigned f_edge);
+      longint unsigned start = cycle;
+      while (error_responses == errors) begin
+        @(posedge bus.clk);
+        if (cycle > start + 2000)
+          fail($sformatf("port %0d: no error response for a line that fails three times", port));
+      end
+      f_edge = last_response_cycle[port] - 2 - CHECK_TO_T;
+      if (failure_edges == 0)
+        failure_edges = int'(f_edge - presented);
+      else if (f_edge != presented + failure_edges)
+        fail($sformatf("a failing read presented at edge %0d reached F at edge %0d, %0d edges later, expected %0d",
+                       presented, f_edge, f_edge - presented, failure_edges));
+    endtask
+
+    // irq rises with POISON_COUNT, at T + 4 for T at a clk_reg edge and T + 5 otherwise.
+    function int unsigned count_delay(longint unsigned f_edge);
+      return CHECK_TO_T + (register_edge(f_edge) ? 4 : 5);
+    endfunction
+
+    task expect_irq_rise(longint unsigned f_edge, string what);
+      longint unsigned expected = f_edge + count_delay(f_edge);
+      wait_cycles(8);
+      if (!irq_rise_seen)
+        fail($sformatf("%s: irq did not rise for a final failure at edge %0d", what, f_edge));
+      else if (irq_rise_edge != expected)
+        fail($sformatf("%s: irq rose at edge %0d for a final failure at edge %0d, expected edge %0d", what, irq_rise_edge, f_edge, expected));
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
+    function string after_f(int offset);
+      if (offset == 0)
+        return "F";
+      return offset > 0 ? $sformatf("F + %0d", offset) : $sformatf("F - %0d", -offset);
+    endfunction
+
+    // ONE FAILURE WITH A READ AND A CLEAR AROUND IT
+    // Offsets place RVALID and BVALID relative to the expected F edge. NONE leaves the transfer out.
+    localparam int NONE = 1000;
+
+    task capture_trial(int port, int line, bit at_register_edge, int read_offset, bit [11:0] read_address,
+                       int clear_offset, bit [3:0] strobe, string what);
+      longint unsigned presented;
+      longint unsigned errors = error_responses;
+      longint unsigned f_edge;
+      longint unsigned f_planned;
+      longint unsigned read_edge = 0;
+      longint unsigned write_edge = 0;
+      int unsigned poison_before = expect_poison.low;
+      bit [31:0] data;
+      bit abandoned;
+      string phase = at_register_edge ? "F at a clk_reg edge" : "F between clk_reg edges";
+      quiet_irq();
+      present_failure(port, line, at_register_edge, presented);
+      f_planned = presented + failure_edges;
+      fork
+        if (read_offset != NONE)
+          timed_read(read_address, plus(f_planned, read_offset - int'(read_edges)), data, read_edge, abandoned);
+        if (clear_offset != NONE)
+          timed_write(FIRST_FAIL, random32(), strobe, plus(f_planned, clear_offset - int'(write_edges)), write_edge, abandoned);
+        failure_edge(port, errors, presented, f_edge);
+      join
+      note_capture(f_edge, line);
+      if (clear_offset != NONE && strobe != 0) begin
+        note_clear(write_edge);
+        mark_case($sformatf("clear BVALID at %s, %s", after_f(int'(write_edge - f_edge)), phase));
+      end
+      if (read_offset != NONE) begin
+        bit [31:0] expected;
+        int offset = int'(read_edge - f_edge);
+        if (read_address == FIRST_FAIL) begin
+          expected = capture_before(read_edge);
+          mark_case($sformatf("read RVALID at %s, %s", after_f(offset), phase));
+        end else begin
+          expected = poison_before + (read_edge > f_edge + count_delay(f_edge) ? 1 : 0);
+          mark_case($sformatf("count read RVALID at %s, %s", after_f(offset), phase));
+        end
+        if (data !== expected)
+          fail($sformatf("%s: read of 0x%03h with RVALID at %s (%s) returned 0x%08h, expected 0x%08h",
+                         what, read_address, after_f(offset), phase, data, expected));
+      end
+      expect_irq_rise(f_edge, what);
+      capture_expect(what);
+      counter_expect(POISON_COUNT, expect_poison, {what, ", poison count"});
+    endtask
+
+    // CORE RESET AROUND A FAILURE
+    // The synchronized core reset first acts at edge F + offset, two edges after the port is first
+    // seen low.
+    task core_reset_trial(int port, int line, bit at_register_edge, int offset, string what);
+      longint unsigned presented;
+      longint unsigned errors = error_responses;
+      longint unsigned f_planned;
+      longint unsigned reset_edge;
+      int unsigned poison_before;
+      bit captured;
+      bit counted;
+      bit [31:0] data;
+      string phase = at_register_edge ? "F at a clk_reg edge" : "F between clk_reg edges";
+      clear_poison_count();
+      poison_before = 0;
+      present_failure(port, line, at_register_edge, presented);
+      f_planned = presented + failure_edges;
+      reset_edge = plus(f_planned, offset);
+      to_edge(reset_edge - 3);
+      pulse_core_reset(4);
+      wait_status(32'h7, 32'h1, {what, ", active after the core reset"});
+      wait_clients(what);
+      read_fault_plan.delete(line);
+
+      // Captured once the reset acts after F. Counted when the poison event reached the register block
+      // before the reset, that is for a reset first acting after T + 2, or at T + 2 with T at a clk_reg
+      // edge. Up to T + 1 no request gets its error response.
+      captured = offset > 0;
+      counted = offset > CHECK_TO_T + 2 || (offset == CHECK_TO_T + 2 && at_register_edge);
+      if (captured)
+        note_capture(f_planned, line);
+      capture_expect($sformatf("%s, reset first acting at %s, %s", what, after_f(offset), phase));
+      reg_read(POISON_COUNT, data);
+      if (data != (counted ? 1 : 0))
+        fail($sformatf("%s: POISON_COUNT %0d after a core reset first acting at %s (%s), expected %0d",
+                       what, data, after_f(offset), phase, counted ? 1 : 0));
+      if (offset <= CHECK_TO_T + 1 && error_responses != errors)
+        fail($sformatf("%s: an error response came out although the core reset acted at %s", what, after_f(offset)));
+      expect_poison = '{data, data};
+      mark_case($sformatf("core reset at %s, %s", after_f(offset), phase));
+    endtask
+
+    // REGISTER RESET AROUND A FAILURE
+    // The register reset port is low over four clk_reg edges from edge first, and F falls at
+    // first + offset. The drain that follows completes the failing read.
+    task register_reset_trial(int port, int line, int offset, output bit kept, output bit counted);
+      longint unsigned presented;
+      longint unsigned f_planned;
+      longint unsigned first;
+      bit [31:0] data;
+      bit [31:0] count;
+      present_failure(port, line, (offset % 2 == 0) == (register_edge_parity == 0) ? 1'b1 : 1'b0, presented);
+      f_planned = presented + failure_edges;
+      first = plus(f_planned, -offset);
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
+      counted = count != 0;
+      if (!(data == 0 && count <= 1) && !(data == (VALID | line) && count == 1))
+        fail($sformatf("register reset first seen %0d edges before F: FIRST_FAIL 0x%08h with POISON_COUNT %0d, expected zero with 0 or 1, or the line 0x%04h with 1",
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
+      // first failure captured, and the delay to its F edge measured
+      begin
+        longint unsigned presented;
+        longint unsigned f_edge;
+        longint unsigned errors = error_responses;
+        line = fresh_line();
+        quiet_irq();
+        present_failure(1, line, 0, presented);
+        failure_edge(1, errors, presented, f_edge);
+        note_capture(f_edge, line);
+        $display("first-failure capture: F %0d edges after the read is presented", failure_edges);
+        expect_irq_rise(f_edge, "first failure");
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
+                        $sformatf("read at %s", after_f(offsets[k])));
+        end
+      end
+
+      // POISON_COUNT read on either side of its counting edge
+      for (int phase = 0; phase < 2; phase++) begin
+        int offsets [2] = phase == 1 ? '{6, 8} : '{7, 9};
+        foreach (offsets[k]) begin
+          clear_poison_count();
+          capture_trial(2, fresh_line(), phase, offsets[k], POISON_COUNT, NONE, 4'h0,
+                        $sformatf("POISON_COUNT read at %s", after_f(offsets[k])));
+        end
+      end
+
+      // two failures at once, captured in the order of their final checks
+      for (int round = 0; round < 4; round++) begin
+        longint unsigned presented;
+        longint unsigned f_edges [2];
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
+          f_edges[i] = last_response_cycle[ports[i]] - 2 - CHECK_TO_T;
+          note_capture(f_edges[i], lines[i]);
+        end
+        if (f_edges[0] == f_edges[1])
+          fail($sformatf("two failures at once: both final checks at edge %0d", f_edges[0]));
+        capture_expect("two failures at once");
+        mark_case(f_edges[0] < f_edges[1] ? "first of two failures from the first port" : "first of two failures from the second port");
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
+        capture_trial(3, fresh_line(), 1, NONE, FIRST_FAIL, NONE, 4'h0, "overflow before a clear at F");
+        capture_trial(k % PORTS, fresh_line(), 1, offsets[k], FIRST_FAIL, offsets[k], 4'hF,
+                      $sformatf("clear and read at %s", after_f(offsets[k])));
+      end
+
+      // F between clk_reg edges, clear just after
+      for (int k = 0; k < 3; k++) begin
+        int offsets [3] = '{-1, 1, 3};
+        capture_trial(1, fresh_line(), 0, NONE, FIRST_FAIL, NONE, 4'h0, "capture before a clear after F");
+        capture_trial(2, fresh_line(), 0, NONE, FIRST_FAIL, offsets[k], 4'hF, $sformatf("clear at %s", after_f(offsets[k])));
+      end
+      expect_covered('{"read RVALID at F, F at a clk_reg edge", "read RVALID at F + 2, F at a clk_reg edge",
+                       "read RVALID at F + 1, F between clk_reg edges", "count read RVALID at F + 6, F at a clk_reg edge",
+                       "count read RVALID at F + 8, F at a clk_reg edge", "count read RVALID at F + 7, F between clk_reg edges",
+                       "count read RVALID at F + 9, F between clk_reg edges", "clear BVALID at F, F at a clk_reg edge",
+                       "read RVALID at F, F at a clk_reg edge", "clear BVALID at F + 1, F between clk_reg edges"},
+                     "first-failure capture against register transfers");
+
+      // core reset around F and T, in both phases
+      for (int phase = 0; phase < 2; phase++)
+        for (int offset = -1; offset <= CHECK_TO_T + 3; offset++) begin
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
+      // FIRST_FAIL keeps a failure whose F is at or after the last edge of the reset and POISON_COUNT
+      // one whose T is, so failures are counted from an offset CHECK_TO_T below the first one kept.
+      begin
+        bit kept;
+        bit counted;
+        int first_kept = NONE;
+        int first_counted = NONE;
+        for (int offset = -6; offset <= 14; offset++) begin
+          capture_line("capture before a register reset");
+          register_reset_trial(offset & 3, fresh_line(), offset, kept, counted);
+          if ((first_kept != NONE && !kept) || (first_counted != NONE && !counted))
+            fail($sformatf("register reset: a failure %0d edges after the reset began was lost, an earlier one kept", offset));
+          if (kept && first_kept == NONE)
+            first_kept = offset;
+          if (counted && first_counted == NONE)
+            first_counted = offset;
+          if (kept)
+            mark_case("failure around a register reset kept");
+          else if (counted)
+            mark_case("failure around a register reset cleared and counted");
+          else
+            mark_case("failure around a register reset cleared");
+        end
+        if (first_kept == NONE || first_counted == NONE || first_kept - first_counted != CHECK_TO_T)
+          fail($sformatf("register reset: failures kept from offset %0d and counted from offset %0d, expected %0d apart",
+                         first_kept, first_counted, CHECK_TO_T));
+        expect_covered('{"failure around a register reset kept", "failure around a register reset cleared and counted",
+                         "failure around a register reset cleared"},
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
+      // two final failures one cycle apart, their completions in the other order
+      first_fail_order();
+
+      finish_run("first-failure capture");
+    endtask
+
+    // FIRST FAILURE ORDER
+    // Port 1 reads Y (fill-table entry 0), port 0 reads X (entry 1) and port 2 reads Z (entry 2),
+    // three cycles apart. Every read of X and Y has one bit flipped, and Z is intact. The last beats
+    // of Z's fill and of the third reads of X and Y are held until all three wait, then sent at edges
+    // R, R + 1 and R + 2, so X fails its final re-read one cycle before Y, and Y's poison completion,
+    // of the lower entry, meets X's.
+    localparam int ORDER_HOLD = 60;                       // third reads issued to the release
+
+    task first_fail_order();
+      int lines [3];
+      int unsigned reads [3];
+      longint unsigned errors;
+      longint unsigned start;
+      longint unsigned release_at;
+      longint unsigned never = '1;
+      wait_clients("idle before the first-failure order");
+      wait_host("idle before the first-failure order");
+      capture_clear();
+      for (int i = 0; i < 3; i++) begin
+        lines[i] = fresh_line();
+        reads[i] = ars_of(lines[i]);
+      end
+      host_fast();
+      host_interleave = 1;
+      host_reorder = 1;
+
+      // X and Y fail every read, Z's last beat held from its first
+      read_fault_plan[lines[0]] = 3;
+      read_fault_kind[lines[0]] = 1;
+      read_fault_plan[lines[1]] = 3;
+      read_fault_kind[lines[1]] = 1;
+      last_beat_held_to[lines[2]] = never;
+      errors = error_responses;
+      @(negedge bus.clk);
+      send(1, 0, entry_address(lines[1], 2));
+      repeat (3) @(negedge bus.clk);
+      send(0, 0, entry_address(lines[0], 5));
+      repeat (3) @(negedge bus.clk);
+      send(2, 0, entry_address(lines[2], 9));
+
+      // the third reads of X and Y are held as they are taken
+      start = cycle;
+      for (int i = 0; i < 2; i++) begin
+        while (ars_of(lines[i]) < reads[i] + 2) begin
+          @(posedge bus.clk);
+          if (cycle > start + 2000)
+            fail($sformatf("first-failure order: line 0x%04h was not read a second time", lines[i]));
+        end
+        last_beat_held_to[lines[i]] = never;
+      end
+      while (ars_of(lines[0]) < reads[0] + 3 || ars_of(lines[1]) < reads[1] + 3) begin
+        @(posedge bus.clk);
+        if (cycle > start + 2000)
+          fail("first-failure order: X and Y were not read a third time");
+      end
+      wait_cycles(ORDER_HOLD);
+      if (pending_accesses() != 3)
+        fail($sformatf("first-failure order: %0d requests wait, expected 3", pending_accesses()));
+
+      // Z's last beat at R, X's at R + 1, Y's at R + 2
+      release_at = cycle + 4;
+      last_beat_held_to[lines[2]] = release_at;
+      last_beat_held_to[lines[0]] = release_at + 1;
+      last_beat_held_to[lines[1]] = release_at + 2;
+      wait_clients("first-failure order");
+      last_beat_held_to.delete();
+      host_fast();
+      if (error_responses != errors + 2)
+        fail($sformatf("first-failure order: %0d error responses, expected 2", error_responses - errors));
+      for (int i = 0; i < 3; i++)
+        if (ars_of(lines[i]) != reads[i] + (i < 2 ? 3 : 1))
+          fail($sformatf("first-failure order: line 0x%04h was read %0d times", lines[i], ars_of(lines[i]) - reads[i]));
+      wait_cycles(8);
+      reg_expect(FIRST_FAIL, VALID | OVERFLOW | 32'(lines[0]),
+                 $sformatf("first-failure order: X (0x%04h) fails its final re-read one cycle before Y (0x%04h)", lines[0], lines[1]));
+      capture_known(VALID | OVERFLOW | 32'(lines[0]));
+      counter_expect(POISON_COUNT, expect_poison, "first-failure order, poison count");
+    endtask
+
+    // FORWARD PROGRESS
+    // Each of 5 to 12 lines of one set is read once, the reads spread over the ports and sent at once.
+    // Then every port presents requests back to back to random entries of the lines, a third of them
+    // writes with every strobe. The host answers within 1 to 3 cycles, newest first, with every
+    // ready high. After 500 to 2,500 cycles the ports stop, and every request must be answered within
+    // the response bound of the design decisions and the run must drain.
+    localparam int PROGRESS_TRIALS = 12;
+    localparam int PROGRESS_QUEUE_DEPTH = 4;
+    localparam int PROGRESS_MARGIN = 40;
+
+    task progress_contend(int port);
+      while (feeding) begin
+        if (request_queue[port].size() < 2) begin
+          int line = starve_lines[port][random_below(starve_lines[port].size())];
+          bit [16:0] address = entry_address(line, random_below(16));
+          bit write = random_below(3) == 0;
+          if (!in_flight.exists(int'(address)) || in_flight[int'(address)] < ENTRY_LIMIT)
+            send(port, write, address, random64(), 8'hFF);
+        end
+        @(posedge bus.clk);
+      end
+    endtask
+
+    task test_progress();
+      if (!ports_closed)
+        disable_engine("drain before the forward-progress trials");
+      start_engine(64'h0000_0000_3300_0000);
+      client_valid_percent = 100;
+      client_ready_percent = 100;
+      for (int trial = 0; trial < PROGRESS_TRIALS; trial++) begin
+        int count = random_range(5, 12);
+        int set = random_below(64);
+        int traffic_cycles = random_range(500, 2500);
+        string what = $sformatf("forward progress, trial %0d: %0d lines of set %0d for %0d cycles", trial, count, set, traffic_cycles);
+        host_fast();
+        host_read_latency_min = 1;
+        host_read_latency_max = 3;
+        host_write_latency_min = 1;
+        host_write_latency_max = 3;
+        host_reverse = 1;
+        starve_bound = (4 * PROGRESS_QUEUE_DEPTH + 1) * (host_read_latency_max + PROGRESS_MARGIN) + host_write_latency_max
+                       + PROGRESS_MARGIN;
+        for (int port = 0; port < PORTS; port++)
+          starve_lines[port].delete();
+        for (int index = 0; index < count; index++) begin
+          int line = line_in_set(set, random_below(128));
+          for (int port = 0; port < PORTS; port++)
+            starve_lines[port].push_back(line);
+        end
+        $display("%s, bound %0d cycles", what, starve_bound);
+
+        // one read of every line at once, spread over the ports, then random traffic
+        watching = 1;
+        fork
+          watch_waits();
+        join_none
+        for (int index = 0; index < count; index++)
+          send(index % PORTS, 0, entry_address(starve_lines[0][index], random_below(16)));
+        wait_clients({what, ", one read of every line"}, starve_bound + 1000);
+        feeding = 1;
+        fork
+          progress_contend(0);
+          progress_contend(1);
+          progress_contend(2);
+          progress_contend(3);
+          begin
+            wait_cycles(traffic_cycles);
+            feeding = 0;
+          end
+        join_none
+        wait (!feeding);
+        wait_clients(what, starve_bound + 1000);
+        wait_host(what);
+        watching = 0;
+        repeat (2) @(negedge bus.clk);
+      end
+      host_fast();
+      finish_run("forward progress");
+    endtask
+
   endclass
 
 endpackage
diff -ruN eco1/tb/hmb_tests.sv eco2/tb/hmb_tests.sv
--- eco1/tb/hmb_tests.sv
+++ eco2/tb/hmb_tests.sv
@@ -2006,6 +2006,8 @@
       // B0 tests after the A0 one (+eco)
       if (!failed && $test$plusargs("eco"))
         run_more("eco");
+      if (!failed && $test$plusargs("progress"))
+        run_more("progress");
 
       if (!failed) begin
         $display("accesses: %0d reads, %0d writes, %0d errors; host: %0d fills (%0d failed), %0d write bursts; %0d cycles",
