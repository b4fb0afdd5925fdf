// Test sequences of the hmb_engine testbench, run through the bench interface.
package hmb_tests_pkg;
  import hmb_tb_pkg::*;

  class hmb_tests;
    virtual hmb_tb_if bus;

    function new(virtual hmb_tb_if bus);
      this.bus = bus;
    endfunction

    // REGISTER ACCESS
    bit hold_rready = 0;                                  // reg_read keeps RREADY low while set

    task reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      bit address_done = 0;
      bit data_done = 0;
      int waited = 0;
      @(posedge bus.clk_reg);
      bus.s_axil_awaddr <= address;
      bus.s_axil_awvalid <= 1;
      bus.s_axil_wdata <= data;
      bus.s_axil_wstrb <= strobe;
      bus.s_axil_wvalid <= 1;
      while (!(address_done && data_done)) begin
        @(posedge bus.clk_reg);
        if (bus.s_axil_awvalid && seen.lite_awready) begin
          address_done = 1;
          bus.s_axil_awvalid <= 0;
        end
        if (bus.s_axil_wvalid && seen.lite_wready) begin
          data_done = 1;
          bus.s_axil_wvalid <= 0;
        end
        if (++waited > 1000)
          fail($sformatf("AXI4-Lite write to 0x%03h not accepted", address));
      end
      repeat (random_below(3))
        @(posedge bus.clk_reg);
      bus.s_axil_bready <= 1;
      @(posedge bus.clk_reg);
      while (!(seen.lite_bvalid && bus.s_axil_bready)) begin
        @(posedge bus.clk_reg);
        if (++waited > 1000)
          fail($sformatf("AXI4-Lite write to 0x%03h got no response", address));
      end
      bus.s_axil_bready <= 0;
      if (seen.lite_bresp != 2'b00)
        fail($sformatf("AXI4-Lite write to 0x%03h answered %0d, expected OKAY", address, seen.lite_bresp));
      bus.s_axil_awaddr <= 12'(random32());
      bus.s_axil_wdata <= random32();
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] data);
      int waited = 0;
      @(posedge bus.clk_reg);
      bus.s_axil_araddr <= address;
      bus.s_axil_arvalid <= 1;
      do begin
        @(posedge bus.clk_reg);
        if (++waited > 1000)
          fail($sformatf("AXI4-Lite read of 0x%03h not accepted", address));
      end while (!(bus.s_axil_arvalid && seen.lite_arready));
      bus.s_axil_arvalid <= 0;
      repeat (random_below(3))
        @(posedge bus.clk_reg);
      while (hold_rready)
        @(posedge bus.clk_reg);
      bus.s_axil_rready <= 1;
      @(posedge bus.clk_reg);
      while (!(seen.lite_rvalid && bus.s_axil_rready)) begin
        @(posedge bus.clk_reg);
        if (++waited > 1000)
          fail($sformatf("AXI4-Lite read of 0x%03h got no data", address));
      end
      bus.s_axil_rready <= 0;
      data = seen.lite_rdata;
      if (seen.lite_rresp != 2'b00)
        fail($sformatf("AXI4-Lite read of 0x%03h answered %0d, expected OKAY", address, seen.lite_rresp));
      bus.s_axil_araddr <= 12'(random32());
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    task counter_expect(bit [11:0] address, range_t range, string what);
      bit [31:0] data;
      int unsigned low = range.low > 32'hFFFF ? 32'hFFFF : range.low;
      int unsigned high = range.high > 32'hFFFF ? 32'hFFFF : range.high;
      reg_read(address, data);
      if (data < low || data > high)
        fail($sformatf("%s: counter 0x%03h reads %0d, expected %s", what, address, data, range_text(range)));
    endtask

    task check_counters(string what);
      counter_expect(POISON_COUNT, expect_poison, {what, ", poison count"});
      counter_expect(CHECK_FAIL_COUNT, expect_check_fail, {what, ", check-fail count"});
      counter_expect(WB_ERROR_COUNT, expect_wb_error, {what, ", write-back error count"});
    endtask

    // COMMON STEPS
    longint unsigned base_register = 0;                   // BASE_HI and BASE_LO as written

    task wait_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    task wait_clients(string what, int limit = 100000);
      longint unsigned start = cycle;
      while (!clients_idle()) begin
        @(posedge bus.clk);
        if (cycle > start + limit)
          fail($sformatf("%s: %0d accesses still pending after %0d cycles", what, pending_accesses(), limit));
      end
      @(negedge bus.clk);
    endtask

    task wait_host(string what, int limit = 100000);
      longint unsigned start = cycle;
      while (host_pending() != 0) begin
        @(posedge bus.clk);
        if (cycle > start + limit)
          fail($sformatf("%s: the host still has transactions open after %0d cycles", what, limit));
      end
    endtask

    task wait_status(bit [31:0] mask, bit [31:0] value, string what, int limit = 20000, int poll = 16);
      bit [31:0] data;
      longint unsigned start = cycle;
      forever begin
        reg_read(STATUS, data);
        if ((data & mask) == value)
          break;
        if (cycle > start + limit)
          fail($sformatf("%s: STATUS reads 0x%08h after %0d cycles, expected 0x%08h under mask 0x%08h", what, data, limit, value, mask));
        wait_cycles(poll);
      end
    endtask

    task program_base(longint unsigned base);
      reg_write(BASE_LO, base[31:0]);
      reg_write(BASE_HI, base[63:32]);
      base_register = {base[63:20], 20'h0};
    endtask

    function void host_fast();
      host_read_latency_min = 4;
      host_read_latency_max = 4;
      host_write_latency_min = 2;
      host_write_latency_max = 2;
      host_ar_ready_percent = 100;
      host_aw_ready_percent = 100;
      host_w_ready_percent = 100;
      host_r_valid_percent = 100;
      host_b_valid_percent = 100;
      host_reorder = 0;
      host_interleave = 0;
      host_w_before_aw = 1;
      host_read_fault_percent = 0;
      host_write_error_percent = 0;
    endfunction

    task window_init(longint unsigned base);
      longint unsigned bursts = aw_count;
      bit [31:0] enabled;
      program_base(base);
      engine_base = base_register;
      ports_closed = 1;
      reg_read(IRQ_ENABLE, enabled);
      reg_write(IRQ_ENABLE, 32'h4);
      irq_rise_seen = 0;
      reg_write(CTRL, 32'h2);
      wait_status(32'hF, 32'h8, "window initialization", 100000, 2048);
      check_init_done_edge("window initialization");
      reg_write(IRQ_ENABLE, enabled);
      if (aw_count - bursts != LINES)
        fail($sformatf("window initialization wrote %0d lines, expected %0d", aw_count - bursts, LINES));
      for (int line = 0; line < LINES; line++)
        if (host_line(line) != '0)
          fail($sformatf("window initialization left line 0x%04h nonzero", line));
      window_initialized();
      forget_model();
      reg_write(IRQ_STATUS, 32'h4);
    endtask

    // irq rises at the first clk_reg edge at least INIT_DONE_EDGES clk edges after the last write response.
    task check_init_done_edge(string what);
      longint unsigned expected = write_response_edge + INIT_DONE_EDGES;
      if (int'(expected % 2) != register_edge_parity)
        expected++;
      if (!irq_rise_seen)
        fail($sformatf("%s: irq never rose for INIT_DONE", what));
      else if (irq_rise_edge != expected)
        fail($sformatf("%s: irq rose at clk edge %0d, %0d edges after the last write response, expected edge %0d",
                       what, irq_rise_edge, irq_rise_edge - write_response_edge, expected));
    endtask

    task enable_engine(string what = "enable");
      engine_base = base_register;
      ports_closed = 0;
      reg_write(CTRL, 32'h1);
      wait_status(32'h7, 32'h1, what);
    endtask

    task disable_engine(string what = "drain");
      reg_write(CTRL, 32'h0);
      wait_status(32'h7, 32'h0, what, 100000);
      ports_closed = 1;
      for (int port = 0; port < PORTS; port++)
        if (outstanding[port].size() != 0)
          fail($sformatf("%s: the engine went idle with %s unanswered", what, access_text(outstanding[port][0])));
      if (host_pending() != 0)
        fail($sformatf("%s: the engine went idle with host transactions open", what));
      @(negedge bus.clk);
      check_host_matches_model(what);
      forget_model();
    endtask

    task start_engine(longint unsigned base);
      host_fast();
      window_init(base);
      enable_engine();
    endtask

    task finish_run(string what);
      wait_clients(what);
      wait_host(what);
      @(negedge bus.clk);
      check_poison_claimed();
      check_counters(what);
      $display("longest wait %0d cycles: %s", longest_wait, longest_wait_text);
      if (longest_wait > WAIT_LIMIT)
        fail($sformatf("%s waited %0d cycles for its response", longest_wait_text, longest_wait));
    endtask

    function bit [16:0] entry_address(int line, int entry);
      return {13'(line), 4'(entry)};
    endfunction

    function int line_in_set(int set, int tag);
      return (tag << 6) | set;
    endfunction

    function bit [7:0] random_mask();
      case (random_below(10))
        0: return 8'h00;
        1, 2: return 8'(1 << random_below(8));
        3, 4, 5: return 8'(random32());
        default: return 8'hFF;
      endcase
    endfunction

    function void print_figure(string name, real value);
      if (value == $floor(value))
        $display("FIGURE %s %0d", name, longint'(value));
      else
        $display("FIGURE %s %.2f", name, value);
    endfunction

    function void expect_at_least(string name, real value, real goal);
      if (value < goal)
        fail($sformatf("%s is %.2f, below the goal of %.0f", name, value, goal));
    endfunction

    // TRAFFIC
    bit feeding = 0;
    int hot_lines [$];
    localparam int unsigned HOT_PERCENT = 70;
    localparam int unsigned WRITE_PERCENT = 40;
    localparam int unsigned ENTRY_LIMIT = 4;              // accesses in flight to one entry

    function bit [16:0] pick_address();
      for (int attempt = 0; attempt < 32; attempt++) begin
        int line = hot_lines.size() != 0 && chance(HOT_PERCENT) ? hot_lines[random_below(hot_lines.size())] : random_below(LINES);
        int entry = chance(50) ? 5 * random_below(4) : random_below(16);
        bit [16:0] address = entry_address(line, entry);
        if (!in_flight.exists(int'(address)) || in_flight[int'(address)] < ENTRY_LIMIT)
          return address;
      end
      return entry_address(random_below(LINES), random_below(16));
    endfunction

    task feed(int port, int count);
      for (int i = 0; i < count && feeding; i++) begin
        bit write = chance(WRITE_PERCENT);
        send(port, write, pick_address(), random64(), write ? random_mask() : 8'hFF);
        while (feeding && request_queue[port].size() >= 2)
          @(posedge bus.clk);
      end
    endtask

    task traffic(int count);
      feeding = 1;
      fork
        feed(0, count);
        feed(1, count);
        feed(2, count);
        feed(3, count);
      join
      feeding = 0;
    endtask

    function void pick_hot_lines(int sets, int tags);
      int set_list [$];
      hot_lines.delete();
      while (set_list.size() < sets) begin
        int set = random_below(64);
        bit taken = 0;
        foreach (set_list[i])
          if (set_list[i] == set)
            taken = 1;
        if (!taken)
          set_list.push_back(set);
      end
      foreach (set_list[i])
        for (int tag = 0; tag < tags; tag++)
          hot_lines.push_back(line_in_set(set_list[i], (7 * tag + 3 * i + 1) % 128));
    endfunction

    function void host_random(int unsigned seed);
      host_read_latency_min = 2 + 5 * (seed % 3);
      host_read_latency_max = 30 + 20 * (seed % 2);
      host_write_latency_min = 1;
      host_write_latency_max = 30;
      host_ar_ready_percent = 70;
      host_aw_ready_percent = 70;
      host_w_ready_percent = 75;
      host_r_valid_percent = 80;
      host_b_valid_percent = 80;
      host_reorder = 1;
      host_interleave = 1;
      host_w_before_aw = seed % 2;
    endfunction

    function int unsigned ars_of(int line);
      return ar_count_of_line.exists(line) ? ar_count_of_line[line] : 0;
    endfunction

    function int unsigned aws_of(int line);
      return aw_count_of_line.exists(line) ? aw_count_of_line[line] : 0;
    endfunction

    function void corrupt_host(int line);
      longint unsigned address = engine_base + 128 * longint'(line) + 16 * random_below(8);
      bit [127:0] beat = host_beat(address);
      int unsigned position = random_below(128);
      beat[position] = ~beat[position];
      host_store(address, beat, '1);
    endfunction

    // Write every entry of a line from one port.
    task fill_line(int port, int line);
      for (int entry = 0; entry < 16; entry++)
        send(port, 1, entry_address(line, entry), random64(), 8'hFF);
    endtask

    task read_line(int port, int line);
      for (int entry = 0; entry < 16; entry++)
        send(port, 0, entry_address(line, entry));
    endtask

    // RESETS
    // Reset ports change at falling edges of clk, so every rising edge sees a settled level.
    task pulse_core_reset(int edges = 4);
      @(negedge bus.clk);
      bus.core_rst_n = 0;
      repeat (edges) @(posedge bus.clk);
      @(negedge bus.clk);
      bus.core_rst_n = 1;
    endtask

    task pulse_reg_reset();
      do @(negedge bus.clk); while (bus.clk_reg != 1'b0);
      bus.reg_rst_n = 0;
      repeat (4) @(posedge bus.clk_reg);
      @(negedge bus.clk);
      bus.reg_rst_n = 1;
    endtask

    // Both ports low over the same six clk_reg edges; core_rst_n may fall one clk edge ahead.
    task pulse_chip_reset(bit core_first);
      do @(negedge bus.clk); while (bus.clk_reg != core_first);
      if (core_first) begin
        bus.core_rst_n = 0;
        @(negedge bus.clk);
      end
      bus.core_rst_n = 0;
      bus.reg_rst_n = 0;
      bus.fabric_rst_n = 0;
      repeat (6) @(posedge bus.clk_reg);
      @(negedge bus.clk);
      bus.core_rst_n = 1;
      bus.reg_rst_n = 1;
      bus.fabric_rst_n = 1;
    endtask

    // reg_rst_n low over four clk_reg edges from edge 0 (seven clk edges) and core_rst_n low over four
    // clk edges from edge offset. The pins are low together at two clk_reg edges at most, so this is
    // no chip reset and the interconnect is not reset.
    task overlap_resets(int offset);
      int first = offset < 0 ? offset : 0;
      int last = offset + 3 > 6 ? offset + 3 : 6;
      do @(negedge bus.clk); while (bus.clk_reg != 1'(first & 1));
      for (int index = first; index <= last; index++) begin
        bus.reg_rst_n = !(index >= 0 && index <= 6);
        bus.core_rst_n = !(index >= offset && index <= offset + 3);
        @(negedge bus.clk);
      end
      bus.reg_rst_n = 1;
      bus.core_rst_n = 1;
    endtask

    // LATENCY
    task test_latency();
      int unsigned worst = 0;
      int unsigned best = 1000;
      int lines [PORTS];
      start_engine(64'h0000_0040_0000_0000);

      // one line per port, written then read back
      for (int port = 0; port < PORTS; port++) begin
        lines[port] = line_in_set(port * 9 + 1, port + 2);
        fill_line(port, lines[port]);
      end
      wait_clients("latency, line writes");
      for (int port = 0; port < PORTS; port++)
        read_line(port, lines[port]);
      wait_clients("latency, line reads");

      // single reads with nothing else in flight
      for (int port = 0; port < PORTS; port++) begin
        for (int entry = 0; entry < 16; entry++) begin
          longint unsigned fills = fill_count;
          send(port, 0, entry_address(lines[port], entry));
          wait_clients("latency, single read");
          if (fill_count != fills)
            fail($sformatf("latency: the read of resident entry 0x%05h missed", entry_address(lines[port], entry)));
          worst = last_latency[port] > worst ? int'(last_latency[port]) : worst;
          best = last_latency[port] < best ? int'(last_latency[port]) : best;
        end
      end
      $display("uncontended read hits took %0d to %0d cycles", best, worst);
      print_figure("read_hit_latency_cycles", worst);
      if (worst > 6)
        fail($sformatf("an uncontended read hit took %0d cycles, the limit is 6", worst));

      // a write with no byte enabled still fetches its line
      begin
        int line = line_in_set(33, 5);
        int unsigned reads = ars_of(line);
        send(2, 1, entry_address(line, 6), random64(), 8'h00);
        wait_clients("write with no byte enabled");
        expect_fills(line, reads, 1, "write with no byte enabled");
      end
      finish_run("latency");
    endtask

    // WORKLOAD
    int unsigned sweep_lines = 0;

    task stream(int port, bit write);
      int step = 0;
      while (feeding) begin
        if (request_queue[port].size() < 4) begin
          int line = 4 * port + (step / 16) % 4;
          send(port, write, entry_address(line, step % 16), random64(), write ? random_mask() : 8'hFF);
          step++;
        end
        @(posedge bus.clk);
      end
    endtask

    // Lines are taken in order by whichever port has room, so the sweep stays sequential.
    task sweep(int port, int last_line);
      while (feeding && sweep_lines <= last_line) begin
        if (request_queue[port].size() < 4) begin
          send(port, 1, entry_address(sweep_lines, (5 * sweep_lines) % 16), random64(), 8'hFF);
          sweep_lines++;
        end
        @(posedge bus.clk);
      end
    endtask

    task test_workload();
      longint unsigned responses;
      longint unsigned fills;
      longint unsigned bursts;
      longint unsigned sweep_bursts;
      start_engine(64'h0000_0000_0010_0000);
      client_valid_percent = 100;
      client_ready_percent = 100;

      // resident lines: port p owns lines 4p to 4p+3
      for (int port = 0; port < PORTS; port++)
        for (int line = 4 * port; line < 4 * port + 4; line++)
          fill_line(port, line);
      wait_clients("workload, warm-up");

      // read hits from all four ports
      feeding = 1;
      fork
        stream(0, 0);
        stream(1, 0);
        stream(2, 0);
        stream(3, 0);
      join_none
      wait_cycles(500);
      responses = read_responses;
      fills = fill_count;
      wait_cycles(4000);
      responses = read_responses - responses;
      if (fill_count != fills)
        fail("workload: a line was filled during the read-hit window");
      print_figure("read_hits_per_kcycle", responses / 4.0);
      expect_at_least("read_hits_per_kcycle", responses / 4.0, 1000);
      feeding = 0;
      wait_clients("workload, read hits");

      // write hits from all four ports
      feeding = 1;
      fork
        stream(0, 1);
        stream(1, 1);
        stream(2, 1);
        stream(3, 1);
      join_none
      wait_cycles(500);
      responses = write_responses;
      fills = fill_count;
      bursts = wlast_count;
      wait_cycles(4000);
      responses = write_responses - responses;
      if (fill_count != fills || wlast_count != bursts)
        fail("workload: the host was accessed during the write-hit window");
      print_figure("write_hits_per_kcycle", responses / 4.0);
      expect_at_least("write_hits_per_kcycle", responses / 4.0, 500);
      feeding = 0;
      wait_clients("workload, write hits");

      // write misses over a sequential sweep, every victim dirty once the sets are full
      host_read_latency_min = 24;
      host_read_latency_max = 24;
      host_write_latency_min = 24;
      host_write_latency_max = 24;
      sweep_bursts = wlast_count;
      sweep_lines = 16;
      feeding = 1;
      fork
        sweep(0, 1200);
        sweep(1, 1200);
        sweep(2, 1200);
        sweep(3, 1200);
      join_none
      while (wlast_count < sweep_bursts + 100)
        @(posedge bus.clk);
      fills = fill_count;
      bursts = wlast_count;
      wait_cycles(4000);
      fills = fill_count - fills;
      bursts = wlast_count - bursts;
      print_figure("fill_lines_per_kcycle", fills / 4.0);
      print_figure("writeback_lines_per_kcycle", bursts / 4.0);
      expect_at_least("fill_lines_per_kcycle", fills / 4.0, 125);
      expect_at_least("writeback_lines_per_kcycle", bursts / 4.0, 125);
      feeding = 0;
      wait_clients("workload, sweep");
      finish_run("workload");
    endtask

    // FILL RATE INSIDE THE HOST LATENCY BOUND
    // Every way of every set is made dirty, then the ports present misses to new lines in turn, writes
    // with every strobe for dirty victims and reads for clean ones. The host sends the first R beat
    // exactly L cycles after the AR handshake and the beats back to back, and B exactly 24 cycles
    // after the last W beat. The rate is counted in R beats, and a steady 125 lines per 1000 cycles
    // fills the R channel at every edge. The window's two edges cut the pattern of fills at arbitrary
    // points, which can cost at most the beats of one fill, so 8 beats short of a full window pass.
    // With dirty victims the write-backs are held to the same rate, one burst short of a full window.
    // Every latency listed is inside the host latency bound of 50 cycles. +rate_latency=N measures
    // L = N alone, and +rate_write=W sets the B latency.
    localparam int RATE_LATENCIES [6] = '{24, 32, 40, 45, 47, 50};
    localparam int RATE_SETTLE = 3000;
    localparam int RATE_WINDOW = 10000;
    localparam int RATE_SLACK_BEATS = 8;
    int unsigned rate_line = 0;
    bit rate_write = 1;

    task rate_sweep(int port);
      while (feeding) begin
        if (request_queue[port].size() < 4) begin
          int line = int'(rate_line % LINES);
          send(port, rate_write, entry_address(line, (5 * line) % 16), random64(), 8'hFF);
          rate_line++;
        end
        @(posedge bus.clk);
      end
    endtask

    // A drained engine with the host's B latency W and every way of every set dirty.
    task rate_start(int write_latency, string what);
      if (!ports_closed)
        disable_engine({"drain before the ", what});
      host_fast();
      host_write_latency_min = write_latency;
      host_write_latency_max = write_latency;
      program_base(engine_base);
      enable_engine({"enable before the ", what});
      client_valid_percent = 100;
      client_ready_percent = 100;

      for (int line = 0; line < 256; line++)
        send(line % PORTS, 1, entry_address(line, 3), random64(), 8'hFF);
      wait_clients({what, ", dirty ways"});
      rate_line = 256;
    endtask

    task test_fill_rate();
      string misses = "";
      int only_latency = 0;
      int write_latency = 24;
      int latencies [$];
      void'($value$plusargs("rate_latency=%d", only_latency));
      void'($value$plusargs("rate_write=%d", write_latency));
      foreach (RATE_LATENCIES[i])
        if (only_latency == 0 || RATE_LATENCIES[i] == only_latency)
          latencies.push_back(RATE_LATENCIES[i]);
      rate_start(write_latency, "fill rate");

      feeding = 1;
      fork
        rate_sweep(0);
        rate_sweep(1);
        rate_sweep(2);
        rate_sweep(3);
      join_none
      for (int variant = 0; variant < 2; variant++) begin
        foreach (latencies[i]) begin
          longint unsigned beats;
          longint unsigned bursts;
          real rate;
          string what = $sformatf("fill rate at L %0d with %s victims", latencies[i], variant == 0 ? "dirty" : "clean");
          rate_write = variant == 0;
          host_read_latency_min = latencies[i];
          host_read_latency_max = latencies[i];
          wait_cycles(RATE_SETTLE);
          beats = r_beat_count;
          bursts = wlast_count;
          wait_cycles(RATE_WINDOW);
          beats = r_beat_count - beats;
          bursts = wlast_count - bursts;
          rate = beats * 1000.0 / (8.0 * RATE_WINDOW);
          $display("%s: %.2f lines per 1000 cycles (%0d R beats), %0d write-backs", what, rate, beats, bursts);
          if (beats + RATE_SLACK_BEATS < RATE_WINDOW)
            misses = {misses, $sformatf("\n  %s: %.2f lines per 1000 cycles, expected 125", what, rate)};
          if (rate_write && bursts + 1 < RATE_WINDOW / 8)
            misses = {misses, $sformatf("\n  %s: %.2f write-backs per 1000 cycles, expected 125", what,
                                        bursts * 1000.0 / RATE_WINDOW)};
        end
      end
      feeding = 0;
      wait_clients("fill rate, sweep");
      if (misses != "")
        fail($sformatf("fills or write-backs below 125 lines per 1000 cycles inside the host latency bound:%s", misses));
      finish_run("fill rate");
    endtask

    // RANDOM TRAFFIC
    task test_random(int unsigned seed);
      longint unsigned base = {16'h0, 16'(random32()), 12'(random32()), 20'h0};
      host_random(seed);
      start_engine(base);
      host_random(seed);
      client_valid_percent = 50 + 15 * (seed % 3);
      client_ready_percent = 40 + 25 * (seed % 3);
      host_read_fault_percent = seed >= 2 ? 3 : 0;
      host_write_error_percent = seed >= 2 ? 3 : 0;
      pick_hot_lines(3, 6);

      for (int part = 0; part < 2; part++) begin
        feeding = 1;
        fork
          traffic(800);
          begin
            // planned failures, some to poison
            while (feeding) begin
              wait_cycles(600);
              if (seed >= 2) begin
                int line = hot_lines[random_below(hot_lines.size())];
                read_fault_plan[line] = random_range(1, 3);
                read_fault_kind[line] = 0;
              end
            end
          end
        join
        wait_clients("random traffic");
        disable_engine("random traffic, drain");
        check_counters("random traffic");
        read_fault_plan.delete();
        enable_engine();
      end
      finish_run("random traffic");
      disable_engine("random traffic, final drain");
    endtask

    // ERRORS
    task expect_errors(longint unsigned earlier, int count, string what);
      if (error_responses - earlier != count)
        fail($sformatf("%s: %0d error responses, expected %0d", what, error_responses - earlier, count));
    endtask

    task expect_fills(int line, int unsigned earlier, int count, string what);
      if (ars_of(line) - earlier != count)
        fail($sformatf("%s: line 0x%04h was read %0d times, expected %0d", what, line, ars_of(line) - earlier, count));
    endtask

    task expect_irq(bit [31:0] status, string what);
      bit [31:0] data;
      reg_read(IRQ_STATUS, data);
      if (data != status)
        fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%08h", what, data, status));
      @(posedge bus.clk_reg);
      if (seen.irq !== (status != 0))
        fail($sformatf("%s: irq is %0d with IRQ_STATUS 0x%08h and every source enabled", what, seen.irq, status));
    endtask

    task test_errors();
      int line;
      int unsigned reads;
      longint unsigned errors;
      start_engine(64'h0000_0123_4560_0000);
      host_read_latency_min = 10;
      host_read_latency_max = 20;
      reg_write(IRQ_ENABLE, 32'h7);
      expect_irq(32'h0, "errors, start");

      // one failed check, four requests waiting
      line = line_in_set(10, 1);
      read_fault_plan[line] = 1;
      read_fault_kind[line] = 1;
      reads = ars_of(line);
      errors = error_responses;
      send(0, 0, entry_address(line, 0));
      send(1, 1, entry_address(line, 1), random64(), 8'h3C);
      send(2, 0, entry_address(line, 1));
      send(3, 0, entry_address(line, 5));
      wait_clients("one failed check");
      expect_fills(line, reads, 2, "one failed check");
      expect_errors(errors, 0, "one failed check");
      check_counters("one failed check");
      expect_irq(32'h0, "one failed check");

      // two failed checks, by error responses
      line = line_in_set(11, 1);
      read_fault_plan[line] = 2;
      read_fault_kind[line] = 2;
      reads = ars_of(line);
      errors = error_responses;
      send(0, 1, entry_address(line, 9), random64(), 8'hFF);
      send(1, 0, entry_address(line, 9));
      send(2, 0, entry_address(line, 2));
      wait_clients("two failed checks");
      expect_fills(line, reads, 3, "two failed checks");
      expect_errors(errors, 0, "two failed checks");
      check_counters("two failed checks");

      // three failed checks poison the line for every waiting request
      line = line_in_set(12, 1);
      read_fault_plan[line] = 3;
      read_fault_kind[line] = 0;
      reads = ars_of(line);
      errors = error_responses;
      send(0, 0, entry_address(line, 0));
      send(1, 1, entry_address(line, 2), random64(), 8'hFF);
      send(2, 0, entry_address(line, 2));
      send(3, 1, entry_address(line, 3), random64(), 8'h0F);
      wait_clients("three failed checks");
      expect_fills(line, reads, 3, "three failed checks");
      expect_errors(errors, 4, "three failed checks");
      check_counters("three failed checks");
      expect_irq(32'h1, "three failed checks");
      reg_write(IRQ_STATUS, 32'h1);
      expect_irq(32'h0, "poison interrupt cleared");

      // the dropped writes leave the old data, and the next fill passes
      errors = error_responses;
      send(0, 0, entry_address(line, 2));
      send(0, 0, entry_address(line, 3));
      wait_clients("after the poison");
      expect_fills(line, reads, 4, "after the poison");
      expect_errors(errors, 0, "after the poison");

      // a younger read of one line waits for the older read's poison, then fetches the line again
      // Reads of another line move the older read through every slot and put zero to two requests
      // between the two. Each round sends a multiple of four requests per port, so with four slots
      // every position comes round.
      for (int port = 0; port < PORTS; port++)
        fill_line(port, line_in_set(36 + port, 1));
      wait_clients("lines for the reads in between");
      for (int gap = 0; gap < 3; gap++) begin
        for (int shift = 0; shift < 4; shift++) begin
          int targets [PORTS];
          int unsigned target_reads [PORTS];
          errors = error_responses;
          for (int port = 0; port < PORTS; port++) begin
            int other = line_in_set(36 + port, 1);
            targets[port] = line_in_set(32 + port, 40 + 4 * gap + shift);
            read_fault_plan[targets[port]] = 3;
            read_fault_kind[targets[port]] = 1;
            target_reads[port] = ars_of(targets[port]);
            repeat (shift)
              send(port, 0, entry_address(other, random_below(16)));
            send(port, 0, entry_address(targets[port], 2));
            repeat (gap)
              send(port, 0, entry_address(other, random_below(16)));
            send(port, 0, entry_address(targets[port], 9));
            repeat ((10 - shift - gap) % 4)
              send(port, 0, entry_address(other, random_below(16)));
          end
          wait_clients("younger read behind a poisoned read");
          expect_errors(errors, PORTS, "younger read behind a poisoned read");
          for (int port = 0; port < PORTS; port++)
            expect_fills(targets[port], target_reads[port], 4, "younger read behind a poisoned read");
        end
      end
      check_counters("younger reads behind poisoned reads");
      reg_write(IRQ_STATUS, 32'h1);

      // writes alone to a line that is poisoned
      line = line_in_set(13, 1);
      read_fault_plan[line] = 3;
      read_fault_kind[line] = 1;
      errors = error_responses;
      send(0, 1, entry_address(line, 0), random64(), 8'hFF);
      send(1, 1, entry_address(line, 0), random64(), 8'h0F);
      wait_clients("writes to a poisoned line");
      expect_errors(errors, 2, "writes to a poisoned line");
      send(2, 0, entry_address(line, 0));
      wait_clients("read after dropped writes");

      // corrupted host data fails every fill
      line = line_in_set(14, 1);
      corrupt_host(line);
      reads = ars_of(line);
      errors = error_responses;
      send(0, 0, entry_address(line, 4));
      wait_clients("corrupted host line");
      send(1, 0, entry_address(line, 4));
      wait_clients("corrupted host line, again");
      expect_fills(line, reads, 6, "corrupted host line");
      expect_errors(errors, 2, "corrupted host line");
      check_counters("corrupted host line");
      expect_irq(32'h1, "corrupted host line");
      reg_write(IRQ_STATUS, 32'h1);

      // a write-back answered with an error while the host keeps the old line
      line = line_in_set(15, 1);
      send(0, 1, entry_address(line, 7), random64(), 8'hFF);
      wait_clients("line written before a write error");
      write_error_plan[line] = 1;
      write_error_drops[line] = 1;
      disable_engine("drain with a write error");
      check_counters("write error response");
      expect_irq(32'h2, "write error response");
      reg_write(IRQ_STATUS, 32'h2);
      enable_engine();
      errors = error_responses;
      send(1, 0, entry_address(line, 7));
      wait_clients("read after a dropped write-back");
      expect_errors(errors, 1, "read after a dropped write-back");
      send(2, 1, entry_address(line, 0), random64(), 8'hFF);
      wait_clients("write after a dropped write-back");
      expect_errors(errors, 2, "write after a dropped write-back");

      // a write-back answered with an error while the host stores the line
      line = line_in_set(16, 1);
      send(3, 1, entry_address(line, 7), random64(), 8'hFF);
      wait_clients("line written before a stored write error");
      write_error_plan[line] = 1;
      write_error_drops[line] = 0;
      disable_engine("drain with a stored write error");
      enable_engine();
      errors = error_responses;
      send(3, 0, entry_address(line, 7));
      wait_clients("read after a stored write error");
      expect_errors(errors, 0, "read after a stored write error");
      check_counters("stored write error");
      expect_irq(32'h3, "write errors");
      reg_write(IRQ_STATUS, 32'h3);
      expect_irq(32'h0, "interrupts cleared");

      // two lines failing at once, beats interleaved
      host_reorder = 1;
      host_interleave = 1;
      host_read_latency_min = 5;
      host_read_latency_max = 30;
      begin
        int passing = line_in_set(17, 2);
        int poisoned = line_in_set(18, 2);
        read_fault_plan[passing] = 2;
        read_fault_plan[poisoned] = 3;
        errors = error_responses;
        for (int port = 0; port < PORTS; port++) begin
          send(port, port % 2, entry_address(passing, port), random64(), random_mask());
          send(port, port % 2, entry_address(poisoned, 15 - port), random64(), random_mask());
        end
        wait_clients("two failing lines");
        expect_errors(errors, 4, "two failing lines");
      end
      check_counters("two failing lines");
      if (expect_poison.low != expect_poison.high || expect_check_fail.low != expect_check_fail.high)
        fail("errors: the bench lost track of the expected counts");

      // irq follows only the enabled sources
      reg_write(IRQ_ENABLE, 32'h2);
      line = line_in_set(19, 2);
      read_fault_plan[line] = 3;
      send(0, 0, entry_address(line, 1));
      wait_clients("masked poison interrupt");
      reg_expect(IRQ_STATUS, 32'h1, "masked poison interrupt");
      @(posedge bus.clk_reg);
      if (seen.irq !== 1'b0)
        fail("irq high for a poison event while only WB_ERROR is enabled");
      reg_write(IRQ_ENABLE, 32'h1);
      wait_cycles(8);
      if (seen.irq !== 1'b1)
        fail("irq low after enabling a pending poison event");
      reg_write(IRQ_STATUS, 32'h1);
      reg_write(IRQ_ENABLE, 32'h7);

      // the sequence tag wraps after 128 write-backs of one line, and every fill still passes
      // Misses to new lines of the set turn the pseudo-LRU through every way, so the written line leaves
      // within a few of them.
      begin
        int unsigned written_back = aws_of(line_in_set(20, 3));
        int other = 0;
        line = line_in_set(20, 3);
        for (int round = 0; round < 130; round++) begin
          send(round % PORTS, 1, entry_address(line, round % 16), random64(), random_mask());
          wait_clients("write before a write-back");
          for (int miss = 0; miss < 8 && aws_of(line) < written_back + round + 1; miss++) begin
            send(miss % PORTS, 0, entry_address(line_in_set(20, 4 + other % 120), round % 16));
            other++;
            wait_clients("miss that evicts the written line");
            wait_host("write-back of the written line");
          end
        end
        if (aws_of(line) < written_back + 130)
          fail($sformatf("sequence tag wrap: line 0x%04h was written back %0d times, expected 130", line, aws_of(line) - written_back));
        read_line(1, line);
        wait_clients("line read after the sequence tag wrap");
        check_counters("sequence tag wrap");
      end

      // counters clear on any write
      reg_write(POISON_COUNT, 32'h0);
      reg_write(CHECK_FAIL_COUNT, 32'hFFFF_FFFF);
      reg_write(WB_ERROR_COUNT, 32'h1234);
      clear_counts();
      check_counters("counters cleared");
      reg_write(IRQ_STATUS, 32'h7);
      expect_irq(32'h0, "errors, end");
      finish_run("errors");
    endtask

    // REGISTERS, ENABLE, DRAIN AND INITIALIZATION
    task test_regs();
      bit [31:0] data;
      longint unsigned first_base = 64'h0000_0A5A_0030_0000;
      longint unsigned bursts;
      longint unsigned errors;
      int line;
      int unsigned reads;

      // defaults after the power-up reset
      reg_expect(CTRL, 32'h0, "reset value of CTRL");
      reg_expect(STATUS, 32'h0, "reset value of STATUS");
      reg_expect(BASE_LO, 32'h0, "reset value of BASE_LO");
      reg_expect(BASE_HI, 32'h0, "reset value of BASE_HI");
      reg_expect(IRQ_STATUS, 32'h0, "reset value of IRQ_STATUS");
      reg_expect(IRQ_ENABLE, 32'h0, "reset value of IRQ_ENABLE");
      reg_expect(POISON_COUNT, 32'h0, "reset value of POISON_COUNT");
      reg_expect(CHECK_FAIL_COUNT, 32'h0, "reset value of CHECK_FAIL_COUNT");
      reg_expect(WB_ERROR_COUNT, 32'h0, "reset value of WB_ERROR_COUNT");
      reg_expect(FIRST_FAIL, 32'h0, "reset value of FIRST_FAIL");
      reg_expect(12'h024, 32'h0, "unlisted address");
      reg_expect(12'hFFC, 32'h0, "unlisted address");
      if (seen.irq !== 1'b0)
        fail("irq high after reset");

      // fields, byte strobes and read-only bits
      reg_write(BASE_LO, 32'hFFFF_FFFF);
      reg_expect(BASE_LO, 32'hFFF0_0000, "BASE_LO keeps bits 31 to 20");
      reg_write(BASE_HI, 32'h1234_5678);
      reg_write(BASE_HI, 32'hAABB_CCDD, 4'b0101);
      reg_expect(BASE_HI, 32'h12BB_56DD, "BASE_HI written with byte strobes");
      reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
      reg_write(IRQ_ENABLE, 32'h0);
      reg_write(12'h024, 32'hFFFF_FFFF);
      reg_write(FIRST_FAIL, 32'hFFFF_FFFF);
      reg_write(STATUS, 32'hFFFF_FFFF);
      reg_expect(12'h024, 32'h0, "write to an unlisted address");
      reg_expect(FIRST_FAIL, 32'h0, "write to FIRST_FAIL");
      reg_expect(STATUS, 32'h0, "write to STATUS");
      reg_expect(CTRL, 32'h0, "CTRL after writes elsewhere");
      reg_expect(BASE_HI, 32'h12BB_56DD, "BASE_HI after writes elsewhere");

      // a read and a write at once
      fork
        reg_write(IRQ_ENABLE, 32'h5);
        reg_expect(BASE_HI, 32'h12BB_56DD, "BASE_HI read during a write");
      join
      reg_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE written during a read");
      reg_write(IRQ_ENABLE, 32'h0);

      // read data held while RREADY stays low and the register changes
      hold_rready = 1;
      fork
        reg_read(IRQ_ENABLE, data);
        begin
          int waited = 0;
          do begin
            @(posedge bus.clk_reg);
            if (++waited > 1000)
              fail("AXI4-Lite read of IRQ_ENABLE never raised RVALID");
          end while (!seen.lite_rvalid);
          reg_write(IRQ_ENABLE, 32'h6);
          repeat (8) @(posedge bus.clk_reg);
          hold_rready = 0;
        end
      join
      if (data != 32'h0)
        fail($sformatf("IRQ_ENABLE read before a write returned 0x%08h, expected 0x00000000", data));
      reg_expect(IRQ_ENABLE, 32'h6, "IRQ_ENABLE written while a read waited for RREADY");
      reg_write(IRQ_ENABLE, 32'h0);

      // a request waits while the engine is idle
      ports_closed = 1;
      line = line_in_set(5, 9);
      send(0, 0, entry_address(line, 3));
      wait_cycles(200);
      if (outstanding[0].size() != 0)
        fail("a request was accepted before the engine was enabled");

      // initialization, with ENABLE set while it runs
      host_fast();
      host_write_latency_min = 6;
      host_write_latency_max = 6;
      reg_write(IRQ_ENABLE, 32'h4);
      program_base(first_base);
      engine_base = base_register;
      bursts = aw_count;
      irq_rise_seen = 0;
      reg_write(CTRL, 32'h2);
      reg_expect(CTRL, 32'h0, "CTRL.INIT reads zero");
      wait_status(32'h4, 32'h4, "INIT_BUSY while initializing", 2000, 1);
      reg_write(CTRL, 32'h1);
      wait_cycles(2000);
      reg_read(STATUS, data);
      if (data[0] || !data[2])
        fail($sformatf("STATUS 0x%08h during initialization with ENABLE set, expected INIT_BUSY alone", data));
      if (outstanding[0].size() != 0)
        fail("a request was accepted during initialization");

      // The port may open once the last write response of the initialization is in.
      while (aw_count - bursts != LINES || host_pending() != 0)
        @(posedge bus.clk);
      ports_closed = 0;
      wait_status(32'hF, 32'h9, "active after initialization", 100000, 2048);
      if (aw_count - bursts != LINES)
        fail($sformatf("initialization wrote %0d lines, expected %0d", aw_count - bursts, LINES));
      window_initialized();
      if (seen.irq !== 1'b1)
        fail("irq low after initialization with INIT_DONE enabled");
      check_init_done_edge("initialization with ENABLE set");
      reg_expect(IRQ_STATUS, 32'h4, "INIT_DONE interrupt");
      reg_write(IRQ_STATUS, 32'h4);
      reg_expect(IRQ_STATUS, 32'h0, "INIT_DONE interrupt cleared");
      wait_clients("request held over initialization");

      // base writes are ignored while enabled
      reg_write(BASE_LO, 32'h7770_0000);
      reg_write(BASE_HI, 32'h0000_0777);
      reg_expect(BASE_LO, first_base[31:0], "BASE_LO written while enabled");
      reg_expect(BASE_HI, first_base[63:32], "BASE_HI written while enabled");
      for (int tag = 0; tag < 6; tag++)
        fill_line(tag % PORTS, line_in_set(20, tag));
      wait_clients("lines written at the first base");

      // INIT while enabled is ignored, and the cached lines stay
      bursts = aw_count;
      reg_write(CTRL, 32'h3);
      wait_cycles(1000);
      reg_read(STATUS, data);
      if (data[2] || aw_count != bursts)
        fail("initialization started while enabled");
      reg_expect(CTRL, 32'h1, "CTRL after INIT while enabled");
      reads = ars_of(line_in_set(20, 5));
      read_line(1, line_in_set(20, 5));
      wait_clients("line read after INIT while enabled");
      expect_fills(line_in_set(20, 5), reads, 0, "line read after INIT while enabled");

      // drain with slow write responses, INIT during the drain is ignored
      host_write_latency_min = 150;
      host_write_latency_max = 150;
      for (int tag = 6; tag < 12; tag++)
        fill_line(tag % PORTS, line_in_set(21, tag));
      wait_clients("lines written before the drain");
      reg_write(CTRL, 32'h0);
      wait_status(32'h7, 32'h2, "DRAINING", 2000, 1);
      reg_write(CTRL, 32'h2);
      wait_status(32'h7, 32'h0, "idle after the drain", 20000);
      ports_closed = 1;
      bursts = aw_count;
      wait_cycles(1000);
      reg_read(STATUS, data);
      if (data[2] || aw_count != bursts)
        fail("an INIT written during the drain was taken");
      @(negedge bus.clk);
      check_host_matches_model("drain");
      forget_model();

      // a line cached before the disable misses after re-enable
      host_write_latency_min = 4;
      host_write_latency_max = 4;
      line = line_in_set(21, 7);
      reads = ars_of(line);
      enable_engine();
      read_line(2, line);
      wait_clients("line read after re-enable");
      expect_fills(line, reads, 1, "line read after re-enable");

      // base written during a drain is taken at the next enable
      begin
        longint unsigned second_base = 64'h0000_0A5A_0090_0000;
        int clean_line = line_in_set(30, 3);
        int dirty_line = line_in_set(21, 8);
        host_write_latency_min = 150;
        host_write_latency_max = 150;
        fill_line(3, line_in_set(22, 1));
        wait_clients("lines written before the base change");
        reg_write(CTRL, 32'h0);
        wait_status(32'h7, 32'h2, "DRAINING before the base change", 2000, 1);
        program_base(second_base);
        reg_expect(BASE_LO, second_base[31:0], "BASE_LO written during the drain");
        wait_status(32'h7, 32'h0, "idle before the base change", 20000);
        ports_closed = 1;
        @(negedge bus.clk);
        check_host_matches_model("drain before the base change");
        forget_model();
        host_write_latency_min = 4;
        host_write_latency_max = 4;
        enable_engine("enable at the second base");
        // A line never written back reads zeros at the new base; one written back at the first base fails its check there.
        read_line(0, clean_line);
        wait_clients("line read at the second base");
        errors = error_responses;
        send(1, 0, entry_address(dirty_line, 0));
        wait_clients("written-back line read at the second base");
        if (error_responses != errors + 1)
          fail("a line written back at the first base passed its check at the second base");
        disable_engine("drain at the second base");
      end

      // re-initialization: a line cached before the disable must not hit after it
      line = line_in_set(40, 2);
      program_base(first_base);
      enable_engine();
      fill_line(0, line);
      wait_clients("line written before re-initialization");
      read_line(0, line);
      wait_clients("line cached before re-initialization");
      disable_engine("drain before re-initialization");
      enable_engine();
      read_line(1, line);
      wait_clients("line cached again");
      reg_write(CTRL, 32'h0);
      wait_status(32'h7, 32'h0, "idle before re-initialization", 20000);
      ports_closed = 1;
      @(negedge bus.clk);
      check_host_matches_model("drain before re-initialization");
      window_init(first_base);
      enable_engine();
      reads = ars_of(line);
      read_line(2, line);
      wait_clients("line read after re-initialization");
      expect_fills(line, reads, 1, "line read after re-initialization");

      // re-enable during a drain: the drain ends at the old base, then the new base is copied
      begin
        longint unsigned third_base = 64'h0000_0A5B_0000_0000;
        for (int tag = 0; tag < 4; tag++)
          fill_line(tag, line_in_set(23, tag));
        wait_clients("lines written before re-enable during the drain");
        host_write_latency_min = 150;
        host_write_latency_max = 150;
        aw_count_in_other = 0;
        reg_write(CTRL, 32'h0);
        wait_status(32'h7, 32'h2, "DRAINING before re-enable", 2000, 1);
        program_base(third_base);
        engine_base_other = base_register;
        engine_base_other_ok = 1;
        reg_write(CTRL, 32'h1);
        wait_status(32'h7, 32'h1, "active after re-enable during the drain", 20000);
        if (aw_count_in_other != 0)
          fail("the drain wrote lines at the base written during it");
        @(negedge bus.clk);
        check_host_matches_model("drain with re-enable");
        forget_model();
        engine_base = base_register;
        engine_base_other_ok = 0;
        host_write_latency_min = 4;
        host_write_latency_max = 4;
        disable_engine("drain at the third base");
        program_base(first_base);
        enable_engine();
      end

      // register reset alone with dirty lines: the drain uses the copied base
      for (int tag = 0; tag < 20; tag++)
        fill_line(tag % PORTS, line_in_set(tag * 3 % 64, 10 + tag));
      wait_clients("dirty lines before the register reset");
      host_write_latency_min = 40;
      host_write_latency_max = 40;
      bursts = aw_count_in_base;
      pulse_reg_reset();
      reg_expect(CTRL, 32'h0, "CTRL read in the first cycle after the register reset");
      reg_expect(BASE_LO, 32'h0, "BASE_LO after the register reset");
      reg_expect(BASE_HI, 32'h0, "BASE_HI after the register reset");
      reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the register reset");

      // base written during that drain is taken at the next enable
      program_base(64'h0000_0A5A_0030_0000);
      wait_status(32'h7, 32'h0, "idle after the register reset", 20000);
      ports_closed = 1;
      if (aw_count_in_base - bursts < 20)
        fail($sformatf("the drain after a register reset wrote %0d lines at the copied base, expected 20 or more", aw_count_in_base - bursts));
      @(negedge bus.clk);
      check_host_matches_model("drain after the register reset");
      forget_model();
      host_write_latency_min = 4;
      host_write_latency_max = 4;
      enable_engine("enable after the register reset");
      for (int tag = 0; tag < 4; tag++)
        read_line(tag, line_in_set(tag * 3 % 64, 10 + tag));
      wait_clients("lines read after the register reset");
      finish_run("registers");
      disable_engine("final drain");
      test_mode_resets();
    endtask

    // TEST MODE
    // The synchronizers are bypassed, so each reset port acts at the first edge and one clk_reg edge
    // is enough for the registers.
    task test_mode_resets();
      @(negedge bus.clk);
      bus.test_mode = 1;
      reset_bypass = 1;
      reg_write(IRQ_ENABLE, 32'h5);
      reg_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE written in test mode");

      // register reset over one clk_reg edge
      do @(negedge bus.clk); while (bus.clk_reg != 1'b0);
      bus.reg_rst_n = 0;
      @(posedge bus.clk);
      @(posedge bus.clk);
      if (seen.lite_arready || seen.lite_awready)
        fail("AXI4-Lite slave still ready one edge into a register reset in test mode");
      @(negedge bus.clk);
      bus.reg_rst_n = 1;
      reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a one-edge register reset in test mode");
      reg_expect(CTRL, 32'h0, "CTRL after a one-edge register reset in test mode");

      // core reset with the ports open
      program_base(engine_base);
      enable_engine("enable in test mode");
      wait_cycles(4);
      @(negedge bus.clk);
      if (seen.req_ready != 4'hF)
        fail($sformatf("req_ready is 0x%h with the engine active and every slot free", seen.req_ready));
      bus.core_rst_n = 0;
      @(posedge bus.clk);
      @(posedge bus.clk);
      if (seen.req_ready != 4'h0)
        fail($sformatf("req_ready is 0x%h one edge into a core reset in test mode", seen.req_ready));
      repeat (2) @(posedge bus.clk);
      @(negedge bus.clk);
      bus.core_rst_n = 1;
      wait_status(32'h7, 32'h1, "active after a core reset in test mode");
      for (int port = 0; port < PORTS; port++)
        send(port, port % 2, entry_address(line_in_set(port + 5, 30), port), random64(), 8'hFF);
      wait_clients("accesses after a core reset in test mode");
      disable_engine("drain in test mode");

      @(negedge bus.clk);
      bus.test_mode = 0;
      reset_bypass = 0;
    endtask

    // CORE RESETS
    // Let the next write burst through to the chosen beat, hold the W channel there and reset the core.
    // A negative beat resets that many cycles less one after the AW handshake, with no W beat taken.
    task reset_at_write_beat(int beat);
      int taken = 0;
      bit started = 0;
      longint unsigned start = cycle;
      while (!started || taken < beat) begin
        @(posedge bus.clk);
        if (seen.awvalid && seen.awready)
          started = 1;
        if (started && seen.wvalid && seen.wready)
          taken++;
        if (cycle > start + 5000)
          fail($sformatf("core reset sweep: no write burst reached beat %0d", beat));
      end
      wait_cycles(beat < 0 ? -beat - 1 : 6);
      pulse_core_reset(4);
      host_w_budget = -1;
    endtask

    task reset_at_write_response(int delay);
      longint unsigned start = cycle;
      do begin
        @(posedge bus.clk);
        if (cycle > start + 5000)
          fail("core reset sweep: no write response");
      end while (!(seen.bvalid && seen.bready));
      wait_cycles(delay);
      pulse_core_reset(4);
    endtask

    task test_resets();
      longint unsigned base = 64'h0000_0002_0000_0000;
      start_engine(base);
      host_random(2);

      // core reset alone in mid-traffic, requests presented through it, at both phases of clk_reg
      for (int round = 0; round < 4; round++) begin
        pick_hot_lines(4, 6);
        feeding = 1;
        fork
          traffic(300);
          begin
            wait_cycles(random_range(200, 900));
            while (bus.clk_reg != round % 2)
              @(negedge bus.clk);
            pulse_core_reset(4 + round % 2);
          end
        join
        for (int port = 0; port < PORTS; port++)
          send(port, port % 2, entry_address(hot_lines[port], port), random64(), 8'hFF);
        wait_clients("core reset in mid-traffic");
        wait_host("core reset in mid-traffic");
        if (round == 0)
          reg_expect(STATUS, 32'h1, "STATUS after a core reset clears INIT_DONE");
      end

      // core reset at each beat of a write burst, with fills outstanding
      host_fast();
      host_read_latency_min = 60;
      host_read_latency_max = 90;
      host_w_ready_percent = 35;
      host_write_latency_min = 5;
      host_write_latency_max = 5;
      for (int beat = -3; beat <= 8; beat++) begin
        int set = 27 + beat;
        for (int tag = 0; tag < 4; tag++)
          send(tag, 1, entry_address(line_in_set(set, tag), beat + 3), random64(), 8'hFF);
        wait_clients("lines written before the reset sweep");
        for (int port = 1; port < PORTS; port++)
          send(port, 0, entry_address(line_in_set(set + 16, port + 40), 1));
        host_w_budget = beat < 0 ? 0 : beat;
        send(0, 0, entry_address(line_in_set(set, 4), 0));
        reset_at_write_beat(beat);
        wait_clients("core reset at a write beat");
        wait_host("core reset at a write beat");
        for (int tag = 0; tag < 5; tag++)
          send(tag % PORTS, 0, entry_address(line_in_set(set, tag), beat + 3));
        wait_clients("lines read after the reset sweep");
      end

      // core reset while write responses update the integrity entries
      host_write_latency_min = 1;
      host_write_latency_max = 3;
      host_w_ready_percent = 100;
      for (int delay = 0; delay < 4; delay++) begin
        int set = 44 + delay;
        for (int tag = 0; tag < 4; tag++)
          send(tag, 1, entry_address(line_in_set(set, tag), 3), random64(), 8'hFF);
        wait_clients("lines written before the response sweep");
        send(0, 0, entry_address(line_in_set(set, 4), 0));
        send(1, 0, entry_address(line_in_set(set, 5), 0));
        reset_at_write_response(delay);
        wait_clients("core reset at a write response");
        wait_host("core reset at a write response");
        for (int tag = 0; tag < 6; tag++)
          send(tag % PORTS, 0, entry_address(line_in_set(set, tag), 3));
        wait_clients("lines read after the response sweep");
      end

      // lines written back before the resets still pass their checks
      for (int beat = -3; beat <= 8; beat++)
        for (int tag = 0; tag < 4; tag++)
          send(tag, 0, entry_address(line_in_set(27 + beat, tag), 9));
      wait_clients("lines read at the end of the reset sweeps");

      // register reset alone in mid-traffic, a register read in the first cycle after it
      host_random(3);
      feeding = 1;
      fork
        traffic(200);
        begin
          wait_cycles(random_range(200, 600));
          pulse_reg_reset();
          reg_expect(CTRL, 32'h0, "CTRL read in the first cycle after a register reset");
          wait_status(32'h7, 32'h0, "drain after a register reset", 40000);
          ports_closed = 1;
          @(negedge bus.clk);
          check_host_matches_model("drain after a register reset in mid-traffic");
          forget_model();
          program_base(base);
          enable_engine("enable after a register reset");
        end
      join
      wait_clients("register reset in mid-traffic");
      begin
        string text = "";
        foreach (cut_bursts[i])
          text = {text, $sformatf(" %0d", cut_bursts[i])};
        $display("core resets cut %0d write bursts, after these numbers of data beats:%s", cut_bursts.size(), text);
      end
      finish_run("resets");
    endtask

    // CHIP RESETS
    task test_chip_reset();
      longint unsigned base = 64'h0000_0000_0F00_0000;
      start_engine(base);
      host_random(1);
      pick_hot_lines(4, 6);
      for (int round = 0; round < 3; round++) begin
        feeding = 1;
        fork
          traffic(250);
          begin
            wait_cycles(random_range(150, 900));
            pulse_chip_reset(chance(50));
            ports_closed = 1;
            reg_expect(STATUS, 32'h0, "STATUS after a chip reset");
            check_counters("after a chip reset");
            program_base(base);
            enable_engine("enable after a chip reset");
          end
        join
        wait_clients("chip reset in mid-traffic");
        wait_host("chip reset in mid-traffic");
      end
      finish_run("chip resets");
      disable_engine("final drain");
    endtask

    // OVERLAPPING RESETS
    // Register and core resets of minimum length that overlap without making a chip reset, with the
    // interconnect running. At each reset the host holds the W channel at one beat of an open burst,
    // ARREADY low with an AR waiting, and in every other trial AWREADY low, so that what the master
    // presents must stay on the port through both resets. Trial t takes the offset of core_rst_n
    // from OVERLAP_OFFSETS[t % 10] and the held W beat from t % 8, so the last beat is held at every
    // offset. +overlap_offset=N runs the trials of one offset.
    localparam int OVERLAP_OFFSETS [10] = '{3, 5, -3, -2, -1, 0, 1, 2, 4, 6};
    localparam int OVERLAP_TRIALS = 40;
    localparam int OVERLAP_DRAIN_LIMIT = 5000;

    // An AR is seen waiting for ARREADY before the W channel is held. Fill beats wait for the copies of
    // their victims, which wait for the W channel, so once W is held the ports soon wait only on fills
    // and no new miss issues an AR. With ARREADY low the write-backs can run out before one reaches the
    // beat, so after HOLD_ATTEMPT cycles both are let go for a while and tried again.
    localparam int HOLD_ATTEMPT = 300;

    task hold_host_at(int beat, bit hold_aw, string what);
      longint unsigned start = cycle;
      bit held = 0;
      while (!held) begin
        longint unsigned attempt;
        host_ar_ready_percent = 0;
        do begin
          @(posedge bus.clk);
          if (cycle > start + 8000)
            fail($sformatf("%s: no AR waited for ARREADY within 8000 cycles", what));
        end while (!(seen.arvalid && !seen.arready));
        attempt = cycle;
        host_w_hold_beat = beat;
        host_w_ready_percent = 100;
        do begin
          @(posedge bus.clk);
          held = seen.wvalid && !seen.wready && host_w_next_beat == beat;
        end while (!held && cycle < attempt + HOLD_ATTEMPT);
        if (!held) begin
          if (cycle > start + 8000)
            fail($sformatf("%s: no write burst reached W beat %0d with an AR waiting within 8000 cycles", what, beat));
          release_host();
          wait_cycles(random_range(20, 100));
        end
      end
      if (hold_aw)
        host_aw_ready_percent = 0;
    endtask

    task release_host();
      host_w_hold_beat = -1;
      host_ar_ready_percent = 30;
      host_aw_ready_percent = 30;
      host_w_ready_percent = 35;
    endtask

    task test_overlap();
      int only_offset;
      bit one_offset = $value$plusargs("overlap_offset=%d", only_offset);
      longint unsigned base = engine_base;
      if (!ports_closed)
        disable_engine("drain before the overlapping resets");
      host_fast();
      program_base(base);
      enable_engine("enable before the overlapping resets");

      for (int trial = 0; trial < OVERLAP_TRIALS; trial++) begin
        int offset = OVERLAP_OFFSETS[trial % 10];
        int beat = trial % 8;
        bit hold_aw = trial % 2;
        string held_aw = hold_aw ? ", AWREADY low" : "";
        string what = $sformatf("overlapping resets, core_rst_n %0d edges after reg_rst_n, W beat %0d held%s",
                                offset, beat, held_aw);
        if (one_offset && offset != only_offset)
          continue;

        // host that holds its readies low much of the time
        host_random(trial);
        host_ar_ready_percent = 30;
        host_aw_ready_percent = 30;
        host_w_ready_percent = 35;
        host_w_before_aw = 0;
        pick_hot_lines(3, 6);

        feeding = 1;
        fork
          traffic(200);
          begin
            wait_cycles(random_range(150, 400));
            hold_host_at(beat, hold_aw, what);
            $display("%0d %s", cycle, what);
            overlap_resets(offset);
            reg_expect(CTRL, 32'h0, {what, ", CTRL read in the first cycle after the resets"});
            wait_cycles(random_range(4, 40));
            release_host();
            wait_status(32'h7, 32'h0, {what, ", drain"}, 40000);
            ports_closed = 1;
            @(negedge bus.clk);
            check_host_matches_model({what, ", drain"});
            forget_model();
            program_base(base);
            enable_engine({what, ", enable"});
          end
        join
        wait_clients(what);
        wait_host(what, OVERLAP_DRAIN_LIMIT);
        if (w_bursts_open != 0)
          fail($sformatf("%s: %0d write bursts never delivered their last beat", what, w_bursts_open));
        if (trace)
          $display("%0d %s: done", cycle, what);
      end
      host_fast();
      finish_run("overlapping resets");
    endtask

    // CLOCK CROSSINGS
    // The host latency steps by one clk cycle per trial, so the events reach the registers at both phases of clk_reg.
    task test_crossing();
      bit [31:0] data;
      start_engine(64'h0000_0000_4000_0000);
      reg_write(IRQ_ENABLE, 32'h7);

      // poison and check-fail events
      for (int trial = 0; trial < 6; trial++) begin
        int line = line_in_set(trial, 20);
        host_read_latency_min = 20 + trial;
        host_read_latency_max = 20 + trial;
        read_fault_plan[line] = 3;
        read_fault_kind[line] = trial % 2 + 1;
        send(trial % PORTS, 0, entry_address(line, trial));
        wait_clients("poison crossing");
        wait_cycles(8);
        check_counters($sformatf("poison crossing, trial %0d", trial));
        expect_irq(32'h1, "poison crossing");
        reg_write(IRQ_STATUS, 32'h1);

        line = line_in_set(trial, 21);
        read_fault_plan[line] = 1;
        send(trial % PORTS, 0, entry_address(line, trial));
        wait_clients("check-fail crossing");
        wait_cycles(8);
        check_counters($sformatf("check-fail crossing, trial %0d", trial));
      end

      // write-back error events
      for (int trial = 0; trial < 4; trial++) begin
        int line = line_in_set(trial + 10, 22);
        send(0, 1, entry_address(line, 0), random64(), 8'hFF);
        wait_clients("write error crossing");
        host_write_latency_min = 20 + trial;
        host_write_latency_max = 20 + trial;
        write_error_plan[line] = 1;
        write_error_drops[line] = 0;
        disable_engine("write error crossing");
        check_counters($sformatf("write error crossing, trial %0d", trial));
        expect_irq(32'h2, "write error crossing");
        reg_write(IRQ_STATUS, 32'h2);
        enable_engine();
      end

      // a reset at each cycle of an event transfer: every count stays within what may have reached the registers
      host_read_latency_min = 20;
      host_read_latency_max = 20;
      for (int offset = 0; offset < 6; offset++) begin
        int line = line_in_set(offset + 30, 24);
        int unsigned failed_fills = fills_failed;
        read_fault_plan[line] = 3;
        read_fault_kind[line] = 1;
        send(offset % PORTS, 0, entry_address(line, offset));
        while (fills_failed < failed_fills + 3)
          @(posedge bus.clk);
        wait_cycles(offset);
        if (offset % 2 == 0) begin
          pulse_core_reset(4);
        end else begin
          pulse_reg_reset();
          wait_status(32'h7, 32'h0, "drain after a register reset in a transfer", 20000);
          ports_closed = 1;
          forget_model();
          program_base(engine_base);
          reg_write(IRQ_ENABLE, 32'h7);
          enable_engine("enable after a register reset in a transfer");
        end
        wait_clients("reset in an event transfer");
        wait_host("reset in an event transfer");
        wait_cycles(8);
        check_counters($sformatf("reset %0d cycles after a poisoning fill", offset));
        reg_write(IRQ_STATUS, 32'h7);
      end
      reg_write(POISON_COUNT, 32'h0);
      reg_write(CHECK_FAIL_COUNT, 32'h0);
      reg_write(WB_ERROR_COUNT, 32'h0);
      clear_counts();

      // a counter clear is taken once: one event after it counts one
      reg_write(POISON_COUNT, 32'h0);
      reg_write(CHECK_FAIL_COUNT, 32'h0);
      reg_write(WB_ERROR_COUNT, 32'h0);
      clear_counts();
      check_counters("counters cleared");
      begin
        int line = line_in_set(50, 23);
        read_fault_plan[line] = 1;
        send(1, 0, entry_address(line, 1));
        wait_clients("check fail after the clear");
        wait_cycles(8);
        reg_read(CHECK_FAIL_COUNT, data);
        if (data != 1)
          fail($sformatf("check-fail count %0d after one failed check following a clear, expected 1", data));
      end

      // one INIT command, one initialization
      disable_engine("drain before the second initialization");
      host_write_latency_min = 3;
      host_write_latency_max = 3;
      window_init(64'h0000_0000_4000_0000);
      reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the second initialization");
      finish_run("crossing");
    endtask

    // DESIGN REVIEW CASES
    task hits_over(int port, int first_line, int lines);
      int step = 0;
      while (feeding) begin
        if (request_queue[port].size() < 4) begin
          send(port, 0, entry_address(first_line + 64 * ((step / 16) % lines), step % 16));
          step++;
        end
        @(posedge bus.clk);
      end
    endtask

    task hits_to_macro(int port, int line, int row);
      int step = 0;
      while (feeding) begin
        if (request_queue[port].size() < 4) begin
          send(port, 0, entry_address(line, 4 * row + step % 2));
          step++;
        end
        @(posedge bus.clk);
      end
    endtask

    task test_review();
      longint unsigned start;
      start_engine(64'h0000_0007_7700_0000);
      client_valid_percent = 100;
      client_ready_percent = 100;
      host_read_latency_min = 8;
      host_read_latency_max = 16;
      host_reorder = 1;
      host_interleave = 1;

      // hits streaming through the macros that fills and victim copies use
      for (int port = 1; port < PORTS; port++)
        for (int tag = 0; tag < 4; tag++)
          fill_line(port, line_in_set(port, tag));
      for (int tag = 0; tag < 4; tag++)
        fill_line(0, line_in_set(0, tag));
      wait_clients("review, resident lines");
      feeding = 1;
      fork
        hits_over(1, line_in_set(1, 0), 4);
        hits_over(2, line_in_set(2, 0), 4);
        hits_over(3, line_in_set(3, 0), 4);
      join_none
      for (int tag = 4; tag < 16; tag++)
        send(0, 1, entry_address(line_in_set(0, tag), tag % 16), random64(), random_mask());
      while (request_queue[0].size() != 0 || outstanding[0].size() != 0)
        @(posedge bus.clk);
      feeding = 0;
      wait_clients("review, hits against fills and copies");

      // two misses to ways 0 and 1 (then 2 and 3) of one set, completing in both orders
      for (int order = 0; order < 2; order++) begin
        int set = 40 + order;
        for (int tag = 0; tag < 4; tag++)
          fill_line(tag, line_in_set(set, tag));
        wait_clients("review, old lines of the set");
        disable_engine("review, drain before the paired misses");
        enable_engine();
        for (int pair = 0; pair < 2; pair++) begin
          int first = line_in_set(set, 10 + 2 * pair);
          int second = line_in_set(set, 11 + 2 * pair);
          read_latency_of_line[first] = order == 0 ? 80 : 10;
          read_latency_of_line[second] = order == 0 ? 10 : 80;
          send(0, 0, entry_address(first, 0));
          send(1, 0, entry_address(second, 0));
          wait_clients("review, paired misses");
        end
        read_latency_of_line.delete();
        for (int tag = 0; tag < 4; tag++) begin
          int unsigned reads = ars_of(line_in_set(set, tag));
          send(2, 0, entry_address(line_in_set(set, tag), 5));
          wait_clients("review, old line after paired misses");
          expect_fills(line_in_set(set, tag), reads, 1, "review, old line after paired misses");
        end
      end

      // same-port write then read with the fill table full and write-backs pending
      begin
        int target = line_in_set(50, 7);
        for (int tag = 0; tag < 4; tag++) begin
          fill_line(tag, line_in_set(48, tag));
          fill_line(tag, line_in_set(49, tag));
        end
        wait_clients("review, dirty lines before the full table");
        host_reorder = 0;
        host_interleave = 0;
        host_read_latency_min = 300;
        host_read_latency_max = 300;
        host_write_latency_min = 300;
        host_write_latency_max = 300;
        for (int tag = 4; tag < 8; tag++) begin
          send(1 + tag % 3, 0, entry_address(line_in_set(48, tag), 0));
          send(1 + (tag + 1) % 3, 0, entry_address(line_in_set(49, tag), 0));
        end
        wait_cycles(60);
        if (host_pending() < 8)
          fail($sformatf("review: %0d host transactions open, expected a full fill table", host_pending()));
        send(0, 1, entry_address(target, 3), random64(), 8'hFF);
        send(0, 0, entry_address(target, 3));
        send(0, 1, entry_address(target, 3), random64(), 8'hF0);
        send(0, 0, entry_address(target, 3));
        send(0, 0, entry_address(target, 7));
        wait_clients("review, same-port order with a full table");
        wait_host("review, same-port order with a full table");
      end

      // same-port read after a write that waits on a fill
      host_read_latency_min = 40;
      host_read_latency_max = 40;
      host_write_latency_min = 4;
      host_write_latency_max = 4;
      host_reorder = 1;
      for (int round = 0; round < 4; round++) begin
        int target = line_in_set(52 + round, 3);
        send(round, 1, entry_address(target, 2), random64(), random_mask());
        send(round, 0, entry_address(target, 2));
        send((round + 1) % PORTS, 0, entry_address(target, 2));
        send(round, 1, entry_address(target, 2), random64(), random_mask());
        send(round, 0, entry_address(target, 2));
        wait_clients("review, read after a write waiting on a fill");
      end

      // a dirty victim copy against hits from three ports to data macro 0
      begin
        int set = 60;
        host_read_latency_min = 20;
        host_read_latency_max = 20;
        for (int tag = 0; tag < 4; tag++) begin
          fill_line(0, line_in_set(set, tag));
          wait_clients("review, ways filled in order");
        end
        // Pair 0 holds row 0 of way 0, row 3 of way 1 and row 2 of way 2.
        feeding = 1;
        fork
          hits_to_macro(1, line_in_set(set, 0), 0);
          hits_to_macro(2, line_in_set(set, 1), 3);
          hits_to_macro(3, line_in_set(set, 2), 2);
        join_none
        wait_cycles(200);
        start = cycle;
        send(0, 0, entry_address(line_in_set(set, 9), 4));
        while (outstanding[0].size() != 0 || request_queue[0].size() != 0) begin
          @(posedge bus.clk);
          if (cycle > start + 400)
            fail("review: a miss with a dirty victim waited 400 cycles behind hits to one data macro");
        end
        feeding = 0;
        wait_clients("review, copy against hits");
      end

      // a dirty victim copy while a fill waits for its last beat
      // The fills go to ways 0 to 3 of an empty set in turn, so the held beat's row lies in each odd
      // data macro once, and the write-back of a dirty victim in another set must not wait for it.
      begin
        int held_set = 62;
        int dirty_set = 61;
        host_interleave = 0;
        for (int tag = 0; tag < 4; tag++)
          fill_line(1, line_in_set(dirty_set, tag));
        wait_clients("review, dirty set before the held fills");
        wait_host("review, dirty set before the held fills");
        for (int way = 0; way < 4; way++) begin
          int held = line_in_set(held_set, way);
          longint unsigned bursts;
          longint unsigned beats = r_beat_count;
          last_beat_held_to[held] = cycle + 100000;
          send(0, 0, entry_address(held, 1));
          start = cycle;
          while (r_beat_count < beats + 7) begin
            @(posedge bus.clk);
            if (cycle > start + 400)
              fail($sformatf("review: the fill of line 0x%04h sent %0d beats in 400 cycles", held, r_beat_count - beats));
          end
          wait_cycles(8);
          bursts = wlast_count;
          start = cycle;
          send(1, 1, entry_address(line_in_set(dirty_set, 4 + way), 6), random64(), 8'hFF);
          while (wlast_count == bursts) begin
            @(posedge bus.clk);
            if (cycle > start + 200)
              fail($sformatf("review: a write-back waited 200 cycles while the fill of line 0x%04h (way %0d) held its last beat",
                             held, way));
          end
          last_beat_held_to[held] = cycle;
          wait_clients("review, copy while a fill holds its last beat");
          last_beat_held_to.delete(held);
        end
      end
      finish_run("review");
      disable_engine("final drain");
    endtask

    // STARVATION
    // More lines of one set than it has ways are streamed from every port, so every way freed by a fill
    // is contended by parked requests. In half of the trials one port has a line of its own and must win
    // a way for it against the other three.
    localparam int STARVE_TRIALS = 36;
    localparam int STARVE_TRAFFIC_CYCLES = 5000;
    localparam int FILL_MARGIN = 40;                      // copy, slices, beats, check and three bursts ahead
    localparam int TURNS = 17;                            // four replay turns for each of four slots, and its own fill
    int starve_lines [PORTS][$];
    longint unsigned oldest_age [PORTS];
    bit watching = 0;

    // A fill-table entry is held for the read latency plus FILL_MARGIN, and every fill of the set frees
    // a way. A request may wait for TURNS such fills and one write-back, and never longer than
    // WAIT_LIMIT. L and W are the host's latencies so far in the trial, so a burst that a reordering
    // host keeps back raises the bound while it waits.
    function automatic longint unsigned starve_bound();
      longint unsigned bound = TURNS * (host_read_latency() + FILL_MARGIN) + host_write_latency() + FILL_MARGIN;
      return bound > WAIT_LIMIT ? WAIT_LIMIT : bound;
    endfunction

    // The oldest outstanding access of each port is watched while it waits, not only at its response.
    task watch_waits();
      while (watching) begin
        @(negedge bus.clk);
        for (int port = 0; port < PORTS; port++) begin
          if (outstanding[port].size() != 0) begin
            longint unsigned age = cycle - outstanding[port][0].accepted;
            if (age > oldest_age[port])
              oldest_age[port] = age;
            if (age >= starve_bound())
              fail($sformatf("%s has waited %0d cycles, the bound is %0d (L %0d, W %0d)", access_text(outstanding[port][0]),
                             age, starve_bound(), host_read_latency(), host_write_latency()));
          end
        end
      end
    endtask

    task contend(int port);
      while (feeding) begin
        if (request_queue[port].size() < 2) begin
          int line = starve_lines[port][random_below(starve_lines[port].size())];
          bit [16:0] address = entry_address(line, random_below(16));
          bit write = chance(50);
          if (!in_flight.exists(int'(address)) || in_flight[int'(address)] < ENTRY_LIMIT)
            send(port, write, address, random64(), write ? random_mask() : 8'hFF);
        end
        @(posedge bus.clk);
      end
    endtask

    // Trial t takes the line count from t / 9, the host latency from (t / 3) % 3 and the response order
    // from t % 3. +trial=N runs trial N alone.
    task test_starve(int unsigned seed);
      int line_counts [4] = '{5, 6, 8, 12};
      string latency_names [3] = '{"short", "long", "random"};
      string order_names [3] = '{"in order", "reversed", "random"};
      longint unsigned run_longest = 0;
      string run_longest_text = "";
      int first = 0;
      int last = STARVE_TRIALS - 1;
      if ($value$plusargs("trial=%d", first))
        last = first;
      start_engine(64'h0000_0003_5500_0000);
      client_valid_percent = 100;
      client_ready_percent = 100;

      for (int trial = first; trial <= last; trial++) begin
        int count = line_counts[trial / 9];
        int latency = (trial / 3) % 3;
        int order = trial % 3;
        int set = (7 * trial + seed) % 64;
        bit private_line = (trial + seed) % 2;
        int victim = (trial / 2 + seed) % PORTS;
        longint unsigned fills = fill_count;
        longint unsigned responses = read_responses + write_responses + error_responses;
        string pattern = "every port on every line";

        // host latency and response order
        host_fast();
        case (latency)
          0: begin
            host_read_latency_min = 4;
            host_read_latency_max = 4;
          end
          1: begin
            host_read_latency_min = 150;
            host_read_latency_max = 150;
            host_write_latency_min = 150;
            host_write_latency_max = 150;
          end
          default: begin
            host_read_latency_min = 2;
            host_read_latency_max = 250;
            host_write_latency_min = 1;
            host_write_latency_max = 150;
          end
        endcase
        host_reverse = order == 1;
        host_reorder = order == 2;
        host_interleave = order == 2;
        longest_read_latency = 0;
        longest_write_latency = 0;

        // lines of the set, the first one private to the victim port
        for (int port = 0; port < PORTS; port++)
          starve_lines[port].delete();
        for (int index = 0; index < count; index++) begin
          int line = line_in_set(set, (13 * trial + 5 * index + 1) % 128);
          for (int port = 0; port < PORTS; port++)
            if (!private_line || (index == 0) == (port == victim))
              starve_lines[port].push_back(line);
        end
        if (private_line)
          pattern = $sformatf("port %0d alone on one line", victim);

        // traffic, then drain
        longest_wait = 0;
        longest_wait_text = "";
        oldest_age = '{default: 0};
        feeding = 1;
        watching = 1;
        fork
          watch_waits();
          contend(0);
          contend(1);
          contend(2);
          contend(3);
          begin
            wait_cycles(STARVE_TRAFFIC_CYCLES);
            feeding = 0;
          end
        join_none
        wait (!feeding);
        wait_clients("starvation trial");
        wait_host("starvation trial");

        // Two edges let the watcher see the flag low before the next trial raises it again.
        watching = 0;
        repeat (2) @(negedge bus.clk);

        $display("starve trial %0d: %0d lines, %s latency, %s order, %s: longest wait %0d cycles (bound %0d, L %0d, W %0d), %0d responses, %0d fills; %s",
                 trial, count, latency_names[latency], order_names[order], pattern, longest_wait, starve_bound(),
                 host_read_latency(), host_write_latency(),
                 read_responses + write_responses + error_responses - responses, fill_count - fills, longest_wait_text);
        if (private_line)
          $display("starve trial %0d: port %0d, alone on its line, waited at most %0d cycles", trial, victim, oldest_age[victim] + 1);
        if (longest_wait > run_longest) begin
          run_longest = longest_wait;
          run_longest_text = longest_wait_text;
        end
      end

      longest_wait = run_longest;
      longest_wait_text = run_longest_text;
      host_fast();
      finish_run("starve");
      disable_engine("final drain");
    endtask

    // WRITE-BACK TRACKER AT ITS LIMIT
    // The fill-rate traffic with dirty victims and B exactly W cycles after the later of the AW
    // handshake and the last W beat, so write-backs keep the tracker full. W 42 is the highest W at
    // which the rates hold, and W 60 holds the tracker full for longer, which lets the forced grants
    // of a starvation cap find a freed entry ahead of a parked replay at every free. A trial starts
    // from a drained engine with every way dirty and runs the traffic for the given number of cycles,
    // then drains, so a request held back for the whole trial waits well past the bound. Whether a
    // replay meets a tracker free at its own T edge depends on the phase of the traffic, so each case
    // is tried with the ports starting 0 to 3 cycles apart. Every request must be answered within
    // (4 x QUEUE_DEPTH + 1)(L + 40) + W + 40 cycles, the response bound of the design decisions. L
    // and W are taken as the host is set, because a burst that waits for the R channel behind the
    // fills before it shows a longer read latency to the host model (60 cycles and more at L 24)
    // without any fault of the engine.
    // +tracker_latency=L, +tracker_write=W and +tracker_traffic=N run one case instead of the list
    // (L 24, W 42 and 4,000 cycles unless given), and +tracker_skew=K one skew alone.
    localparam int TRACKER_LATENCIES [3] = '{24, 40, 24};
    localparam int TRACKER_WRITE_LATENCIES [3] = '{42, 42, 60};
    localparam int TRACKER_TRAFFIC [3] = '{4000, 4000, 12000};
    localparam int TRACKER_SKEWS = 4;
    localparam int BOUND_QUEUE_DEPTH = 4;               // QUEUE_DEPTH of the engine in the bench
    localparam int BOUND_MARGIN = 40;

    function automatic int response_limit(int read_latency, int write_latency);
      return (4 * BOUND_QUEUE_DEPTH + 1) * (read_latency + BOUND_MARGIN) + write_latency + BOUND_MARGIN;
    endfunction

    task tracker_trial(int latency, int write_latency, int traffic, int skew);
      string what = $sformatf("write-back tracker traffic at L %0d, W %0d, ports %0d cycles apart", latency,
                              write_latency, skew);
      int bound = response_limit(latency, write_latency);
      longint unsigned fills;
      longint unsigned bursts;
      longint unsigned started;
      rate_start(write_latency, "write-back tracker traffic");
      rate_write = 1;
      fills = fill_count;
      bursts = wlast_count;
      started = cycle;
      host_read_latency_min = latency;
      host_read_latency_max = latency;
      longest_wait = 0;
      longest_wait_text = "";

      feeding = 1;
      for (int port = 0; port < PORTS; port++)
        fork
          automatic int index = port;
          begin
            wait_cycles(index * skew);
            rate_sweep(index);
          end
        join_none
      wait_cycles(traffic);
      feeding = 0;
      wait_clients(what);

      $display("%s: %0d fills and %0d write-backs in %0d cycles, longest wait %0d cycles, bound %0d: %s",
               what, fill_count - fills, wlast_count - bursts, cycle - started, longest_wait, bound, longest_wait_text);
      if (longest_wait > bound)
        fail($sformatf("%s: %s, waited %0d cycles, the bound is %0d", what, longest_wait_text, longest_wait, bound));
    endtask

    task test_tracker();
      int latency = 24;
      int write_latency = 42;
      int traffic = 4000;
      int only_skew = -1;
      bit chosen = 0;
      chosen |= $value$plusargs("tracker_latency=%d", latency);
      chosen |= $value$plusargs("tracker_write=%d", write_latency);
      chosen |= $value$plusargs("tracker_traffic=%d", traffic);
      void'($value$plusargs("tracker_skew=%d", only_skew));

      for (int i = 0; i < (chosen ? 1 : $size(TRACKER_LATENCIES)); i++)
        for (int skew = 0; skew < TRACKER_SKEWS; skew++)
          if (only_skew < 0 || only_skew == skew) begin
            if (chosen)
              tracker_trial(latency, write_latency, traffic, skew);
            else
              tracker_trial(TRACKER_LATENCIES[i], TRACKER_WRITE_LATENCIES[i], TRACKER_TRAFFIC[i], skew);
          end
      finish_run("write-back tracker traffic");
    endtask

    // RUN
    task run();
      string test = "latency";
      int unsigned seed = 1;
      void'($value$plusargs("test=%s", test));
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      seed_random(seed);
      init_bench_state();

      // power-up chip reset, both ports low over exactly six clk_reg edges
      bus.core_rst_n = 0;
      bus.reg_rst_n = 0;
      bus.fabric_rst_n = 0;
      repeat (6) @(posedge bus.clk_reg);
      @(negedge bus.clk);
      bus.core_rst_n = 1;
      bus.reg_rst_n = 1;
      bus.fabric_rst_n = 1;
      repeat (6) @(posedge bus.clk);
      checks_on = 1;
      $display("test %s, seed %0d", test, seed);

      case (test)
        "workload": test_workload();
        "latency": test_latency();
        "random": test_random(seed);
        "errors": test_errors();
        "regs": test_regs();
        "resets": test_resets();
        "chip_reset": test_chip_reset();
        "crossing": test_crossing();
        "review": test_review();
        "starve": test_starve(seed);
        "fill_rate": begin
          start_engine(64'h0000_0000_0010_0000);
          test_fill_rate();
        end
        "tracker": begin
          start_engine(64'h0000_0000_0010_0000);
          test_tracker();
        end
        default: fail($sformatf("unknown test %s", test));
      endcase

      // tests that follow the main one in its run
      if (!failed && $test$plusargs("overlap"))
        test_overlap();
      if (!failed && $test$plusargs("fill_rate"))
        test_fill_rate();
      if (!failed && $test$plusargs("tracker") && test != "tracker")
        test_tracker();

      if (!failed) begin
        $display("accesses: %0d reads, %0d writes, %0d errors; host: %0d fills (%0d failed), %0d write bursts; %0d cycles",
                 read_responses, write_responses, error_responses, fill_count, fills_failed, wlast_count, cycle);
        $display("BENCH PASS");
      end
    endtask

  endclass

endpackage
