  // FORMAL: TAG RESULT ORDER
  // The tag pipe returns one result for every grant, one cycle after the slot enters flight,
  // so the miter allows a result only for a slot of this port that is in flight.
  always_comb begin
    if (res_valid && (res_port == PORT_ID)) begin
      assume (int'(res_slot) < QUEUE_DEPTH);
      assume (state[res_slot] == SLOT_FLIGHT);
    end
  end

  // Slot conditions for the lemmas of the miter, which cannot name the state encoding
  logic [QUEUE_DEPTH-1:0] formal_waiting;
  logic [QUEUE_DEPTH-1:0] formal_stored;

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      formal_waiting[s] = state[s] == SLOT_WAIT;
      formal_stored[s] = (state[s] == SLOT_DONE) & ~slot_error[s];
    end
  end
