// Behavioural model of the fakeram7_2048x39 macro with plain write semantics.
module fakeram7_2048x39 (
  output reg [39-1:0] rd_out,
  input      [11-1:0] addr_in,
  input               we_in,
  input      [39-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [39-1:0] mem [0:2048-1];

  // The kit's model ORs each write into the word; this one overwrites it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
