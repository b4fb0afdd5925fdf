// Tag lookup, miss check and allocation in stages A and T.
module hmb_tag_pipe (
  input  logic            clk,
  input  logic            rst_n,

  // OPERATION FROM THE ARBITER
  input  logic            op_valid,
  input  logic [1:0]      op_kind,
  input  logic [1:0]      op_port,
  input  logic [2:0]      op_slot,
  input  logic            op_write,
  input  logic            op_priority,
  input  logic [16:0]     op_addr,
  input  logic [63:0]     op_wdata,
  input  logic [7:0]      op_wmask,
  input  logic [2:0]      op_entry,
  input  logic [1:0]      op_way,
  input  logic            op_error,
  input  logic            op_probe,

  // CHECK RESULT OF A COMPLETION GRANTED EARLY
  input  logic            result_early,
  input  logic            result_pass,
  input  logic            result_take,

  // FILL TABLE AND WRITE-BACK TRACKER
  input  logic [7:0]       fill_valid,
  input  logic [7:0][12:0] fill_line,
  input  logic [7:0][1:0]  fill_way,
  input  logic [7:0]       wb_valid,
  input  logic [7:0][12:0] wb_line,
  input  logic             clear_valid,

  // UPDATES AT THE T EDGE
  output logic            fill_alloc_valid,
  output logic [2:0]      fill_alloc_entry,
  output logic [12:0]     fill_alloc_line,
  output logic [1:0]      fill_alloc_way,
  output logic            fill_alloc_victim,  // fill must wait for the victim copy
  output logic            wb_alloc_valid,
  output logic [2:0]      wb_alloc_entry,
  output logic [12:0]     wb_alloc_line,
  output logic [1:0]      wb_alloc_way,
  output logic            fill_free_valid,
  output logic [2:0]      fill_free_entry,
  output logic            fill_free_error,
  output logic            walk_ack,
  output logic            walk_retry,

  // T RESULT TO THE PORTS
  output logic            res_valid,
  output logic [1:0]      res_port,
  output logic [2:0]      res_slot,
  output logic [1:0]      res_kind,
  output logic [2:0]      res_entry,
  output logic            fill_done_valid,
  output logic [2:0]      fill_done_entry,
  output logic            fill_done_error,

  // D REQUEST TO THE DATA BANKS
  output logic            d_valid,
  output logic            d_write,
  output logic [2:0]      d_macro,
  output logic [7:0]      d_addr,
  output logic            d_word,
  output logic [63:0]     d_wdata,
  output logic [7:0]      d_wmask,
  output logic [1:0]      d_port,
  output logic [2:0]      d_slot
);

  localparam logic [1:0] KIND_CLIENT   = 2'd0;
  localparam logic [1:0] KIND_COMPLETE = 2'd1;
  localparam logic [1:0] KIND_WALK     = 2'd2;

  localparam logic [1:0] RESULT_HIT  = 2'd0;
  localparam logic [1:0] RESULT_WAIT = 2'd1;
  localparam logic [1:0] RESULT_PARK = 2'd2;
  localparam logic [1:0] RESULT_RETRY = 2'd3;   // back to replay at once

  // STAGE A REGISTER
  logic        a_valid;
  logic [1:0]  a_kind;
  logic [1:0]  a_port;
  logic [2:0]  a_slot;
  logic        a_write;
  logic        a_priority;
  logic [16:0] a_addr;
  logic [63:0] a_wdata;
  logic [7:0]  a_wmask;
  logic [2:0]  a_entry;
  logic [1:0]  a_way;
  logic        a_error;
  logic        a_probe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= op_valid;
  end

  always_ff @(posedge clk) begin
    a_kind  <= op_kind;
    a_port  <= op_port;
    a_slot  <= op_slot;
    a_write <= op_write;
    a_priority <= op_priority;
    a_addr  <= op_addr;
    a_wdata <= op_wdata;
    a_wmask <= op_wmask;
    a_entry <= op_entry;
    a_way   <= op_way;
    a_error <= op_error;
    a_probe <= op_probe;
  end

  logic [12:0] a_line;
  logic [6:0]  a_tag;
  logic [5:0]  a_set;
  logic        client_op;
  logic        complete_op;
  logic        walk_op;
  logic        complete_error;
  logic        complete_free;

  assign a_line      = a_addr[16:4];
  assign a_tag       = a_addr[16:10];
  assign a_set       = a_addr[9:4];
  assign client_op   = a_valid && (a_kind == KIND_CLIENT);
  assign complete_op = a_valid && (a_kind == KIND_COMPLETE);
  assign walk_op     = a_valid && (a_kind == KIND_WALK);

  // A completion granted ahead of its check result writes the tag on a pass,
  // poisons on a final fail and does nothing before a re-read.
  assign complete_error = result_early ? !result_pass : a_error;
  assign complete_free  = !result_early || result_take;

  // TAG MACROS
  // A tag update writes at its T edge. The arbiter leaves the next slot
  // empty, so no lookup reads the macros at that edge.
  logic [1:0][20:0] tag_rdata;
  logic             tag_write;
  logic [20:0]      tag_wdata;
  logic [7:0]       tag_field_new;

  assign tag_write     = complete_op && complete_free && !complete_error;
  assign tag_field_new = {^a_tag, a_tag};

  always_comb begin
    tag_wdata = {5'b0, tag_rdata[a_way[1]][15:0]};
    if (a_way[0])
      tag_wdata[15:8] = tag_field_new;
    else
      tag_wdata[7:0] = tag_field_new;
  end

  for (genvar m = 0; m < 2; m++) begin : g_tag_ram
    hmb_tag_ram u_tag_ram (
      .clk   (clk),
      .ce    (op_valid || tag_write),
      .we    (tag_write && (a_way[1] == 1'(m))),
      .addr  (tag_write ? a_set : op_addr[9:4]),
      .wdata (tag_wdata),
      .rdata (tag_rdata[m])
    );
  end

  // VALID, DIRTY AND PSEUDO-LRU FLOPS
  logic [63:0][3:0] valid_bits;
  logic [63:0][3:0] dirty_bits;
  logic [63:0][2:0] plru_bits;
  logic [3:0]       set_valid;
  logic [3:0]       set_dirty;
  logic [2:0]       set_plru;

  assign set_valid = valid_bits[a_set];
  assign set_dirty = dirty_bits[a_set];
  assign set_plru  = plru_bits[a_set];

  // TAG COMPARE
  logic [3:0][7:0] tag_field;
  logic [3:0]      hit_way;
  logic            hit;
  logic [1:0]      hit_index;

  always_comb begin
    hit_index = 2'd0;
    for (int w = 0; w < 4; w++) begin
      tag_field[w] = tag_rdata[w / 2][(w % 2) * 8 +: 8];
      hit_way[w]   = set_valid[w] && (tag_field[w] == tag_field_new);
      if (hit_way[w])
        hit_index = 2'(w);
    end
  end

  assign hit = |hit_way;

  // FILL TABLE AND TRACKER MATCH
  logic [7:0] fill_match;
  logic [2:0] fill_match_entry;
  logic [3:0] reserved;
  logic       wb_match;
  logic       fill_full;
  logic [2:0] fill_free;
  logic       wb_full;
  logic [2:0] wb_free;

  always_comb begin
    fill_match_entry = 3'd0;
    reserved         = 4'b0;
    wb_match         = 1'b0;
    for (int e = 0; e < 8; e++) begin
      fill_match[e] = fill_valid[e] && (fill_line[e] == a_line);
      if (fill_match[e])
        fill_match_entry = 3'(e);
      if (fill_valid[e] && (fill_line[e][5:0] == a_set))
        reserved[fill_way[e]] = 1'b1;
      if (wb_valid[e] && (wb_line[e] == a_line))
        wb_match = 1'b1;
    end
  end

  always_comb begin
    fill_free = 3'd0;
    wb_free   = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (!fill_valid[e])
        fill_free = 3'(e);
      if (!wb_valid[e])
        wb_free = 3'(e);
    end
  end

  assign fill_full = &fill_valid;
  assign wb_full   = &wb_valid;

  // VICTIM CHOICE
  logic [3:0] open_way;
  logic [3:0] invalid_open;
  logic [1:0] plru_way;
  logic [1:0] lowest_open;
  logic [1:0] lowest_invalid;
  logic [1:0] victim;
  logic       victim_found;
  logic       victim_dirty;
  logic [6:0] victim_tag;

  assign open_way     = ~reserved;
  assign invalid_open = ~set_valid & open_way;
  assign plru_way     = set_plru[0] ? {1'b1, set_plru[2]} : {1'b0, set_plru[1]};

  always_comb begin
    lowest_open    = 2'd0;
    lowest_invalid = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (open_way[w])
        lowest_open = 2'(w);
      if (invalid_open[w])
        lowest_invalid = 2'(w);
    end
  end

  always_comb begin
    if (|invalid_open)
      victim = lowest_invalid;
    else if (open_way[plru_way])
      victim = plru_way;
    else
      victim = lowest_open;
  end

  assign victim_found = |open_way;
  assign victim_dirty = set_valid[victim] && set_dirty[victim];
  assign victim_tag   = tag_field[victim][6:0];

  // TRACKER ENTRIES KEPT FOR THE REPLAY PRIORITY
  // Forced and late-woken lookups can reach T ahead of a woken replay at every
  // tracker free. Each port counts the parks of its replays with the replay
  // priority for a full tracker alone, and a lookup of the port that passes T
  // clears its count. At the third park, freed entries are kept for that port
  // until it passes T, and a lookup of another port that needs one gets a
  // retry, a forced one too. Keeping from the first park would idle an entry at
  // almost every free when the tracker is at its rate.
  localparam logic [1:0] TRACKER_PARKS = 2'd3;

  logic            tracker_park;
  logic            tracker_turned;
  logic            tracker_kept;
  logic [1:0]      tracker_port;
  logic [3:0][1:0] tracker_parks;

  assign tracker_park   = client_op && !hit && !(|fill_match) && !wb_match && !fill_full && victim_found
                          && victim_dirty && wb_full;
  assign tracker_turned = tracker_kept && (a_port != tracker_port);

  // CLIENT RESULT
  // A lookup in the slot after a write hit must not read a data macro at the
  // write's merge edge, so if it hits it changes nothing and replays.
  logic       allocate;
  logic       hit_taken;
  logic [1:0] client_kind;
  logic [2:0] client_entry;

  assign hit_taken = hit && !a_probe;

  always_comb begin
    allocate     = 1'b0;
    client_kind  = RESULT_PARK;
    client_entry = fill_free;
    if (hit) begin
      client_kind = a_probe ? RESULT_RETRY : RESULT_HIT;
    end else if (|fill_match) begin
      client_kind  = RESULT_WAIT;
      client_entry = fill_match_entry;
    end else if (!wb_match && !fill_full && victim_found && victim_dirty && !wb_full && tracker_turned) begin
      client_kind = RESULT_RETRY;
    end else if (!wb_match && !fill_full && victim_found && !(victim_dirty && wb_full)) begin
      client_kind = RESULT_WAIT;
      allocate    = 1'b1;
    end
  end

  // KEEP STATE
  // A lookup passes T when it hits or waits for a fill. A port whose count is
  // full while another port holds the keep takes it at its next park.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_kept  <= 1'b0;
      tracker_port  <= 2'd0;
      tracker_parks <= '0;
    end else if (client_op && !client_kind[1]) begin
      tracker_parks[a_port] <= 2'd0;
      if (a_port == tracker_port)
        tracker_kept <= 1'b0;
    end else if (tracker_park && a_priority) begin
      if (tracker_parks[a_port] != TRACKER_PARKS - 2'd1) begin
        tracker_parks[a_port] <= tracker_parks[a_port] + 2'd1;
      end else if (!tracker_kept) begin
        tracker_kept  <= 1'b1;
        tracker_port  <= a_port;
      end
    end
  end

  // WALK RESULT
  logic walk_dirty;

  assign walk_dirty = set_valid[a_way] && set_dirty[a_way];
  assign walk_ack   = walk_op && !(walk_dirty && wb_full);
  assign walk_retry = walk_op && walk_dirty && wb_full;

  // UPDATES TO THE MISS CONTROL
  assign fill_alloc_valid  = client_op && allocate;
  assign fill_alloc_entry  = fill_free;
  assign fill_alloc_line   = a_line;
  assign fill_alloc_way    = victim;
  assign fill_alloc_victim = victim_dirty;

  always_comb begin
    wb_alloc_valid = fill_alloc_valid && victim_dirty;
    wb_alloc_line  = {victim_tag, a_set};
    wb_alloc_way   = victim;
    if (walk_op) begin
      wb_alloc_valid = walk_ack && walk_dirty;
      wb_alloc_line  = {tag_field[a_way][6:0], a_set};
      wb_alloc_way   = a_way;
    end
  end

  assign wb_alloc_entry  = wb_free;
  assign fill_free_valid = complete_op && complete_free;
  assign fill_free_entry = a_entry;
  assign fill_free_error = complete_error;

  // STATE FLOP UPDATES
  logic [2:0] plru_next;

  always_comb begin
    plru_next = set_plru;
    plru_next[0] = ~hit_index[1];
    if (hit_index[1])
      plru_next[2] = ~hit_index[0];
    else
      plru_next[1] = ~hit_index[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_valid) begin
      valid_bits <= '0;
      dirty_bits <= '0;
    end else begin
      if (client_op && hit_taken && a_write)
        dirty_bits[a_set][hit_index] <= 1'b1;
      if (fill_alloc_valid) begin
        valid_bits[a_set][victim] <= 1'b0;
        dirty_bits[a_set][victim] <= 1'b0;
      end
      if (tag_write) begin
        valid_bits[a_set][a_way] <= 1'b1;
        dirty_bits[a_set][a_way] <= 1'b0;
      end
      if (wb_alloc_valid && walk_op)
        dirty_bits[a_set][a_way] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      plru_bits <= '0;
    else if (client_op && hit_taken)
      plru_bits[a_set] <= plru_next;
  end

  // FILL COMPLETION BROADCAST
  // The broadcast is registered at the grant of the tag update, one edge
  // ahead of its T edge, so the waiting slots reach the arbiter together
  // with the slots that the same completion wakes. The empty slot after the
  // grant means no lookup can join the entry after the broadcast. It is
  // shown in the T cycle, where an early grant's result qualifies it.
  logic broadcast_valid;
  logic broadcast_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      broadcast_valid <= 1'b0;
    else
      broadcast_valid <= op_valid && (op_kind == KIND_COMPLETE);
  end

  always_ff @(posedge clk) begin
    fill_done_entry <= op_entry;
    broadcast_error <= op_error;
  end

  assign fill_done_valid = broadcast_valid && (!result_early || result_take);
  assign fill_done_error = result_early ? !result_pass : broadcast_error;

  // T RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      d_valid   <= 1'b0;
    end else begin
      res_valid <= client_op;
      d_valid   <= client_op && hit_taken;
    end
  end

  always_ff @(posedge clk) begin
    res_port        <= a_port;
    res_slot        <= a_slot;
    res_kind        <= client_kind;
    res_entry       <= client_entry;
    d_write         <= a_write;
    d_macro         <= {hit_index + a_addr[3:2], a_addr[1]};
    d_addr          <= {a_set, hit_index};
    d_word          <= a_addr[0];
    d_wdata         <= a_wdata;
    d_wmask         <= a_wmask;
    d_port          <= a_port;
    d_slot          <= a_slot;
  end

endmodule
