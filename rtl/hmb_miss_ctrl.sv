// Fill table, write-back tracker and buffer, AXI sequencing and core state.
module hmb_miss_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // REGISTER BLOCK
  input  logic              core_enable,
  input  logic              core_init_start,
  input  logic [63:20]      core_base,
  output logic              ev_poison,
  output logic              ev_check_fail,
  output logic              ev_wb_error,
  output logic              ev_init_done,
  output logic              st_active,
  output logic              st_draining,
  output logic              st_init_busy,

  // CLIENT PORTS
  input  logic [3:0]        port_idle,
  output logic              accept_en,
  output logic              wake,

  // TABLES
  output logic [7:0]        fill_valid,
  output logic [7:0][12:0]  fill_line,
  output logic [7:0][1:0]   fill_way,
  output logic [7:0][2:0]   fill_beat,
  output logic [7:0]        wb_valid,
  output logic [7:0][12:0]  wb_line,
  output logic              clear_valid,

  // T EDGE UPDATES
  input  logic              fill_alloc_valid,
  input  logic [2:0]        fill_alloc_entry,
  input  logic [12:0]       fill_alloc_line,
  input  logic [1:0]        fill_alloc_way,
  input  logic              fill_alloc_victim,
  input  logic              wb_alloc_valid,
  input  logic [2:0]        wb_alloc_entry,
  input  logic [12:0]       wb_alloc_line,
  input  logic [1:0]        wb_alloc_way,
  input  logic              fill_free_valid,
  input  logic [2:0]        fill_free_entry,
  input  logic              fill_free_error,
  input  logic              walk_ack,
  input  logic              walk_retry,

  // ARBITER
  output logic              complete_valid,
  output logic [2:0]        complete_entry,
  output logic [12:0]       complete_line,
  output logic [1:0]        complete_way,
  output logic              complete_error,
  input  logic              complete_grant,
  output logic              result_early,       // completion in T was granted before its check result
  output logic              result_pass,
  output logic              result_take,        // and may complete now
  output logic              walk_valid,
  output logic [5:0]        walk_set,
  output logic [1:0]        walk_way,
  input  logic              walk_grant,

  // AXI MASTER CHANNELS
  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [2:0]        ar_id,
  output logic [63:0]       ar_addr,
  input  logic [2:0]        r_id,
  input  logic [7:0]        r_entry,
  input  logic [1:0]        r_resp,
  input  logic              beat_take,
  input  logic              held_valid,
  input  logic [2:0]        held_entry,
  output logic              aw_valid,
  input  logic              aw_ready,
  output logic [2:0]        aw_id,
  output logic [63:0]       aw_addr,
  output logic              w_valid,
  input  logic              w_ready,
  output logic [127:0]      w_data,
  output logic              w_last,
  input  logic              b_valid,
  output logic              b_ready,
  input  logic [2:0]        b_id,
  input  logic [1:0]        b_resp,

  // VICTIM COPY
  output logic [7:0]        copy_eligible,
  output logic [5:0]        copy_set,
  output logic [1:0]        copy_way,
  input  logic [7:0]        copy_read,
  input  logic [7:0][127:0] bank_rdata,
  output logic [7:0][7:0]   victim_copied,

  // INTEGRITY UNIT
  output logic              expect_request,
  output logic [2:0]        expect_entry,
  input  logic [7:0]        expect_valid,
  output logic              beat_first,
  output logic              check_valid,
  output logic [2:0]        check_entry,
  input  logic              check_done,
  input  logic [2:0]        check_done_entry,
  input  logic              check_pass,
  output logic              wb_request,
  output logic [2:0]        wb_request_entry,
  output logic              wb_request_init,
  output logic              w_send,
  output logic [2:0]        w_entry,
  output logic              w_first,
  output logic              b_done,
  output logic [2:0]        b_done_entry,
  input  logic              rewrite_start,
  input  logic              rewrite_done,
  input  logic [2:0]        rewrite_done_entry
);

  localparam logic [1:0] STATE_IDLE     = 2'd0;
  localparam logic [1:0] STATE_ACTIVE   = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;
  localparam logic [1:0] STATE_INIT     = 2'd3;

  localparam logic [2:0] FILL_ADDRESS = 3'd0;
  localparam logic [2:0] FILL_DATA    = 3'd1;
  localparam logic [2:0] FILL_CHECK   = 3'd2;
  localparam logic [2:0] FILL_RESULT  = 3'd3;
  localparam logic [2:0] FILL_DONE    = 3'd4;
  localparam logic [2:0] FILL_FREE    = 3'd5;

  // CORE STATE
  logic [1:0]   state;
  logic [63:20] base_copy;
  logic         drain_armed;            // one cycle for a late acceptance to show in idle
  logic         walking;
  logic         walk_busy;
  logic         walked;
  logic [7:0]   walk_index;
  logic [13:0]  init_line;
  logic         init_issue;
  logic         drain_quiet;
  logic         drain_finished;
  logic         init_finished;

  assign drain_quiet    = drain_armed && (&port_idle) && !(|fill_valid) && !walking && !walked;
  assign drain_finished = walked && !(|wb_valid);
  assign init_finished  = init_line[13] && !(|wb_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      drain_armed <= 1'b0;
      walking     <= 1'b0;
      walk_busy   <= 1'b0;
      walked      <= 1'b0;
      walk_index  <= 8'd0;
      init_line   <= 14'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (core_enable)
            state <= STATE_ACTIVE;
          else if (core_init_start)
            state <= STATE_INIT;
          init_line <= 14'd0;
        end
        STATE_ACTIVE: begin
          if (!core_enable)
            state <= STATE_DRAINING;
          drain_armed <= 1'b0;
          walked      <= 1'b0;
          walk_index  <= 8'd0;
        end
        STATE_DRAINING: begin
          drain_armed <= 1'b1;
          if (drain_quiet)
            walking <= 1'b1;
          if (walk_grant)
            walk_busy <= 1'b1;
          if (walk_retry)
            walk_busy <= 1'b0;
          if (walk_ack) begin
            walk_busy  <= 1'b0;
            walk_index <= walk_index + 8'd1;
            if (&walk_index) begin
              walking <= 1'b0;
              walked  <= 1'b1;
            end
          end
          if (drain_finished)
            state <= STATE_IDLE;
        end
        default: begin
          if (init_issue)
            init_line <= init_line + 14'd1;
          if (init_finished)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE)
      base_copy <= core_base;
  end

  assign accept_en    = (state == STATE_ACTIVE);
  assign st_active    = (state == STATE_ACTIVE);
  assign st_draining  = (state == STATE_DRAINING);
  assign st_init_busy = (state == STATE_INIT);
  assign clear_valid  = (state == STATE_DRAINING) && drain_finished;
  assign walk_valid   = walking && !walk_busy;
  assign walk_set     = walk_index[7:2];
  assign walk_way     = walk_index[1:0];

  // WRITE-BACK TRACKER ALLOCATION
  logic [2:0]  wb_free;
  logic        wb_take;
  logic [2:0]  wb_take_entry;
  logic [12:0] wb_take_line;

  always_comb begin
    wb_free = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (!wb_valid[t])
        wb_free = 3'(t);
    end
  end

  assign init_issue    = (state == STATE_INIT) && !init_line[13] && !(&wb_valid);
  assign wb_take       = wb_alloc_valid || init_issue;
  assign wb_take_entry = init_issue ? wb_free : wb_alloc_entry;
  assign wb_take_line  = init_issue ? init_line[12:0] : wb_alloc_line;

  assign wb_request       = wb_take;
  assign wb_request_entry = wb_take_entry;
  assign wb_request_init  = init_issue;

  // WRITE-BACK QUEUE
  // Lines pass the copy, the address and the data phase in allocation
  // order. The copy runs at most one line ahead of the data phase.
  logic [7:0][2:0] queue;
  logic [3:0]      tail;
  logic [3:0]      copy_position;
  logic [3:0]      address_position;
  logic [3:0]      data_position;

  // TRACKER ENTRIES
  logic [7:0][1:0] wb_way;
  logic [7:0]      wb_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 8'b0;
    end else begin
      if (rewrite_done)
        wb_valid[rewrite_done_entry] <= 1'b0;
      if (wb_take)
        wb_valid[wb_take_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_take) begin
      wb_line[wb_take_entry] <= wb_take_line;
      wb_way[wb_take_entry]  <= wb_alloc_way;
      wb_init[wb_take_entry] <= init_issue;
      queue[tail[2:0]]       <= wb_take_entry;
    end
  end

  // VICTIM COPY
  logic [2:0]  copy_line_entry;
  logic        copy_present;
  logic        copy_active;
  logic [7:0]  copy_pending;
  logic [7:0]  copy_capture;
  logic        copy_complete;
  logic        copy_notified;
  logic        copy_advance;
  logic        victim_ready;
  logic [7:0]  slot_valid;               // by beat
  logic [7:0]  slot_free;                // by data macro
  logic [7:0]  slot_capture;

  assign copy_line_entry = queue[copy_position[2:0]];
  assign copy_present    = (copy_position != tail);
  assign copy_active     = copy_present && !wb_init[copy_line_entry];
  assign copy_eligible   = copy_active ? (copy_pending & slot_free) : 8'b0;
  assign copy_set        = wb_line[copy_line_entry][5:0];
  assign copy_complete   = copy_present && (wb_init[copy_line_entry] || (copy_pending == 8'b0 && copy_capture == 8'b0));
  assign victim_ready    = copy_complete && !copy_notified;
  assign copy_advance    = copy_complete && (copy_position == data_position);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending  <= 8'hFF;
      copy_capture  <= 8'b0;
      copy_notified <= 1'b0;
    end else begin
      copy_capture <= copy_read;
      if (copy_advance) begin
        copy_pending  <= 8'hFF;
        copy_notified <= 1'b0;
      end else begin
        copy_pending <= copy_pending & ~copy_read;
        if (victim_ready)
          copy_notified <= 1'b1;
      end
    end
  end

  // COPY WAY REGISTER
  // The way is loaded with its value for the next edge's copy position, queue
  // and tracker entries, so the buffer slot selects and the macro read address
  // start from a flop rather than from two table reads.
  logic [3:0] copy_next_position;
  logic [2:0] copy_next_entry;

  assign copy_next_position = copy_advance ? copy_position + 4'd1 : copy_position;
  assign copy_next_entry    = (wb_take && (copy_next_position[2:0] == tail[2:0])) ? wb_take_entry : queue[copy_next_position[2:0]];

  always_ff @(posedge clk) begin
    if (wb_take && (copy_next_entry == wb_take_entry))
      copy_way <= wb_alloc_way;
    else
      copy_way <= wb_way[copy_next_entry];
  end

  // WRITE-BACK BUFFER
  // Slot k holds beat k. Beat k of the next victim may be copied in as soon
  // as beat k of the line ahead has been sent.
  logic [7:0][127:0] buffer;

  always_comb begin
    for (int m = 0; m < 8; m++)
      slot_free[m] = !slot_valid[{2'(m / 2) - copy_way, 1'(m % 2)}];
  end

  for (genvar k = 0; k < 8; k++) begin : g_buffer_slot
    logic         slot_clk;
    logic [1:0]   source_pair;
    logic [127:0] slot_data;

    assign source_pair     = copy_way + 2'(k / 2);
    assign slot_capture[k] = copy_capture[{source_pair, 1'(k % 2)}];

    hmb_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_capture[k]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot_data <= bank_rdata[{source_pair, 1'(k % 2)}];

    assign buffer[k] = slot_data;
  end

  // ADDRESS PHASE
  logic [2:0] address_entry;

  assign address_entry = queue[address_position[2:0]];
  assign aw_valid      = (address_position != tail) &&
                         ((address_position == data_position) || (address_position == data_position + 4'd1));
  assign aw_id         = address_entry;
  assign aw_addr       = {base_copy, wb_line[address_entry], 7'b0};

  // DATA PHASE
  // When a burst cannot follow the one before it back to back because its
  // line is queued but not yet copied, it waits for the whole line. A burst
  // that does not follow back to back also starts no earlier than five cycles
  // after its line was queued, unless a later line is queued behind it. The
  // channel keeps that distance at the full rate, so the copy of a first row
  // can lose three edges to the fill-woken write's merge and fill beats.
  logic [2:0] data_entry;
  logic [2:0] data_beat;
  logic       data_zero;
  logic       data_chained;              // last beat of the line ahead taken at the last edge
  logic       data_whole;                // the burst waits for its whole line
  logic       data_copied;
  logic [2:0] queued_age;                // cycles since the last line was queued, up to five
  logic       data_settled;

  logic       beat_ready;
  logic       beat_take_next;
  logic       beat_last;

  assign data_entry     = queue[data_position[2:0]];
  assign data_zero      = wb_init[data_entry];
  assign data_copied    = data_whole ? (&slot_valid) : slot_valid[data_beat];
  assign data_settled   = (tail != data_position + 4'd1) || (queued_age == 3'd5);
  assign beat_ready     = (data_position != tail) && (address_position != data_position) &&
                          (data_zero || (data_copied && (data_chained || (data_beat != 3'd0) || data_settled)));
  assign beat_last      = (data_beat == 3'd7);
  assign beat_take_next = beat_ready && (!w_valid || w_ready);
  assign w_send         = w_valid && w_ready;

  // W OUTPUT REGISTER
  // The beat is registered ahead of the CRC step and the W slice, because the 8:1
  // buffer select and the CRC tree together do not fit in one cycle.
  logic beat_clk;

  hmb_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat_take_next),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_valid <= 1'b0;
    else if (beat_take_next)
      w_valid <= 1'b1;
    else if (w_ready)
      w_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queued_age <= 3'd0;
    else if (wb_take)
      queued_age <= 3'd0;
    else if (queued_age != 3'd5)
      queued_age <= queued_age + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_chained <= 1'b0;
      data_whole   <= 1'b0;
    end else begin
      data_chained <= beat_take_next && beat_last;
      if (beat_take_next)
        data_whole <= 1'b0;
      else if (data_chained && (data_position != tail))
        data_whole <= 1'b1;
    end
  end

  always_ff @(posedge beat_clk) begin
    w_data  <= data_zero ? 128'b0 : buffer[data_beat];
    w_last  <= beat_last;
    w_entry <= data_entry;
    w_first <= (data_beat == 3'd0);
  end

  // RESPONSE PHASE
  assign b_ready      = 1'b1;
  assign b_done       = b_valid;
  assign b_done_entry = b_id;

  // QUEUE POINTERS AND SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail             <= 4'd0;
      copy_position    <= 4'd0;
      address_position <= 4'd0;
      data_position    <= 4'd0;
      data_beat        <= 3'd0;
      slot_valid       <= 8'b0;
    end else begin
      if (wb_take)
        tail <= tail + 4'd1;
      if (copy_advance)
        copy_position <= copy_position + 4'd1;
      if (aw_valid && aw_ready)
        address_position <= address_position + 4'd1;
      if (beat_take_next) begin
        data_beat <= data_beat + 3'd1;
        if (beat_last)
          data_position <= data_position + 4'd1;
      end
      for (int k = 0; k < 8; k++) begin
        if (slot_capture[k])
          slot_valid[k] <= 1'b1;
        else if (beat_take_next && !data_zero && (data_beat == 3'(k)))
          slot_valid[k] <= 1'b0;
      end
    end
  end

  // FILL TABLE STORAGE
  logic [7:0][3:0] fill_victim_position;

  for (genvar e = 0; e < 8; e++) begin : g_fill_entry
    logic        entry_clk;
    logic [12:0] entry_line;
    logic [1:0]  entry_way;
    logic [3:0]  entry_position;   // the victim's, in the write-back queue

    hmb_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (fill_alloc_valid && (fill_alloc_entry == 3'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line     <= fill_alloc_line;
      entry_way      <= fill_alloc_way;
      entry_position <= tail;
    end

    assign fill_line[e]            = entry_line;
    assign fill_way[e]             = entry_way;
    assign fill_victim_position[e] = entry_position;
  end

  assign expect_request = fill_alloc_valid;
  assign expect_entry   = fill_alloc_entry;

  // FILL SELECTS
  logic [7:0][2:0] fill_status;
  logic [7:0]      fill_response_error;
  logic [7:0][1:0] fill_retry;
  logic [7:0]      fill_error;
  logic [2:0]      address_pick;
  logic [2:0]      check_pick;
  logic [2:0]      complete_pick;
  logic            address_any;
  logic            check_any;
  logic            complete_any;

  always_comb begin
    address_pick  = 3'd0;
    check_pick    = 3'd0;
    complete_pick = 3'd0;
    address_any   = 1'b0;
    check_any     = 1'b0;
    complete_any  = 1'b0;
    for (int e = 7; e >= 0; e--) begin
      if (fill_valid[e] && fill_status[e] == FILL_ADDRESS) begin
        address_pick = 3'(e);
        address_any  = 1'b1;
      end
      if (fill_valid[e] && fill_status[e] == FILL_CHECK && expect_valid[e]) begin
        check_pick = 3'(e);
        check_any  = 1'b1;
      end
      if (fill_valid[e] && fill_status[e] == FILL_DONE && !(held_valid && held_entry == 3'(e))) begin
        complete_pick = 3'(e);
        complete_any  = 1'b1;
      end
    end
  end

  // READ ADDRESS REGISTER
  // A new fill loads the register at its allocation edge, ahead of its victim
  // copy. An entry that finds the register taken, or a re-read, waits in
  // FILL_ADDRESS and goes first. The base copy only changes while idle, so it
  // is not registered here.
  // The line and ID load at every open edge without a waiting entry, whether
  // or not a fill is allocated, to keep the tag compare off their enables.
  // The AR slice takes them only with ar_valid, which still needs alloc_load.
  logic        address_open;
  logic        address_load;
  logic        alloc_load;
  logic [12:0] ar_line;

  assign address_open = !ar_valid || ar_ready;
  assign address_load = address_any && address_open;
  assign alloc_load   = fill_alloc_valid && !address_any && address_open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ar_valid <= 1'b0;
    else if (address_load || alloc_load)
      ar_valid <= 1'b1;
    else if (ar_ready)
      ar_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      ar_id   <= address_pick;
      ar_line <= fill_line[address_pick];
    end else if (address_open) begin
      ar_id   <= fill_alloc_entry;
      ar_line <= fill_alloc_line;
    end
  end

  assign ar_addr = {base_copy, ar_line, 7'b0};

  // BEAT INTERLOCK WITH THE VICTIM COPY
  // A fill beat may write a data macro only once the victim's row in that
  // macro has been read into the write-back buffer. The copy never waits on
  // the read channel, so a beat held here always moves on.
  // The victim is found by its queue position, taken at allocation, which
  // keeps the queue read out of the fill beat's path. While an entry waits,
  // its victim is the only line of that tracker entry in the queue.
  logic [7:0] victim_wait;
  logic [7:0] victim_copying;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      victim_copying[e] = copy_present && (copy_position == fill_victim_position[e]);
      victim_copied[e]  = {8{!victim_wait[e]}} | ({8{victim_copying[e]}} & ~copy_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_wait <= 8'b0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (fill_alloc_valid && (fill_alloc_entry == 3'(e)))
          victim_wait[e] <= fill_alloc_victim;
        else if (victim_ready && victim_copying[e])
          victim_wait[e] <= 1'b0;
      end
    end
  end

  // CHECK AND COMPLETION REQUESTS
  // The last beat starts its check as it leaves the slice, once the expected
  // entry is in. Entries already waiting in FILL_CHECK or FILL_DONE go first.
  logic [7:0] entry_first;
  logic [7:0] entry_last;
  logic       last_beat;
  logic       beat_check;
  logic       check_failed;
  logic       check_final;
  logic       result_complete;
  logic       early_valid;               // a check result is due at the next edge
  logic [2:0] early_entry;
  logic       early_complete;
  logic       early_blocked;
  logic       done_response_error;       // of the entry whose result is registered
  logic       done_last_read;
  logic [2:0] complete_select;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_first[e] = (fill_beat[e] == 3'd0);
      entry_last[e]  = (fill_beat[e] == 3'd7);
    end
  end

  assign beat_first  = |(r_entry & entry_first);
  assign last_beat   = beat_take && (|(r_entry & entry_last));
  assign beat_check  = last_beat && (|(r_entry & expect_valid)) && !check_any;
  assign check_valid = check_any || beat_check;
  assign check_entry = check_any ? check_pick : r_id;

  // EARLY COMPLETION
  // The completion is asked for while the check result is registered, and T
  // takes the tag update, the poison or nothing from the registered result.
  // This saves the edge between the result and the grant on every fill. A
  // result whose early request was not granted asks in its own cycle. A last
  // beat that is still held at the grant's edge also makes T do nothing, and
  // the entry then asks again like any finished check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid  <= 1'b0;
      result_early <= 1'b0;
    end else begin
      early_valid  <= check_valid;
      result_early <= complete_grant && early_complete;
    end
  end

  always_ff @(posedge clk) begin
    early_entry         <= check_entry;
    done_response_error <= fill_response_error[early_entry];
    done_last_read      <= (fill_retry[early_entry] == 2'd2);
  end

  assign check_failed    = check_done && !(check_pass && !done_response_error);
  assign check_final     = check_done && (!check_failed || done_last_read);
  assign early_complete  = early_valid && !complete_any;
  assign early_blocked   = held_valid && (held_entry == check_done_entry);
  assign result_complete = check_final && !result_early && !complete_any && !early_valid && !early_blocked;
  assign complete_select = complete_any ? complete_pick : early_valid ? early_entry : check_done_entry;
  assign result_pass     = !check_failed;
  assign result_take     = check_final && !early_blocked;

  assign complete_valid = complete_any || early_complete || result_complete;
  assign complete_entry = complete_select;
  assign complete_line  = fill_line[complete_select];
  assign complete_way   = fill_way[complete_select];
  assign complete_error = complete_any ? fill_error[complete_pick] : !early_valid && check_failed;

  // FILL ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 8'b0;
    end else begin
      if (fill_free_valid)
        fill_valid[fill_free_entry] <= 1'b0;
      if (fill_alloc_valid)
        fill_valid[fill_alloc_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (fill_alloc_valid && (fill_alloc_entry == 3'(e))) begin
        fill_status[e]         <= alloc_load ? FILL_DATA : FILL_ADDRESS;
        fill_retry[e]          <= 2'd0;
        fill_error[e]          <= 1'b0;
        fill_beat[e]           <= 3'd0;
        fill_response_error[e] <= 1'b0;
      end else begin
        if (address_load && (address_pick == 3'(e))) begin
          fill_status[e]         <= FILL_DATA;
          fill_beat[e]           <= 3'd0;
          fill_response_error[e] <= 1'b0;
        end
        if (beat_take && r_entry[e]) begin
          fill_beat[e] <= fill_beat[e] + 3'd1;
          if (r_resp != 2'b00)
            fill_response_error[e] <= 1'b1;
          if (fill_beat[e] == 3'd7)
            fill_status[e] <= beat_check ? FILL_RESULT : FILL_CHECK;
        end
        if (check_any && (check_pick == 3'(e)))
          fill_status[e] <= FILL_RESULT;
        if (check_done && (check_done_entry == 3'(e))) begin
          if (result_early && result_take) begin
            fill_status[e] <= FILL_FREE;
          end else if (!check_failed) begin
            fill_status[e] <= FILL_DONE;
          end else if (fill_retry[e] != 2'd2) begin
            fill_status[e] <= FILL_ADDRESS;
            fill_retry[e]  <= fill_retry[e] + 2'd1;
          end else begin
            fill_status[e] <= FILL_DONE;
            fill_error[e]  <= 1'b1;
          end
        end
        if (complete_grant && (complete_select == 3'(e)))
          fill_status[e] <= FILL_FREE;
      end
    end
  end

  // EVENTS AND WAKE
  // Parked slots are woken early enough to reach the arbiter before any new
  // request can take the freed entry. A completion wakes them at its grant,
  // and the empty slot after it keeps new requests back. A tracker entry
  // wakes them at its write response, two edges before it is freed at the
  // rewrite, again when the rewrite is picked, and at the free.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_poison     <= 1'b0;
      ev_check_fail <= 1'b0;
      ev_wb_error   <= 1'b0;
      ev_init_done  <= 1'b0;
      wake          <= 1'b0;
    end else begin
      ev_poison     <= fill_free_valid && fill_free_error;
      ev_check_fail <= check_failed;
      ev_wb_error   <= b_valid && (b_resp != 2'b00);
      ev_init_done  <= (state == STATE_INIT) && init_finished;
      wake          <= complete_grant || b_done || rewrite_start || rewrite_done;
    end
  end

endmodule
