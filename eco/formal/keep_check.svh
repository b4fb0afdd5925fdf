  // FORMAL: KEPT RESOURCES
  // The shadow counts parks and holds the keep from the results at the ports, as the A0 tracker
  // keep check does. A lookup is in T in the cycle after its grant, where the fill table, the
  // held ways and the tracker are sampled, and its result is shown in the next cycle. The
  // keep state after every result shown so far is the next state of the shadow flops, so a
  // lookup in T sees the keep that its own T edge uses.
  logic        formal_reset_seen = 1'b0;
  logic        formal_t_client;
  logic [1:0]  formal_t_port;
  logic        formal_t_priority;
  logic        formal_t_probe;
  logic [16:0] formal_t_addr;
  logic        formal_t_complete;
  logic [1:0]  formal_t_way;
  logic        formal_t_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      formal_reset_seen <= 1'b1;
    formal_t_client   <= rst_n && op_valid && (op_kind == KIND_CLIENT);
    formal_t_port     <= op_port;
    formal_t_priority <= op_priority;
    formal_t_probe    <= op_probe;
    formal_t_addr     <= op_addr;
    formal_t_complete <= rst_n && op_valid && (op_kind == KIND_COMPLETE);
    formal_t_way      <= op_way;
    formal_t_error    <= op_error;
  end

  // HELD WAYS
  // A tag update holds its way from its T edge until the fresh state ends, unless its line failed
  // or waits for a re-read. The ways are reserved in the held set alone until a tag update of a
  // second set comes, and in every set from then on.
  logic       formal_tag_write;
  logic [3:0] formal_held_way;
  logic [5:0] formal_held_set;
  logic       formal_held_sets;

  assign formal_tag_write = formal_t_complete
                            && (result_early ? (result_take && result_pass) : !formal_t_error);

  always_ff @(posedge clk) begin
    if (!rst_n || fresh_clear) begin
      formal_held_way  <= 4'b0;
      formal_held_sets <= 1'b0;
    end else if (formal_tag_write) begin
      formal_held_way[formal_t_way] <= 1'b1;
      if ((|formal_held_way) && (formal_held_set != formal_t_addr[9:4]))
        formal_held_sets <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (formal_tag_write)
      formal_held_set <= formal_t_addr[9:4];
  end

  // TABLES SEEN IN T
  logic       formal_line_written_back;
  logic       formal_line_filling;
  logic [3:0] formal_way_reserved;   // by a fill entry of the set or a held way
  logic       formal_way_open;
  logic       formal_fill_table_full;
  logic       formal_tracker_full;

  always_comb begin
    formal_line_written_back = 1'b0;
    formal_line_filling      = 1'b0;
    formal_way_reserved      = formal_held_way & {4{formal_held_sets || (formal_held_set == formal_t_addr[9:4])}};
    for (int e = 0; e < 8; e++) begin
      if (wb_valid[e] && (wb_line[e] == formal_t_addr[16:4]))
        formal_line_written_back = 1'b1;
      if (fill_valid[e] && (fill_line[e] == formal_t_addr[16:4]))
        formal_line_filling = 1'b1;
      if (fill_valid[e] && (fill_line[e][5:0] == formal_t_addr[9:4]))
        formal_way_reserved[fill_way[e]] = 1'b1;
    end
  end

  assign formal_way_open        = !(&formal_way_reserved);
  assign formal_fill_table_full = &fill_valid;
  assign formal_tracker_full    = &wb_valid;

  // A park of a line free of write-back counts when the fill table is full, no way is open or
  // the tracker is full. A lookup would allocate when the line is free of write-back and not
  // filling, with a free fill entry and an open way, unless its victim is dirty and the tracker
  // full.
  logic formal_r_written_back;     // registered with the T edge, for the result cycle
  logic formal_r_filling;
  logic formal_r_way_open;
  logic formal_r_fill_table_full;
  logic formal_r_tracker_full;
  logic formal_r_priority;
  logic formal_r_probe;
  logic formal_r_other;            // lookup of a port other than the one holding the keep
  logic formal_r_blocked;
  logic formal_r_would_allocate;

  assign formal_r_blocked        = !formal_r_written_back
                                   && (formal_r_fill_table_full || !formal_r_way_open || formal_r_tracker_full);
  assign formal_r_would_allocate = !formal_r_written_back && !formal_r_filling && !formal_r_fill_table_full
                                   && formal_r_way_open;

  // SHADOW COUNT AND KEEP
  logic [3:0][1:0] formal_parks;  // saturates at 3
  logic            formal_kept;
  logic [1:0]      formal_kept_port;
  logic [3:0][1:0] formal_parks_next;
  logic            formal_kept_next;
  logic [1:0]      formal_kept_port_next;
  logic            formal_passed;
  logic            formal_counted_park;

  assign formal_passed       = res_valid && ((res_kind == RESULT_HIT) || (res_kind == RESULT_WAIT));
  assign formal_counted_park = res_valid && (res_kind == RESULT_PARK) && formal_r_blocked && formal_r_priority;

  always_comb begin
    formal_parks_next     = formal_parks;
    formal_kept_next      = formal_kept;
    formal_kept_port_next = formal_kept_port;
    if (formal_passed) begin
      formal_parks_next[res_port] = 2'd0;
      if (formal_kept && (formal_kept_port == res_port))
        formal_kept_next = 1'b0;
    end else if (formal_counted_park) begin
      if (formal_parks[res_port] != 2'd3)
        formal_parks_next[res_port] = formal_parks[res_port] + 2'd1;
      if ((formal_parks[res_port] >= 2'd2) && !formal_kept) begin
        formal_kept_next      = 1'b1;
        formal_kept_port_next = res_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formal_parks     <= '0;
      formal_kept      <= 1'b0;
      formal_kept_port <= 2'd0;
    end else begin
      formal_parks     <= formal_parks_next;
      formal_kept      <= formal_kept_next;
      formal_kept_port <= formal_kept_port_next;
    end
  end

  always_ff @(posedge clk) begin
    formal_r_written_back    <= formal_line_written_back;
    formal_r_filling         <= formal_line_filling;
    formal_r_way_open        <= formal_way_open;
    formal_r_fill_table_full <= formal_fill_table_full;
    formal_r_tracker_full    <= formal_tracker_full;
    formal_r_priority        <= formal_t_priority;
    formal_r_probe           <= formal_t_probe;
    formal_r_other           <= formal_kept_next && (formal_t_port != formal_kept_port_next);
  end

  // KEEP RULE
  // While another port holds the keep, a lookup allocates no fill entry and waits only by
  // joining a fill. One that would allocate gets a retry, unless it hits or parks for a dirty
  // victim on a full tracker. A retry other than that of a probe hit comes only from the keep.
  // A park of a line free of write-back with a free fill entry and an open way needs a full
  // tracker, which holds the shadow's park reasons to those of the tag pipe.
  always_comb begin
    if (formal_reset_seen) begin
      if (formal_t_client && formal_kept_next && (formal_t_port != formal_kept_port_next))
        assert (!fill_alloc_valid);
      if (res_valid && formal_r_other && (res_kind == RESULT_WAIT))
        assert (formal_r_filling);
      if (res_valid && formal_r_other && formal_r_would_allocate)
        assert ((res_kind == RESULT_RETRY) || (res_kind == RESULT_HIT)
                || ((res_kind == RESULT_PARK) && formal_r_tracker_full));
      if (res_valid && (res_kind == RESULT_RETRY) && !formal_r_probe)
        assert (formal_r_other && formal_r_would_allocate);
      if (res_valid && (res_kind == RESULT_PARK) && !formal_r_written_back && !formal_r_fill_table_full
          && formal_r_way_open)
        assert (formal_r_tracker_full);
    end
  end

  // REACHED KEEPS
  // The keep is taken at a park for each of the three reasons, and a lookup of another port that
  // would allocate is retried while it holds.
`ifdef KEEP_COVERS
  logic formal_taken;

  assign formal_taken = formal_reset_seen && formal_counted_park && !formal_kept && formal_kept_next;

  always_comb begin
    cover (formal_taken && formal_r_fill_table_full);
    cover (formal_taken && !formal_r_fill_table_full && !formal_r_way_open);
    cover (formal_taken && !formal_r_fill_table_full && formal_r_way_open);
    cover (formal_reset_seen && res_valid && formal_r_other && formal_r_would_allocate && !formal_r_probe
           && (res_kind == RESULT_RETRY));
  end
`endif

  // LEMMAS FOR THE INDUCTION
  // The keep registers of the RTL hold the shadow state after every result shown, with the count
  // saturating one lower. The held ways and the flag of two sets are the shadow's, and so is the
  // held set while one set is held. The bad copy runs without them, so that it fails on the rule
  // itself.
`ifdef KEEP_LEMMAS
  always_comb begin
    if (formal_reset_seen) begin
      for (int p = 0; p < 4; p++)
        assert (tracker_parks[p] == ((formal_parks_next[p] == 2'd3) ? 2'd2 : formal_parks_next[p]));
      assert (tracker_kept == formal_kept_next);
      assert (!tracker_kept || (tracker_port == formal_kept_port_next));
      assert (held_way == formal_held_way);
      assert (held_sets == formal_held_sets);
      if ((|held_way) && !held_sets)
        assert (held_set == formal_held_set);
    end
  end
`endif
