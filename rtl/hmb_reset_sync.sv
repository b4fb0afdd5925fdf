// Reset synchronizer for one clock domain, bypassed in test mode.
module hmb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // Assertion is synchronized as well as release, so every flop sees the
  // internal reset as timed synchronous data on the same edge.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign rst_sync_n = test_mode ? rst_n : stage2_n;

endmodule
