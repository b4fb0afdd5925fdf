  // FORMAL: STARVATION CAP AT FOUR LOSSES
  // The check starts after the first reset, and the inputs are free from then on.
  logic            formal_started = 1'b0;
  logic [3:0][3:0] reference_losses;        // client grants to other ports while requesting
  logic [3:0]      reference_pending;
  logic [3:0]      rotation_grant;
  logic            rotation_found;
  logic [1:0]      rotation_index;
  logic [3:0]      first_pending;
  logic            pending_found;
  logic [1:0]      pending_index;
  logic            blocked;

  // reference count
  always_ff @(posedge clk) begin
    formal_started <= 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (!rst_n || !cand_valid[p] || grant[p])
        reference_losses[p] <= 4'd0;
      else if ((|grant) && reference_losses[p] != 4'd15)
        reference_losses[p] <= reference_losses[p] + 4'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      reference_pending[p] = cand_valid[p] && reference_losses[p] >= 4'd4;
  end

  // round-robin choice and first pending port, from the pointer of the cycle
  always_comb begin
    rotation_grant = 4'b0;
    rotation_found = 1'b0;
    first_pending  = 4'b0;
    pending_found  = 1'b0;
    for (int i = 0; i < 4; i++) begin
      rotation_index = pointer + 2'(i);
      pending_index  = pointer + 2'(i);
      if ((fill_round ? (cand_valid[rotation_index] && cand_fill[rotation_index]) : replay_round ? replay_request[rotation_index] : new_request[rotation_index]) && !rotation_found) begin
        rotation_grant[rotation_index] = 1'b1;
        rotation_found                 = 1'b1;
      end
      if (reference_pending[pending_index] && !pending_found) begin
        first_pending[pending_index] = 1'b1;
        pending_found                = 1'b1;
      end
    end
  end

  assign blocked = complete_valid || tag_slot || (write_slot && !probe_open) || hold || fresh_hold;

  // The counter reads four plus the losses in a row, and the fourth loss sets the pending win.
  always_comb begin
    if (!formal_started)
      assume (!rst_n);
    if (formal_started && rst_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (loss_count[p] == (reference_losses[p] >= 4'd3 ? 3'd7 : 3'd4 + reference_losses[p][2:0]));
        assert (win_pending[p] == (reference_losses[p] >= 4'd4));
        assert (reference_losses[p] <= 4'd6);
      end
      assert ((|grant) == ((|cand_valid) && !blocked));
      assert (complete_grant == (complete_valid && !tag_slot));
      assert (walk_grant == (walk_valid && !complete_valid && !empty_slot && !hold && !(|cand_valid)));
      if (!(|reference_pending))
        assert (grant == (blocked ? 4'b0 : rotation_grant));
      else
        assert (grant == (blocked ? 4'b0 : first_pending));
    end
  end

  // B0 IN LOCKSTEP
  // Every output and every pointer of B0 is matched from a reset up to the first pending win.
  logic [3:0]  b0_grant;
  logic        b0_complete_grant;
  logic        b0_walk_grant;
  logic        b0_op_valid;
  logic [1:0]  b0_op_kind;
  logic [1:0]  b0_op_port;
  logic [2:0]  b0_op_slot;
  logic        b0_op_write;
  logic [16:0] b0_op_addr;
  logic [63:0] b0_op_wdata;
  logic [7:0]  b0_op_wmask;
  logic [2:0]  b0_op_entry;
  logic [1:0]  b0_op_way;
  logic        b0_op_error;
  logic        pending_seen = 1'b0;

  hmb_arbiter_b0 u_b0 (
    .clk(clk), .rst_n(rst_n), .cand_valid(cand_valid), .cand_replay(cand_replay), .cand_fill(cand_fill),
    .cand_slot(cand_slot), .cand_write(cand_write), .cand_addr(cand_addr), .cand_wdata(cand_wdata),
    .cand_wmask(cand_wmask), .grant(b0_grant), .res_valid(res_valid), .res_port(res_port), .res_kind(res_kind),
    .complete_valid(complete_valid), .complete_entry(complete_entry), .complete_line(complete_line),
    .complete_way(complete_way), .complete_error(complete_error), .complete_grant(b0_complete_grant),
    .walk_valid(walk_valid), .walk_set(walk_set), .walk_way(walk_way), .walk_grant(b0_walk_grant),
    .hold(hold), .wake(wake), .fresh(fresh), .op_valid(b0_op_valid), .op_kind(b0_op_kind), .op_port(b0_op_port),
    .op_slot(b0_op_slot), .op_write(b0_op_write), .op_addr(b0_op_addr), .op_wdata(b0_op_wdata),
    .op_wmask(b0_op_wmask), .op_entry(b0_op_entry), .op_way(b0_op_way), .op_error(b0_op_error));

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_seen <= 1'b0;
    else if (|win_pending)
      pending_seen <= 1'b1;
  end

  always_comb begin
    if (formal_started && !pending_seen && !(|win_pending)) begin
      assert (grant == b0_grant);
      assert (complete_grant == b0_complete_grant);
      assert (walk_grant == b0_walk_grant);
      assert ({op_valid, op_kind, op_port, op_slot, op_write, op_addr, op_wdata, op_wmask, op_entry, op_way, op_error} ==
              {b0_op_valid, b0_op_kind, b0_op_port, b0_op_slot, b0_op_write, b0_op_addr, b0_op_wdata, b0_op_wmask,
               b0_op_entry, b0_op_way, b0_op_error});
      assert (holder_valid == u_b0.holder_valid && holder_port == u_b0.holder_port && replay_pointer == u_b0.replay_pointer);
      assert (new_pointer == u_b0.new_pointer && parked_grant == u_b0.parked_grant && tag_slot == u_b0.tag_slot &&
              write_slot == u_b0.write_slot && probe_slot == u_b0.probe_slot);
      assert (u_b0.win_pending == 4'b0);
    end
  end

  // pointer move after a forced grant
  always_ff @(posedge clk) begin
    if (formal_started && rst_n && $past(rst_n))
      assert (new_pointer == (($past(|grant) && !$past(replay_round)) ? $past(granted_port) + 2'd1 : $past(new_pointer)));
  end

  // COVER
  // Three losses do not force the grant, four do, and the bound of six is reached. In the first
  // cover no other port has three losses, so none of them can be the one forced.
  always_comb begin
    if (formal_started && rst_n) begin
      cover (cand_valid[0] && reference_losses[0] == 4'd3 && (|grant) && !grant[0] &&
             reference_losses[1] < 4'd3 && reference_losses[2] < 4'd3 && reference_losses[3] < 4'd3);
      cover (cand_valid[0] && reference_losses[0] == 4'd4 && grant[0] && !rotation_grant[0]);
      cover (cand_valid[0] && reference_losses[0] == 4'd6 && grant[0]);
    end
  end
