  // FORMAL: WHOLE-LINE WAIT OF A WRITE BURST
  // The shadow flops follow the rule from the beat handshakes and the queue: after the last
  // beat of a burst, a queued line whose first beat is not taken at the next edge waits.
  logic formal_reset_seen = 1'b0;
  logic formal_ended = 1'b0;      // last beat of a burst taken at the previous edge
  logic formal_waiting = 1'b0;    // the burst in the data phase waits for its whole line

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formal_reset_seen <= 1'b1;
      formal_ended      <= 1'b0;
      formal_waiting    <= 1'b0;
    end else begin
      formal_ended <= beat_take_next && beat_last;
      if (beat_take_next)
        formal_waiting <= 1'b0;
      else if (formal_ended && (data_position != tail))
        formal_waiting <= 1'b1;
    end
  end

  // No beat of a waiting line before every buffer slot holds its beat
  always_comb begin
    if (formal_reset_seen && formal_waiting && beat_take_next && !data_zero)
      assert (&slot_valid);
  end

  // FORMAL: DISTANCE OF A BURST FROM ITS ALLOCATION
  // A first beat that does not follow the burst before it back to back, of the line queued
  // last, waits until five cycles after that line was queued.
  logic [2:0] formal_age = 3'd0;  // cycles since the last line was queued, up to five

  always_ff @(posedge clk) begin
    if (!rst_n || wb_take)
      formal_age <= 3'd0;
    else if (formal_age != 3'd5)
      formal_age <= formal_age + 3'd1;
  end

  always_comb begin
    if (formal_reset_seen && beat_take_next && !data_zero && (data_beat == 3'd0) && !formal_ended
        && (tail == data_position + 4'd1))
      assert (formal_age == 3'd5);
  end
