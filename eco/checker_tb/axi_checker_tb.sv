// Rules of the AXI checker on short hand-made AR, AW and W sequences.
module axi_checker_tb;
  import hmb_tb_pkg::*;

  logic clk = 0;
  logic arvalid = 0;
  logic arready = 0;
  logic [2:0] arid = 0;
  logic [63:0] araddr = 0;
  logic awvalid = 0;
  logic awready = 0;
  logic [2:0] awid = 0;
  logic [63:0] awaddr = 0;
  logic wvalid = 0;
  logic wready = 0;
  logic wlast = 0;
  logic [15:0] wstrb = 0;
  logic [127:0] wdata = 0;
  int scenario = 0;

  hmb_axi_checker axi_checker (
    .clk(clk),
    .awid(awid), .awaddr(awaddr), .awlen(8'd7), .awsize(3'd4), .awburst(2'd1), .awvalid(awvalid), .awready(awready),
    .wdata(wdata), .wstrb(wstrb), .wlast(wlast), .wvalid(wvalid), .wready(wready),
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

  // READ ADDRESS
  task automatic show_ar(int id);
    arvalid = 1;
    arid = 3'(id);
    araddr = engine_base + 64'(id) * 64'd128 * 64'd64;
  endtask

  // The AR on the port waits the given edges, is taken, and leaves the port.
  task automatic take_ar(int wait_edges);
    edges(wait_edges);
    arready = 1;
    edges(1);
    arready = 0;
    arvalid = 0;
  endtask

  // WRITE ADDRESS AND DATA
  task automatic show_aw(int id);
    awvalid = 1;
    awid = 3'(id);
    awaddr = engine_base + 64'(id + 1) * 64'd128 * 64'd64;
  endtask

  // The AW on the port is taken, and the one the slice holds behind it, if any, shows at once.
  task automatic take_aw(int next_id);
    awready = 1;
    edges(1);
    awready = 0;
    awvalid = 0;
    if (next_id >= 0)
      show_aw(next_id);
  endtask

  // Beats of one burst with every strobe, one taken at each edge.
  task automatic send_beats(int first, int count);
    for (int beat = first; beat < first + count; beat++) begin
      wvalid = 1;
      wready = 1;
      wdata = {random64(), random64()};
      wstrb = '1;
      wlast = beat == 7;
      edges(1);
    end
    wvalid = 0;
    wready = 0;
    wlast = 0;
  endtask

  // SEQUENCES
  // 0: the held AR is taken during the reset, and the slice's second entry shows at the next edge.
  // 1: as 0, then a third AR in the same reset. 2: an AR that shows one edge after a handshake.
  task automatic read_sequence();
    show_ar(0);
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
    show_ar(1);
    take_ar(2);
    if (scenario == 1) begin
      show_ar(2);
      take_ar(1);
    end
    edges(4);
    core_in_reset = 0;
    edges(4);
  endtask

  // 3: while AW 0 waits for AWREADY, all of burst 1 and then, while AW 1 waits, three beats of
  // burst 2. 4: a W beat after the only AW was taken. 5: as 3, then a beat of burst 2 while AW 0
  // still waits.
  task automatic write_sequence();
    show_aw(0);
    edges(2);
    send_beats(0, 8);
    if (scenario == 4) begin
      take_aw(-1);
      edges(1);
      send_beats(0, 1);
    end
    send_beats(0, 8);
    if (scenario == 5)
      send_beats(0, 1);
    edges(1);
    take_aw(1);
    edges(2);
    send_beats(0, 3);
    take_aw(2);
    send_beats(3, 5);
    edges(1);
    take_aw(-1);
    edges(4);
    if (w_bursts_open != 0)
      fail($sformatf("%0d write bursts left open", w_bursts_open));
  endtask

  initial begin
    void'($value$plusargs("scenario=%d", scenario));
    engine_base = 64'h0000_0002_0000_0000;
    host_in_reset = 0;
    core_in_reset = 0;
    reg_in_reset = 0;
    edges(4);
    checks_on = 1;

    if (scenario < 3)
      read_sequence();
    else
      write_sequence();
    $display("CHECKER TB PASS: sequence %0d raised no failure", scenario);
    $finish;
  end

endmodule
