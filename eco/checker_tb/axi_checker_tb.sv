// Core-reset rule of the AXI checker on short hand-made AR sequences.
module axi_checker_tb;
  import hmb_tb_pkg::*;

  logic clk = 0;
  logic arvalid = 0;
  logic arready = 0;
  logic [2:0] arid = 0;
  logic [63:0] araddr = 0;
  int scenario = 0;

  hmb_axi_checker axi_checker (
    .clk(clk),
    .awid('0), .awaddr('0), .awlen('0), .awsize('0), .awburst('0), .awvalid(1'b0), .awready(1'b0),
    .wdata('0), .wstrb('0), .wlast(1'b0), .wvalid(1'b0), .wready(1'b0),
    .bid('0), .bvalid(1'b0), .bready(1'b0),
    .arid(arid), .araddr(araddr), .arlen(8'd7), .arsize(3'd4), .arburst(2'd1), .arvalid(arvalid), .arready(arready),
    .rid('0), .rlast(1'b0), .rvalid(1'b0), .rready(1'b0)
  );

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic show(int id);
    arvalid = 1;
    arid = 3'(id);
    araddr = engine_base + 64'(id) * 64'd128 * 64'd64;
  endtask

  // The AR on the port waits the given edges, is taken, and leaves the port.
  task automatic take(int wait_edges);
    edges(wait_edges);
    arready = 1;
    edges(1);
    arready = 0;
    arvalid = 0;
  endtask

  // SEQUENCES
  // 0: the held AR is taken during the reset, and the slice's second entry shows at the next edge.
  // 1: as 0, then a third AR in the same reset. 2: an AR that shows one edge after a handshake.
  initial begin
    void'($value$plusargs("scenario=%d", scenario));
    engine_base = 64'h0000_0002_0000_0000;
    host_in_reset = 0;
    core_in_reset = 0;
    reg_in_reset = 0;
    edges(4);
    checks_on = 1;

    show(0);
    edges(1);
    core_in_reset = 1;
    core_reset_edge = cycle;
    edges(8);
    arready = 1;
    edges(1);
    arready = 0;
    if (scenario == 2) begin
      arvalid = 0;
      edges(1);
    end
    show(1);
    take(2);
    if (scenario == 1) begin
      show(2);
      take(1);
    end
    edges(4);
    core_in_reset = 0;
    edges(4);
    $display("CHECKER TB PASS: sequence %0d raised no failure", scenario);
    $finish;
  end

endmodule
