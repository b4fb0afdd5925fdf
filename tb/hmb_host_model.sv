// Host memory behind the AXI4 master, with latency, reordering, backpressure and fault injection.
module hmb_host_model (
  input  logic         clk,

  input  logic [2:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [2:0]   arid,
  input  logic [63:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [2:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import hmb_tb_pkg::*;

  typedef struct {
    bit [2:0] id;
    longint unsigned address;
    int line;
    int beat;
    longint unsigned ready_at;
    int unsigned epoch;
    int fault_beat;                                     // -1 for a clean burst
    bit fault_response;                                 // SLVERR rather than a flipped bit
    int fault_bit;
    bit response_error;
    bit last_beat_held;                                 // its line was listed when the AR was taken
    longint unsigned taken_at;
    longint unsigned held_at_taken;                     // r_held_edges at the AR handshake
    bit [1023:0] sent;
  } read_burst_t;

  typedef struct {
    bit [2:0] id;
    longint unsigned address;
    int line;
    int beats;
    int unsigned epoch;
    bit drop;
    bit [1:0] response;
    longint unsigned ready_at;
    longint unsigned last_beat_at;
    bit [1023:0] sent;
  } write_burst_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0] strobe;
  } write_beat_t;

  read_burst_t reads [$];
  write_burst_t writes [$];                             // in AW order, until the last beat
  write_burst_t answers [$];                            // waiting for their write response
  write_beat_t early_beats [$];                         // W beats ahead of their AW handshake
  int r_current = -1;                                   // ID whose burst the R channel is in
  bit ar_presented = 0;
  bit aw_presented = 0;
  int unsigned ar_epoch = 0;
  int unsigned aw_epoch = 0;
  bit ar_taken = 0;                                     // AR handshake at the previous edge
  bit aw_taken = 0;
  int unsigned ar_taken_epoch = 0;
  int unsigned aw_taken_epoch = 0;
  longint unsigned w_beats_taken = 0;
  longint unsigned r_held_edges = 0;                    // edges with a beat shown and RREADY low

  initial begin
    awready = 0;
    wready = 0;
    bid = '0;
    bresp = '0;
    bvalid = 0;
    arready = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    rvalid = 0;
  end

  // Host read latency of a burst so far: edges since its AR handshake, less those at which the master
  // held a beat back, since every beat waits behind a held one, and less the 7 beats after the first.
  function automatic longint unsigned read_wait(int index);
    longint unsigned edges = cycle - reads[index].taken_at - (r_held_edges - reads[index].held_at_taken);
    return edges > 7 ? edges - 7 : 0;
  endfunction

  function automatic int find_read(bit [2:0] id);
    foreach (reads[i])
      if (reads[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic bit beat_ready(int index);
    int line = reads[index].line;
    if (reads[index].ready_at > cycle + 1)
      return 0;
    if (reads[index].beat != 7 || !reads[index].last_beat_held || !last_beat_held_to.exists(line))
      return 1;
    return last_beat_held_to[line] <= cycle + 1;
  endfunction

  // The newest of the ready bursts, or the oldest once it has waited host_reverse_wait cycles.
  function automatic int newest_read(int ready [$]);
    if (host_reverse_wait != 0 && reads[ready[0]].ready_at + host_reverse_wait <= cycle + 1)
      return ready[0];
    return ready[ready.size() - 1];
  endfunction

  function automatic int newest_answer(int ready [$]);
    if (host_reverse_wait != 0 && answers[ready[0]].ready_at + host_reverse_wait <= cycle + 1)
      return ready[0];
    return ready[ready.size() - 1];
  endfunction

  // Next read burst to send a beat from, or -1.
  function automatic int pick_read();
    int ready [$];
    if (r_current >= 0 && !host_interleave) begin
      int index = find_read(3'(r_current));
      if (index >= 0)
        return beat_ready(index) ? index : -1;
    end
    foreach (reads[i])
      if (beat_ready(i))
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;
    if (host_reverse)
      return newest_read(ready);
    if (!host_reorder)
      return ready[0] == 0 ? 0 : -1;
    return ready[random_below(ready.size())];
  endfunction

  function automatic int pick_answer();
    int ready [$];
    foreach (answers[i])
      if (answers[i].ready_at <= cycle + 1)
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;
    if (host_reverse)
      return newest_answer(ready);
    if (!host_reorder)
      return ready[0] == 0 ? 0 : -1;
    return ready[random_below(ready.size())];
  endfunction

  function automatic int unsigned beats_wanted();
    int unsigned wanted = 0;
    foreach (writes[i])
      wanted += 8 - writes[i].beats;
    return wanted > early_beats.size() ? wanted - early_beats.size() : 0;
  endfunction

  // Give W beats to the oldest bursts that still need them.
  function automatic void store_beats();
    while (early_beats.size() != 0 && writes.size() != 0) begin
      write_beat_t beat = early_beats.pop_front();
      int k = writes[0].beats;
      if (!writes[0].drop)
        host_store(writes[0].address + 16 * k, beat.data, beat.strobe);
      writes[0].sent[128*k +: 128] = beat.data;
      writes[0].beats++;
      if (writes[0].beats == 8) begin
        write_burst_t done = writes.pop_front();
        done.ready_at = cycle + random_range(host_write_latency_min, host_write_latency_max);
        done.last_beat_at = cycle;
        answers.push_back(done);
        wlast_count++;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (host_in_reset) begin
      reads.delete();
      writes.delete();
      answers.delete();
      early_beats.delete();
      r_current = -1;
      ar_presented = 0;
      aw_presented = 0;
      ar_taken = 0;
      aw_taken = 0;
      w_beats_taken = 0;
      host_w_next_beat = 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      arready <= 0;
      rvalid <= 0;
    end else begin
      if (rvalid && !rready)
        r_held_edges++;

      // EPOCH OF EACH TRANSACTION
      // A transaction belongs to the core that presented it, even when a reset comes before its handshake.
      // One that shows right after the handshake of one from before the last core reset waited behind it
      // in the slice, so it is from before that reset too.
      if (arvalid && !ar_presented) begin
        ar_presented = 1;
        ar_epoch = ar_taken && ar_taken_epoch != core_epoch ? ar_taken_epoch : core_epoch;
      end
      if (awvalid && !aw_presented) begin
        aw_presented = 1;
        aw_epoch = aw_taken && aw_taken_epoch != core_epoch ? aw_taken_epoch : core_epoch;
      end
      ar_taken = arvalid && arready;
      aw_taken = awvalid && awready;
      if (ar_taken)
        ar_taken_epoch = ar_epoch;
      if (aw_taken)
        aw_taken_epoch = aw_epoch;

      // READ ADDRESS
      if (arvalid && arready) begin
        read_burst_t burst;
        burst.id = arid;
        burst.address = araddr;
        burst.line = line_of_address(araddr);
        burst.beat = 0;
        burst.ready_at = cycle + random_range(host_read_latency_min, host_read_latency_max);
        if (burst.line >= 0 && read_latency_of_line.exists(burst.line))
          burst.ready_at = cycle + read_latency_of_line[burst.line];
        burst.epoch = ar_epoch;
        burst.fault_beat = -1;
        burst.fault_response = 0;
        burst.fault_bit = 0;
        burst.response_error = 0;
        burst.last_beat_held = burst.line >= 0 && last_beat_held_to.exists(burst.line);
        burst.taken_at = cycle;
        burst.held_at_taken = r_held_edges;
        burst.sent = '0;
        if (burst.line >= 0 && read_fault_plan.exists(burst.line) && read_fault_plan[burst.line] > 0) begin
          automatic int unsigned kind = read_fault_kind.exists(burst.line) ? read_fault_kind[burst.line] : 0;
          read_fault_plan[burst.line]--;
          burst.fault_beat = random_below(8);
          burst.fault_response = kind == 2 || (kind == 0 && chance(50));
        end else if (chance(host_read_fault_percent)) begin
          burst.fault_beat = random_below(8);
          burst.fault_response = chance(50);
        end
        burst.fault_bit = random_below(128);
        reads.push_back(burst);
        ar_presented = 0;
        ar_count++;
        if (burst.line >= 0)
          ar_count_of_line[burst.line] = ar_count_of_line.exists(burst.line) ? ar_count_of_line[burst.line] + 1 : 1;
      end
      if (!arvalid)
        ar_presented = 0;
      arready <= chance(host_ar_ready_percent);

      // READ DATA
      if (rvalid && rready) begin
        automatic int index = find_read(rid);
        r_beat_count++;
        reads[index].beat++;
        r_current = rlast ? -1 : int'(rid);
        if (rlast) begin
          if (read_wait(index) > longest_read_latency)
            longest_read_latency = read_wait(index);
          if (reads[index].line >= 0)
            last_beat_edge_of_line[reads[index].line] = cycle;
          fill_finished(reads[index].line, reads[index].sent, reads[index].response_error, reads[index].epoch);
          fill_count++;
          reads.delete(index);
        end
      end
      if (!rvalid || rready) begin
        automatic int index = pick_read();
        if (index >= 0 && chance(host_r_valid_percent)) begin
          automatic read_burst_t burst = reads[index];
          automatic int k = burst.beat;
          automatic bit [127:0] beat = host_beat(burst.address + 16 * k);
          automatic bit [1:0] response = 2'b00;
          if (k == burst.fault_beat) begin
            if (burst.fault_response)
              response = 2'b10;
            else
              beat[burst.fault_bit] = ~beat[burst.fault_bit];
          end
          reads[index].sent[128*k +: 128] = beat;
          if (response != 2'b00)
            reads[index].response_error = 1;
          r_current = int'(burst.id);
          rvalid <= 1;
          rid <= burst.id;
          rdata <= beat;
          rresp <= response;
          rlast <= k == 7;
        end else begin
          rvalid <= 0;
          rdata <= {random64(), random64()};
          rlast <= chance(50);
        end
      end

      // WRITE ADDRESS
      if (awvalid && awready) begin
        write_burst_t burst;
        burst.id = awid;
        burst.address = awaddr;
        burst.line = line_of_address(awaddr);
        burst.beats = 0;
        burst.epoch = aw_epoch;
        burst.drop = 0;
        burst.response = 2'b00;
        burst.ready_at = 0;
        burst.last_beat_at = 0;
        burst.sent = '0;
        if (burst.line >= 0 && write_error_plan.exists(burst.line) && write_error_plan[burst.line] > 0) begin
          write_error_plan[burst.line]--;
          burst.response = 2'b10;
          burst.drop = write_error_drops.exists(burst.line) && write_error_drops[burst.line];
        end else if (chance(host_write_error_percent)) begin
          burst.response = 2'b10;
        end
        writes.push_back(burst);
        aw_presented = 0;
        aw_count++;
        if (burst.line >= 0)
          aw_count_of_line[burst.line] = aw_count_of_line.exists(burst.line) ? aw_count_of_line[burst.line] + 1 : 1;
        if (in_window(engine_base, awaddr))
          aw_count_in_base++;
        else if (engine_base_other_ok && in_window(engine_base_other, awaddr))
          aw_count_in_other++;
      end
      if (!awvalid)
        aw_presented = 0;
      awready <= chance(host_aw_ready_percent);

      // WRITE DATA
      if (wvalid && wready) begin
        write_beat_t beat;
        if (host_w_budget > 0)
          host_w_budget--;
        w_beats_taken++;
        host_w_next_beat = int'(w_beats_taken % 8);
        beat.data = wdata;
        beat.strobe = wstrb;
        early_beats.push_back(beat);
      end
      store_beats();
      wready <= host_w_budget != 0 && chance(host_w_ready_percent) && (host_w_before_aw || beats_wanted() != 0)
                && !(host_w_hold_beat >= 0 && w_beats_taken % 8 == longint'(host_w_hold_beat));

      // WRITE RESPONSE
      if (bvalid && bready) begin
        write_response_edge = cycle;
        foreach (answers[i]) begin
          if (answers[i].id == bid) begin
            if (cycle - answers[i].last_beat_at > longest_write_latency)
              longest_write_latency = cycle - answers[i].last_beat_at;
            writeback_finished(answers[i].line, answers[i].sent, answers[i].response, answers[i].epoch);
            answers.delete(i);
            break;
          end
        end
      end
      if (!bvalid || bready) begin
        automatic int index = pick_answer();
        if (index >= 0 && chance(host_b_valid_percent)) begin
          bvalid <= 1;
          bid <= answers[index].id;
          bresp <= answers[index].response;
        end else begin
          bvalid <= 0;
        end
      end
    end
    host_open = reads.size() + writes.size() + answers.size();

    // LATENCIES STILL OPEN
    read_latency_open = 0;
    foreach (reads[i])
      if (read_wait(i) > read_latency_open)
        read_latency_open = read_wait(i);
    write_latency_open = 0;
    foreach (answers[i])
      if (cycle - answers[i].last_beat_at > write_latency_open)
        write_latency_open = cycle - answers[i].last_beat_at;
  end

  // Oldest transaction still waiting on the engine, for the watchdog.
  function automatic longint unsigned oldest_waiting();
    longint unsigned oldest = cycle;
    foreach (reads[i])
      if (reads[i].ready_at < oldest)
        oldest = reads[i].ready_at;
    foreach (answers[i])
      if (answers[i].ready_at < oldest)
        oldest = answers[i].ready_at;
    return oldest;
  endfunction

endmodule
