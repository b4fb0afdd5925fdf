  // FORMAL: TAG MACRO ENABLE
  // A tag update is a completion granted without error, or one granted before its check result,
  // which T turns into a tag update only on a pass. The shadow flops record the grant from the
  // inputs, so the proof also covers the stage A register that drives the macros.
  logic formal_reset_seen = 1'b0;
  logic formal_update_granted = 1'b0;  // completion granted in the previous cycle
  logic formal_update_error = 1'b0;    // with an error known at its grant

  always_ff @(posedge clk) begin
    if (!rst_n)
      formal_reset_seen <= 1'b1;
    formal_update_granted <= rst_n && op_valid && (op_kind == KIND_COMPLETE);
    formal_update_error   <= op_error;
  end

  // Enable only for an A edge or the T edge of a tag update
  always_comb begin
    if (formal_reset_seen) begin
      assert (!g_tag_ram[0].u_tag_ram.ce || op_valid || (formal_update_granted && (!formal_update_error || result_early)));
      assert (!g_tag_ram[1].u_tag_ram.ce || op_valid || (formal_update_granted && (!formal_update_error || result_early)));
    end
  end
