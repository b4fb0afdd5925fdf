// Shared state, host memory and reference model of the hmb_engine testbench.
package hmb_tb_pkg;

  // SIZES
  localparam int LINES = 8192;
  localparam int PORTS = 4;
  localparam int SLOTS = 8;                             // accesses in flight to one entry
  localparam longint unsigned WINDOW_BYTES = 64'h10_0000;

  // REGISTER MAP
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] BASE_LO = 12'h008;
  localparam bit [11:0] BASE_HI = 12'h00C;
  localparam bit [11:0] IRQ_STATUS = 12'h010;
  localparam bit [11:0] IRQ_ENABLE = 12'h014;
  localparam bit [11:0] POISON_COUNT = 12'h018;
  localparam bit [11:0] CHECK_FAIL_COUNT = 12'h01C;
  localparam bit [11:0] WB_ERROR_COUNT = 12'h020;
  localparam bit [11:0] FIRST_FAIL = 12'h028;

  // RUN STATE
  longint unsigned cycle = 0;                           // clk edges so far
  bit failed = 0;
  bit checks_on = 0;                                    // set once the power-up reset has acted
  bit trace = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endfunction

  // DESIGN OUTPUTS FOR THE TESTS
  // Sampled at each falling edge of clk, so a test that wakes on a rising edge reads the values from
  // before it. Verilator cannot take these through the interface: with coverage on, interface members
  // driven by the design retrigger each other without end.
  typedef struct {
    bit lite_awready;
    bit lite_wready;
    bit [1:0] lite_bresp;
    bit lite_bvalid;
    bit lite_arready;
    bit [31:0] lite_rdata;
    bit [1:0] lite_rresp;
    bit lite_rvalid;
    bit irq;
    bit [3:0] req_ready;
    bit awvalid;
    bit awready;
    bit wvalid;
    bit wready;
    bit arvalid;
    bit arready;
    bit bvalid;
    bit bready;
  } outputs_t;
  outputs_t seen = '{default: 0};

  // RANDOM NUMBERS
  // A private generator keeps every run identical on RTL and netlists, whatever $urandom is seeded with.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;
    repeat (16) void'(random32());
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return bound == 0 ? 0 : random32() % bound;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return high <= low ? low : low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  // HOST MODEL SETTINGS
  int unsigned host_read_latency_min = 4;
  int unsigned host_read_latency_max = 4;
  int unsigned host_write_latency_min = 4;              // last W beat to BVALID
  int unsigned host_write_latency_max = 4;
  int unsigned host_ar_ready_percent = 100;
  int unsigned host_aw_ready_percent = 100;
  int unsigned host_w_ready_percent = 100;
  int unsigned host_r_valid_percent = 100;
  int unsigned host_b_valid_percent = 100;
  bit host_reorder = 0;                                 // bursts of different IDs answered in any order
  bit host_reverse = 0;                                 // the newest ready burst answered first
  int unsigned host_reverse_wait = 0;                   // a burst ready for this long goes first, 0 for no limit
  bit host_interleave = 0;                              // read beats of different IDs mixed
  bit host_w_before_aw = 0;                             // WREADY may rise before the AW handshake
  int host_w_budget = -1;                               // W beats still to accept, -1 for no limit
  int host_w_hold_beat = -1;                            // WREADY low while the next W beat is this beat of its burst
  int unsigned host_read_fault_percent = 0;             // transient fill faults drawn at random
  int unsigned host_write_error_percent = 0;            // BRESP SLVERR drawn at random, data stored
  bit host_in_reset = 1;                                // the fabric is reset with a chip reset
  int unsigned host_open = 0;                           // transactions the host has taken and not finished
  int unsigned read_latency_of_line [int];              // line: read latency that overrides the range
  longint unsigned last_beat_held_to [int];             // line: edge of its last R beat, for ARs taken while listed

  function automatic int unsigned host_pending();
    return host_open;
  endfunction

  // FAULT PLANS
  int unsigned read_fault_plan [int];                   // line: fills still to corrupt
  int unsigned read_fault_kind [int];                   // line: 0 random, 1 bit flip, 2 RRESP SLVERR
  int unsigned write_error_plan [int];                  // line: write-backs still to answer SLVERR
  bit write_error_drops [int];                          // line: the host keeps its old data

  // HOST STATISTICS
  longint unsigned ar_count = 0;
  longint unsigned aw_count = 0;
  longint unsigned fill_count = 0;                      // last beats of read bursts
  longint unsigned wlast_count = 0;                     // last beats of write bursts
  longint unsigned r_beat_count = 0;
  int unsigned w_bursts_open = 0;                       // AWs shown whose last W beat has not been taken
  int unsigned host_w_next_beat = 0;                    // beat of its burst that the next W beat is
  longint unsigned aw_count_in_base = 0;
  longint unsigned aw_count_in_other = 0;
  int unsigned ar_count_of_line [int];
  int unsigned aw_count_of_line [int];
  longint unsigned write_response_edge = 0;             // clk edge of the latest B handshake
  int unsigned cut_bursts [$];                          // beats with data in each burst a core reset cut
  longint unsigned longest_read_latency = 0;            // AR handshake to last R beat less 7, without edges of RREADY low
  longint unsigned longest_write_latency = 0;           // last W beat to B handshake
  longint unsigned read_latency_open = 0;               // the same so far, for read bursts still open
  longint unsigned write_latency_open = 0;              // the same so far, for writes with no response yet
  longint unsigned last_beat_edge_of_line [int];        // line: edge of its latest last R beat

  // Host read and write latency so far, as the host latency bound defines them. A transaction still
  // waiting on the host counts with its wait so far.
  function automatic longint unsigned host_read_latency();
    return read_latency_open > longest_read_latency ? read_latency_open : longest_read_latency;
  endfunction

  function automatic longint unsigned host_write_latency();
    return write_latency_open > longest_write_latency ? write_latency_open : longest_write_latency;
  endfunction

  // HOST MEMORY
  bit [127:0] host_memory [longint unsigned];           // 16-byte beats by address / 16

  function automatic bit [127:0] host_beat(longint unsigned address);
    longint unsigned key = address >> 4;
    return host_memory.exists(key) ? host_memory[key] : '0;
  endfunction

  function automatic void host_store(longint unsigned address, bit [127:0] data, bit [15:0] strobe);
    longint unsigned key = address >> 4;
    bit [127:0] beat = host_beat(address);
    for (int b = 0; b < 16; b++)
      if (strobe[b])
        beat[8*b +: 8] = data[8*b +: 8];
    if (beat != 0 || host_memory.exists(key))
      host_memory[key] = beat;
  endfunction

  // WINDOW
  longint unsigned engine_base = 0;                     // the copy of the base that the core works from
  longint unsigned engine_base_other = 0;               // a second window allowed while the copy changes
  bit engine_base_other_ok = 0;

  function automatic bit in_window(longint unsigned base, longint unsigned address);
    return address >= base && address - base < WINDOW_BYTES;
  endfunction

  function automatic int line_of_address(longint unsigned address);
    if (in_window(engine_base, address))
      return int'((address - engine_base) >> 7);
    if (engine_base_other_ok && in_window(engine_base_other, address))
      return int'((address - engine_base_other) >> 7);
    return -1;
  endfunction

  function automatic bit [1023:0] host_line(int line);
    bit [1023:0] data;
    for (int k = 0; k < 8; k++)
      data[128*k +: 128] = host_beat(engine_base + 128 * longint'(line) + 16 * k);
    return data;
  endfunction

  function automatic bit [63:0] host_entry(bit [16:0] address);
    bit [127:0] beat = host_beat(engine_base + 8 * longint'(address));
    return address[0] ? beat[127:64] : beat[63:0];
  endfunction

  // RESET BOOKKEEPING
  int unsigned core_epoch = 0;                          // counts core reset releases
  bit core_in_reset = 1;
  longint unsigned core_reset_edge = 0;                 // first clk edge with core_rst_n low
  longint unsigned core_release_edge = 0;
  bit reg_in_reset = 1;
  longint unsigned reg_reset_edge = 0;
  longint unsigned reg_release_edge = 0;
  bit reg_reset_seen = 0;
  int unsigned both_reset_edges = 0;                    // clk_reg edges in a row with both reset ports low

  bit reset_bypass = 0;                                 // test_mode high: the ports drive the internal resets

  // INTERRUPT EDGES
  localparam int INIT_DONE_EDGES = 8;                   // last write response of an initialization to irq
  longint unsigned irq_rise_edge = 0;                   // clk edge at which irq last rose
  bit irq_rise_seen = 0;
  int register_edge_parity = -1;                        // clk edges with cycle % 2 equal to this are clk_reg edges

  // Edges at which the outputs behind a reset must show it: two synchronizer stages, then the flops.
  function automatic bit core_reset_holds();
    if (reset_bypass)
      return core_in_reset;
    if (core_in_reset)
      return cycle >= core_reset_edge + 3;
    return core_epoch != 0 && cycle <= core_release_edge + 2;
  endfunction

  function automatic bit core_reset_near();
    return core_in_reset || (core_epoch != 0 && cycle <= core_release_edge + 3);
  endfunction

  function automatic bit reg_reset_holds();
    if (reset_bypass)
      return reg_in_reset;
    if (reg_in_reset)
      return cycle >= reg_reset_edge + 6;
    return reg_reset_seen && cycle <= reg_release_edge + 4;
  endfunction

  typedef enum int {COUNTED, UNSURE, DROPPED} reach_t;

  // Whether an event of a host transaction reaches the core: a core reset drops what was issued
  // before it, and leaves the edges around its assertion undecided.
  function automatic reach_t core_reach(int unsigned epoch, longint unsigned at);
    if (epoch != core_epoch)
      return DROPPED;
    if (core_in_reset)
      return at <= core_reset_edge + 3 ? UNSURE : DROPPED;
    return COUNTED;
  endfunction

  // Whether an event of the core reaches the registers, which lose what arrives during their reset.
  function automatic reach_t register_reach(reach_t reach, longint unsigned at);
    if (reach != COUNTED)
      return reach;
    if (reg_in_reset || (reg_reset_seen && at <= reg_release_edge + 8))
      return UNSURE;
    return COUNTED;
  endfunction

  // EXPECTED COUNTERS
  typedef struct { int unsigned low; int unsigned high; } range_t;
  range_t expect_check_fail = '{0, 0};
  range_t expect_poison = '{0, 0};
  range_t expect_wb_error = '{0, 0};

  function automatic void count(ref range_t range, input reach_t reach);
    if (reach == COUNTED)
      range.low++;
    if (reach != DROPPED)
      range.high++;
  endfunction

  function automatic void clear_counts();
    expect_check_fail = '{0, 0};
    expect_poison = '{0, 0};
    expect_wb_error = '{0, 0};
  endfunction

  function automatic string range_text(range_t range);
    return range.low == range.high ? $sformatf("%0d", range.low) : $sformatf("%0d to %0d", range.low, range.high);
  endfunction

  // INTEGRITY SHADOW
  // The engine keeps a CRC of the line it last wrote to the host, so a fill passes exactly when the host
  // returns that line. The bench keeps the line itself.
  bit [1023:0] shadow_line [LINES];
  bit [1023:0] shadow_before [LINES];
  bit shadow_known [LINES];
  bit shadow_unsure [LINES];                            // either shadow_line or shadow_before

  typedef enum int {PASS, FAIL, MAYBE} verdict_t;

  function automatic verdict_t predict_fill(int line, bit [1023:0] data, bit response_error);
    bit now_matches;
    bit before_matches;
    if (response_error)
      return FAIL;
    if (!shadow_known[line])
      return MAYBE;
    now_matches = data == shadow_line[line];
    before_matches = data == shadow_before[line];
    if (!shadow_unsure[line])
      return now_matches ? PASS : FAIL;
    if (now_matches && before_matches)
      return PASS;
    return now_matches || before_matches ? MAYBE : FAIL;
  endfunction

  // POISON EVENTS
  // A request taken shortly after the last beat of a failing fill can still join its entry.
  localparam int POISON_JOIN = 16;
  typedef struct { longint unsigned at; bit claimed; } poison_t;
  poison_t poison_events [int][$];
  int unsigned fail_streak [LINES];
  bit line_unsure [LINES];                              // its fills cannot be predicted, so errors are allowed
  int unsigned fills_failed = 0;

  // Recent events that a core reset asserted soon after may undo.
  typedef enum int {EVENT_CHECK_FAIL, EVENT_POISON, EVENT_WB_ERROR, EVENT_SHADOW} event_kind_t;
  typedef struct { longint unsigned at; event_kind_t kind; int line; } recent_t;
  recent_t recent [$];

  function automatic void remember(event_kind_t kind, int line);
    recent_t item;
    item.at = cycle;
    item.kind = kind;
    item.line = line;
    recent.push_back(item);
    while (recent.size() > 0 && recent[0].at + 16 < cycle)
      void'(recent.pop_front());
  endfunction


  // Every line now holds zeros with sequence tag 0.
  function automatic void window_initialized();
    for (int line = 0; line < LINES; line++) begin
      shadow_unsure[line] = 0;
      line_unsure[line] = 0;
      fail_streak[line] = 0;
      if (!shadow_known[line] || shadow_line[line] != '0)
        fail($sformatf("window initialization gave line 0x%04h no write response", line));
    end
    poison_events.delete();
  endfunction

  // Last beat of a fill seen at the host.
  function automatic void fill_finished(int line, bit [1023:0] data, bit response_error, int unsigned epoch);
    reach_t reach = core_reach(epoch, cycle);
    verdict_t verdict;
    if (reach == DROPPED || line < 0)
      return;
    verdict = predict_fill(line, data, response_error);
    if (trace)
      $display("%0d fill of line 0x%04h %s%s", cycle, line, verdict.name(), reach == UNSURE ? ", undecided" : "");

    // undecided fill
    if (reach == UNSURE || verdict == MAYBE) begin
      count(expect_check_fail, UNSURE);
      count(expect_poison, UNSURE);
      line_unsure[line] = 1;
      fail_streak[line] = 0;
      return;
    end

    // passed
    if (verdict == PASS) begin
      fail_streak[line] = 0;
      line_unsure[line] = shadow_unsure[line];
      return;
    end

    // failed, after a fill whose outcome is unknown
    if (line_unsure[line]) begin
      fills_failed++;
      count(expect_check_fail, register_reach(COUNTED, cycle));
      remember(EVENT_CHECK_FAIL, line);
      count(expect_poison, UNSURE);
      return;
    end

    // failed
    fills_failed++;
    count(expect_check_fail, register_reach(COUNTED, cycle));
    remember(EVENT_CHECK_FAIL, line);
    fail_streak[line]++;
    if (fail_streak[line] == 3) begin
      poison_t event_record;
      fail_streak[line] = 0;
      count(expect_poison, register_reach(COUNTED, cycle));
      event_record.at = cycle;
      event_record.claimed = 0;
      poison_events[line].push_back(event_record);
      remember(EVENT_POISON, line);
    end
  endfunction

  // Write response seen at the host.
  function automatic void writeback_finished(int line, bit [1023:0] data, bit [1:0] response, int unsigned epoch);
    reach_t reach = core_reach(epoch, cycle);
    if (reach == DROPPED || line < 0)
      return;
    if (response != 2'b00) begin
      count(expect_wb_error, register_reach(reach, cycle));
      if (reach == COUNTED)
        remember(EVENT_WB_ERROR, line);
    end
    shadow_before[line] = shadow_known[line] ? shadow_line[line] : data;
    shadow_line[line] = data;
    shadow_unsure[line] = reach == UNSURE && shadow_known[line] && shadow_before[line] != data;
    shadow_known[line] = 1;
    if (shadow_unsure[line])
      line_unsure[line] = 1;
    if (reach == COUNTED)
      remember(EVENT_SHADOW, line);
  endfunction

  // Assertion of core_rst_n: the core may lose what it took in the last few edges.
  function automatic void core_reset_asserted();
    foreach (recent[i]) begin
      if (recent[i].at + 8 >= cycle) begin
        case (recent[i].kind)
          EVENT_CHECK_FAIL:
            if (expect_check_fail.low > 0)
              expect_check_fail.low--;
          EVENT_POISON: begin
            if (expect_poison.low > 0)
              expect_poison.low--;
            line_unsure[recent[i].line] = 1;
          end
          EVENT_WB_ERROR:
            if (expect_wb_error.low > 0)
              expect_wb_error.low--;
          EVENT_SHADOW:
            if (shadow_before[recent[i].line] != shadow_line[recent[i].line]) begin
              shadow_unsure[recent[i].line] = 1;
              line_unsure[recent[i].line] = 1;
            end
        endcase
      end
    end
    recent.delete();
    for (int line = 0; line < LINES; line++)
      fail_streak[line] = 0;
    foreach (poison_events[line])
      foreach (poison_events[line][i])
        poison_events[line][i].claimed = 1;
  endfunction

  // An error response belongs to the latest poison of its line before it.
  function automatic bit error_allowed(int line, longint unsigned accepted, longint unsigned responded);
    int latest = -1;
    if (line_unsure[line])
      return 1;
    if (!poison_events.exists(line))
      return 0;
    foreach (poison_events[line][i])
      if (poison_events[line][i].at + POISON_JOIN >= accepted && poison_events[line][i].at <= responded)
        latest = i;
    if (latest < 0)
      return 0;
    poison_events[line][latest].claimed = 1;
    return 1;
  endfunction

  function automatic void check_poison_claimed();
    foreach (poison_events[line])
      foreach (poison_events[line][i])
        if (!poison_events[line][i].claimed && !line_unsure[line])
          fail($sformatf("line 0x%04h was poisoned at cycle %0d but no waiting request got an error response",
                         line, poison_events[line][i].at));
  endfunction

  // CLIENT TRAFFIC
  typedef struct {
    bit write;
    bit [16:0] address;
    bit [63:0] data;
    bit [7:0] mask;
  } request_t;

  typedef struct {
    int port;
    int unsigned id;
    request_t request;
    longint unsigned accepted;
  } access_t;

  typedef struct {
    access_t access;
    bit error;
    bit [63:0] rdata;
    longint unsigned responded;
  } response_t;

  request_t request_queue [PORTS][$];
  access_t outstanding [PORTS][$];
  access_t accept_events [$];
  response_t response_events [$];
  int unsigned next_access_id = 1;
  int unsigned client_valid_percent = 100;
  int unsigned client_ready_percent = 100;
  bit ports_closed = 1;                                 // the engine must not accept requests
  longint unsigned read_responses = 0;
  longint unsigned write_responses = 0;
  longint unsigned error_responses = 0;
  longint unsigned last_response_cycle [PORTS];
  longint unsigned last_latency [PORTS];                // response edge minus request edge
  longint unsigned longest_wait = 0;
  string longest_wait_text = "";

  // No test here makes a legal request wait this long: host latencies stay under 300 cycles.
  localparam int WAIT_LIMIT = 4000;
  int unsigned in_flight [int];                         // entry: accesses queued or outstanding

  function automatic void send(int port, bit write, bit [16:0] address, bit [63:0] data = '0, bit [7:0] mask = 8'hFF);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.mask = mask;
    request_queue[port].push_back(request);
    if (in_flight.exists(int'(address)))
      in_flight[int'(address)]++;
    else
      in_flight[int'(address)] = 1;
  endfunction

  function automatic bit clients_idle();
    for (int port = 0; port < PORTS; port++)
      if (request_queue[port].size() != 0 || outstanding[port].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int unsigned pending_accesses();
    int unsigned total = 0;
    for (int port = 0; port < PORTS; port++)
      total += request_queue[port].size() + outstanding[port].size();
    return total;
  endfunction

  // Netlist runs start every variable without an initializer at random.
  function automatic void init_bench_state();
    for (int line = 0; line < LINES; line++) begin
      shadow_known[line] = 0;
      shadow_unsure[line] = 0;
      fail_streak[line] = 0;
      line_unsure[line] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      last_response_cycle[port] = 0;
      last_latency[port] = 0;
    end
  endfunction

  // REFERENCE MODEL OF ONE ENTRY
  // Every access takes effect at one point between its request and its response handshakes. A state
  // holds the entry's value and, for the accesses in flight, which have taken effect and what each read
  // then saw. Accesses of one port take effect in request order. Responses keep the states that agree.
  typedef struct packed {
    bit [SLOTS-1:0][63:0] seen;
    bit [SLOTS-1:0] done;
    bit [63:0] value;
  } state_t;

  typedef struct {
    int unsigned id;
    int port;
    bit write;
    bit [63:0] data;
    bit [7:0] mask;
    int slot;
  } pending_t;

  function automatic bit [63:0] merge_bytes(bit [63:0] value, bit [63:0] data, bit [7:0] mask);
    for (int b = 0; b < 8; b++)
      if (mask[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  class entry_model;
    bit [16:0] address;
    state_t states [$];
    pending_t pending [$];
    state_t reachable [$];

    function new(bit [16:0] address, bit [63:0] value);
      state_t state = '0;
      this.address = address;
      state.value = value;
      states.push_back(state);
    endfunction

    function int find(int unsigned id);
      foreach (pending[i])
        if (pending[i].id == id)
          return i;
      return -1;
    endfunction

    function void add(int unsigned id, int port, bit write, bit [63:0] data, bit [7:0] mask);
      pending_t item;
      bit [SLOTS-1:0] used = '0;
      foreach (pending[i])
        used[pending[i].slot] = 1;
      item.slot = -1;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (!used[s])
          item.slot = s;
      if (item.slot < 0) begin
        fail($sformatf("bench limit: more than %0d accesses in flight to entry 0x%05h", SLOTS, address));
        return;
      end
      item.id = id;
      item.port = port;
      item.write = write;
      item.data = data;
      item.mask = mask;
      pending.push_back(item);
    endfunction

    // An access may take effect once every earlier access of its port has.
    function bit may_take_effect(int index, bit [SLOTS-1:0] done);
      if (done[pending[index].slot])
        return 0;
      for (int j = 0; j < index; j++)
        if (pending[j].port == pending[index].port && !done[pending[j].slot])
          return 0;
      return 1;
    endfunction

    function void expand();
      bit known [state_t];
      int head = 0;
      reachable = states;
      foreach (reachable[i])
        known[reachable[i]] = 1;
      while (head < reachable.size()) begin
        state_t from = reachable[head];
        head++;
        foreach (pending[i]) begin
          if (may_take_effect(i, from.done)) begin
            state_t to = from;
            to.done[pending[i].slot] = 1;
            if (pending[i].write)
              to.value = merge_bytes(from.value, pending[i].data, pending[i].mask);
            else
              to.seen[pending[i].slot] = from.value;
            if (!known.exists(to)) begin
              known[to] = 1;
              reachable.push_back(to);
            end
          end
        end
        if (reachable.size() > 20000) begin
          fail($sformatf("bench limit: too many orders of the accesses to entry 0x%05h", address));
          return;
        end
      end
    endfunction

    // Keep the reachable states in which the access has taken effect (or not), then forget its slot.
    function bit settle(int index, bit took_effect, bit check_read, bit [63:0] rdata);
      bit known [state_t];
      int slot = pending[index].slot;
      states.delete();
      foreach (reachable[i]) begin
        state_t state = reachable[i];
        if (state.done[slot] != took_effect)
          continue;
        if (check_read && state.seen[slot] != rdata)
          continue;
        state.done[slot] = 0;
        state.seen[slot] = '0;
        if (!known.exists(state)) begin
          known[state] = 1;
          states.push_back(state);
        end
      end
      pending.delete(index);
      return states.size() != 0;
    endfunction

    function string candidates(int index, bit reads);
      string text = "";
      int shown = 0;
      bit listed [bit [63:0]];
      foreach (reachable[i]) begin
        bit [63:0] value = reads ? reachable[i].seen[pending[index].slot] : reachable[i].value;
        if (reads && !reachable[i].done[pending[index].slot])
          continue;
        if (!listed.exists(value) && shown < 4) begin
          listed[value] = 1;
          text = {text, shown == 0 ? "" : " or ", $sformatf("%016h", value)};
          shown++;
        end
      end
      return text;
    endfunction

    function bit read_done(int unsigned id, bit [63:0] rdata, output string expected);
      int index = find(id);
      expected = "";
      if (index < 0)
        return 0;
      expand();
      expected = candidates(index, 1);
      return settle(index, 1, 1, rdata);
    endfunction

    function bit write_done(int unsigned id, bit error);
      int index = find(id);
      if (index < 0)
        return 0;
      if (error)
        reachable = states;
      else
        expand();
      return settle(index, !error, 0, '0);
    endfunction

    // A read answered with an error took effect nowhere that matters: drop its slot from every state.
    function void read_failed(int unsigned id);
      bit known [state_t];
      state_t kept [$];
      int index = find(id);
      if (index < 0)
        return;
      foreach (states[i]) begin
        state_t state = states[i];
        state.done[pending[index].slot] = 0;
        state.seen[pending[index].slot] = '0;
        if (!known.exists(state)) begin
          known[state] = 1;
          kept.push_back(state);
        end
      end
      states = kept;
      pending.delete(index);
    endfunction

    function bit settled(output bit [63:0] value);
      value = states[0].value;
      return pending.size() == 0 && states.size() == 1;
    endfunction

    function bit could_be(bit [63:0] value);
      foreach (states[i])
        if (states[i].value == value)
          return 1;
      return 0;
    endfunction

    function void fix(bit [63:0] value);
      state_t state = '0;
      state.value = value;
      states.delete();
      states.push_back(state);
    endfunction
  endclass

  entry_model entries [int];

  // The value goes through a variable: Verilator passes a function result given straight to new() as zero.
  function automatic entry_model entry_of(bit [16:0] address);
    bit [63:0] value;
    if (!entries.exists(int'(address))) begin
      value = host_entry(address);
      entries[int'(address)] = new(address, value);
      if (trace)
        $display("%0d model entry 0x%05h starts at %016h", cycle, address, value);
    end
    return entries[int'(address)];
  endfunction

  function automatic string access_text(access_t access);
    string kind = "read";
    if (access.request.write)
      kind = "write";
    return $sformatf("port %0d %s 0x%05h (line 0x%04h entry %0d) accepted at cycle %0d", access.port, kind,
                     access.request.address, access.request.address[16:4], access.request.address[3:0], access.accepted);
  endfunction

  function automatic void retire(bit [16:0] address);
    if (in_flight.exists(int'(address))) begin
      if (in_flight[int'(address)] <= 1)
        in_flight.delete(int'(address));
      else
        in_flight[int'(address)]--;
    end
  endfunction

  // Responses are judged before the requests taken at the same edge, which cannot have taken effect yet.
  function automatic void scoreboard_step();
    foreach (response_events[i]) begin
      response_t response = response_events[i];
      access_t access = response.access;
      entry_model entry = entry_of(access.request.address);
      int line = int'(access.request.address[16:4]);
      string expected;
      retire(access.request.address);
      if (response.error) begin
        if (!error_allowed(line, access.accepted, response.responded))
          fail($sformatf("%s: error response at cycle %0d, but the line was not poisoned", access_text(access), response.responded));
        if (access.request.write) begin
          if (!entry.write_done(access.id, 1))
            fail($sformatf("%s: error response, but a read already saw the write", access_text(access)));
        end else begin
          entry.read_failed(access.id);
        end
      end else if (access.request.write) begin
        if (!entry.write_done(access.id, 0))
          fail($sformatf("%s: the write cannot be placed among the other accesses to its entry", access_text(access)));
      end else begin
        if (!entry.read_done(access.id, response.rdata, expected))
          fail($sformatf("%s: read 0x%016h at cycle %0d, expected %s", access_text(access), response.rdata,
                         response.responded, expected == "" ? "no value" : expected));
      end
    end
    response_events.delete();
    foreach (accept_events[i]) begin
      entry_model entry = entry_of(accept_events[i].request.address);
      entry.add(accept_events[i].id, accept_events[i].port, accept_events[i].request.write,
                accept_events[i].request.data, accept_events[i].request.mask);
    end
    accept_events.delete();
  endfunction

  // After a drain every dirty line is in the host, so each entry of a healthy line must match it there.
  function automatic void check_host_matches_model(string when);
    foreach (entries[key]) begin
      bit [16:0] address = 17'(key);
      int line = int'(address[16:4]);
      bit [63:0] host_value = host_entry(address);
      bit [63:0] value;
      if (line_unsure[line] || shadow_unsure[line] || !shadow_known[line] || host_line(line) != shadow_line[line])
        continue;
      if (entries[key].pending.size() != 0) begin
        fail($sformatf("%s: entry 0x%05h still has accesses in flight", when, address));
        return;
      end
      if (!entries[key].could_be(host_value)) begin
        void'(entries[key].settled(value));
        fail($sformatf("%s: host holds 0x%016h for entry 0x%05h (line 0x%04h), expected 0x%016h",
                       when, host_value, address, line, value));
        return;
      end
      entries[key].fix(host_value);
    end
  endfunction

  function automatic void forget_model();
    entries.delete();
  endfunction

endpackage
