  // FORMAL: TRACKER KEEP
  // The shadow counts parks and holds the keep from the results at the ports. A lookup is in T
  // in the cycle after its grant, where the fill table and tracker inputs are sampled, and its
  // result is shown in the next cycle. The keep state after every result shown so far is the
  // next state of the shadow flops, so a lookup in T sees the keep that its own T edge uses.
  logic        formal_reset_seen = 1'b0;
  logic        formal_t_client;
  logic [1:0]  formal_t_port;
  logic        formal_t_priority;
  logic        formal_t_probe;
  logic [16:0] formal_t_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      formal_reset_seen <= 1'b1;
    formal_t_client   <= rst_n && op_valid && (op_kind == KIND_CLIENT);
    formal_t_port     <= op_port;
    formal_t_priority <= op_priority;
    formal_t_probe    <= op_probe;
    formal_t_addr     <= op_addr;
  end

  // Tables seen in T
  logic       formal_line_written_back;  // line under write-back
  logic       formal_way_open;           // a way of the set that no fill reserves
  logic [3:0] formal_way_reserved;
  logic       formal_tracker_full;
  logic       formal_fill_table_full;
  logic       formal_line_filling;

  always_comb begin
    formal_line_written_back = 1'b0;
    formal_line_filling      = 1'b0;
    formal_way_reserved      = 4'b0;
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
  assign formal_tracker_full    = &wb_valid;
  assign formal_fill_table_full = &fill_valid;

  // A park in which only the tracker is missing. With the line free of write-back, a free
  // fill entry and an open way, a park can only be for a dirty victim and a full tracker.
  logic formal_blocked_alone;
  logic formal_would_take;
  logic formal_r_blocked;      // registered with the T edge, for the result cycle
  logic formal_r_priority;
  logic formal_r_probe;
  logic formal_r_would_take;
  logic formal_r_other;        // lookup of a port other than the one holding the keep
  logic formal_r_allocated;
  logic formal_r_tracker_taken;

  assign formal_blocked_alone = !formal_line_written_back && !formal_fill_table_full && formal_way_open
                                && formal_tracker_full;
  assign formal_would_take    = !formal_line_written_back && !formal_fill_table_full && formal_way_open
                                && !formal_tracker_full && !formal_line_filling;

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
    formal_r_blocked       <= formal_blocked_alone;
    formal_r_priority      <= formal_t_priority;
    formal_r_probe         <= formal_t_probe;
    formal_r_would_take    <= formal_would_take;
    formal_r_other         <= formal_kept_next && (formal_t_port != formal_kept_port_next);
    formal_r_allocated     <= fill_alloc_valid;
    formal_r_tracker_taken <= wb_alloc_valid;
  end

  // KEEP RULE
  // A lookup of another port takes no tracker entry while the keep is held. One that would
  // take an entry gets a retry unless it hits or allocates a clean victim. A retry other than
  // that of a probe hit comes only from the keep.
  always_comb begin
    if (formal_reset_seen) begin
      if (formal_t_client && formal_kept_next && (formal_t_port != formal_kept_port_next))
        assert (!wb_alloc_valid);
      if (res_valid && formal_r_other && formal_r_would_take)
        assert ((res_kind == RESULT_RETRY) || (res_kind == RESULT_HIT)
                || ((res_kind == RESULT_WAIT) && formal_r_allocated && !formal_r_tracker_taken));
      if (res_valid && (res_kind == RESULT_RETRY) && !formal_r_probe)
        assert (formal_r_other);
    end
  end

  // LEMMAS FOR THE INDUCTION
  // The keep registers of the RTL hold the shadow state after every result shown, with the count
  // saturating one lower. The bad copy runs without them, so that it fails on the rule itself.
`ifdef TRACKER_KEEP_LEMMAS
  always_comb begin
    if (formal_reset_seen) begin
      for (int p = 0; p < 4; p++)
        assert (tracker_parks[p] == ((formal_parks_next[p] == 2'd3) ? 2'd2 : formal_parks_next[p]));
      assert (tracker_kept == formal_kept_next);
      assert (!tracker_kept || (tracker_port == formal_kept_port_next));
    end
  end
`endif
