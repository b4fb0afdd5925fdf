  // FORMAL: AGE MASK
  // A slot is allocated only while it is free, so its own bit of its age mask is never set.
  // The check starts at the first reset, and inputs are free before it.
  logic formal_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formal_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (formal_reset_seen) begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        assert (!older[s][s]);
      end
    end
  end
