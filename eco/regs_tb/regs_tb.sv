// Directed testbench of the first-failure capture in the register block.
`timescale 1ns/1ps
module regs_tb;

  localparam logic [11:0] POISON_COUNT = 12'h018;
  localparam logic [11:0] FIRST_FAIL   = 12'h028;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [11:0] awaddr = '0;
  logic [11:0] araddr = '0;
  logic        awvalid = 1'b0;
  logic        wvalid = 1'b0;
  logic        arvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        awready, wready, bvalid, arready, rvalid, irq;
  logic [1:0]  bresp, rresp;
  logic [31:0] rdata;
  logic        core_enable, core_init_start;
  logic [63:20] core_base;
  logic        final_fail = 1'b0;
  logic [12:0] final_fail_line = '0;
  logic        completion = 1'b0;    // poison completion between its A and T edges
  logic        ev_poison = 1'b0;
  int          edge_count = 0;
  int          errors = 0;
  int          checks = 0;
  int          poison_edge = -1;     // last clk edge at which POISON_COUNT changed

  // CLOCKS
  // Edge n of clk comes at n - 0.5 ns, and clk_reg rises with the odd edges.
  initial forever #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      clk_reg = 1'b1;
      #1;
      clk_reg = 1'b0;
      #1;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  function automatic bit shared(int n);
    return n % 2 == 1;
  endfunction

  function automatic int next_shared(int n);
    return shared(n) ? n : n + 1;
  endfunction

  // With nothing else ready, the poison completion of a final failure at edge F is granted in the
  // cycle before F, so its A edge is F and its T edge F + 1. The miss control raises the poison
  // event at T. A core reset drops the completion.
  always @(posedge clk) begin
    completion <= final_fail && core_rst_n;
    ev_poison <= completion && core_rst_n;
  end

  // DESIGN
  hmb_regs dut (
    .clk(clk), .clk_reg(clk_reg), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
    .s_axil_awaddr(awaddr), .s_axil_awvalid(awvalid), .s_axil_awready(awready),
    .s_axil_wdata(wdata), .s_axil_wstrb(wstrb), .s_axil_wvalid(wvalid), .s_axil_wready(wready),
    .s_axil_bresp(bresp), .s_axil_bvalid(bvalid), .s_axil_bready(1'b1),
    .s_axil_araddr(araddr), .s_axil_arvalid(arvalid), .s_axil_arready(arready),
    .s_axil_rdata(rdata), .s_axil_rresp(rresp), .s_axil_rvalid(rvalid), .s_axil_rready(1'b1),
    .irq(irq), .core_enable(core_enable), .core_init_start(core_init_start), .core_base(core_base),
    .ev_poison(ev_poison), .ev_check_fail(1'b0), .ev_wb_error(1'b0), .ev_init_done(1'b0),
    .st_active(1'b0), .st_draining(1'b0), .st_init_busy(1'b0),
    .final_fail(final_fail), .final_fail_line(final_fail_line)
  );

  logic [15:0] last_count = '0;

  always @(posedge clk) begin
    #0.2;
    if (dut.poison_count != last_count)
      poison_edge = edge_count;
    last_count = dut.poison_count;
  end

  // EDGES AND CHECKS
  // Returns just after clk edge n.
  task automatic after_edge(int n);
    while (edge_count < n) begin
      @(posedge clk);
      #0.05;
    end
    #0.05;
  endtask

  task automatic check(logic [31:0] got, logic [31:0] expected, string what);
    checks++;
    if (got !== expected) begin
      $display("ERROR %s: got %08x, expected %08x (edge %0d)", what, got, expected, edge_count);
      errors++;
    end else
      $display("ok    %s: %08x", what, got);
  endtask

  task automatic check_poison_edge(int expected, string what);
    checks++;
    if (poison_edge != expected) begin
      $display("ERROR %s: POISON_COUNT changed at edge %0d, expected %0d", what, poison_edge, expected);
      errors++;
    end else
      $display("ok    %s: POISON_COUNT at edge %0d", what, poison_edge);
  endtask

  // REGISTER ACCESS
  // A read or write is presented three edges before its RVALID or BVALID edge, which must be
  // a clk_reg edge. RREADY and BREADY are held high.
  task automatic read_at(int rvalid_edge, logic [11:0] address, output logic [31:0] data);
    after_edge(rvalid_edge - 3);
    araddr  = address;
    arvalid = 1'b1;
    if (!arready) begin
      $display("ERROR no ARREADY at edge %0d", rvalid_edge - 2);
      errors++;
    end
    after_edge(rvalid_edge - 2);
    arvalid = 1'b0;
    after_edge(rvalid_edge);
    if (!rvalid) begin
      $display("ERROR no RVALID at edge %0d", rvalid_edge);
      errors++;
    end
    data = rdata;
    after_edge(rvalid_edge + 2);
  endtask

  task automatic write_at(int bvalid_edge, logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
    after_edge(bvalid_edge - 3);
    awaddr  = address;
    wdata   = value;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    if (!awready || !wready) begin
      $display("ERROR no AWREADY or WREADY at edge %0d", bvalid_edge - 2);
      errors++;
    end
    after_edge(bvalid_edge - 2);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    after_edge(bvalid_edge);
    if (!bvalid) begin
      $display("ERROR no BVALID at edge %0d", bvalid_edge);
      errors++;
    end
    after_edge(bvalid_edge + 2);
  endtask

  task automatic read_soon(logic [11:0] address, output logic [31:0] data);
    read_at(next_shared(edge_count + 4), address, data);
  endtask

  task automatic clear_soon();
    write_at(next_shared(edge_count + 4), FIRST_FAIL, 32'h0, 4'hF);
  endtask

  // Final failure of the given line at edge f. The line input changes after f, so a capture at any
  // other edge shows.
  task automatic fail_at(int f, logic [12:0] line);
    after_edge(f - 1);
    final_fail      = 1'b1;
    final_fail_line = line;
    after_edge(f);
    final_fail      = 1'b0;
    final_fail_line = 13'h1FFF ^ line;
  endtask

  // TESTS
  logic [31:0] value;
  int          f;

  initial begin
    #20000;
    $display("REGS TB FAIL: time-out at edge %0d", edge_count);
    $finish;
  end

  initial begin
    after_edge(9);
    reg_rst_n = 1'b1;
    after_edge(12);
    core_rst_n = 1'b1;
    read_soon(FIRST_FAIL, value);
    check(value, 32'h0, "reset value");

    // F at a clk_reg edge
    f = next_shared(edge_count + 6);
    fork
      fail_at(f, 13'h0123);
      read_at(f, FIRST_FAIL, value);
    join
    check(value, 32'h0, "case 7, read with RVALID at F");
    read_soon(FIRST_FAIL, value);
    check(value, 32'h8000_0123, "case 7, next read");
    check_poison_edge(f + 6, "case 7");
    clear_soon();
    read_soon(FIRST_FAIL, value);
    check(value, 32'h0, "case 7, after the clear");

    f = next_shared(edge_count + 6);
    fork
      fail_at(f, 13'h1ABC);
      read_at(f + 2, FIRST_FAIL, value);
    join
    check(value, 32'h8000_1ABC, "case 7, read with RVALID at F + 2");
    clear_soon();

    // F between clk_reg edges
    f = next_shared(edge_count + 6) + 1;
    fork
      fail_at(f, 13'h0777);
      read_at(f + 1, FIRST_FAIL, value);
    join
    check(value, 32'h8000_0777, "case 8, read with RVALID at F + 1");
    after_edge(f + 9);
    check_poison_edge(f + 5, "case 8");

    // overflow
    fail_at(edge_count + 3, 13'h0777);
    read_soon(FIRST_FAIL, value);
    check(value, 32'hC000_0777, "case 9, captured line again");
    fail_at(edge_count + 4, 13'h0001);
    read_soon(FIRST_FAIL, value);
    check(value, 32'hC000_0777, "case 9, another line");

    // clear and read at the F edge
    f = next_shared(edge_count + 6);
    fork
      fail_at(f, 13'h0F0F);
      write_at(f, FIRST_FAIL, 32'h0, 4'h1);
      read_at(f, FIRST_FAIL, value);
    join
    check(value, 32'hC000_0777, "case 10, read with RVALID at F");
    read_soon(FIRST_FAIL, value);
    check(value, 32'h8000_0F0F, "case 10, capture after the clear");

    f = next_shared(edge_count + 6) + 1;
    fork
      fail_at(f, 13'h0A0A);
      write_at(f + 1, FIRST_FAIL, 32'h0, 4'h8);
    join
    read_soon(FIRST_FAIL, value);
    check(value, 32'h0, "case 11, clear with BVALID at F + 1");

    f = next_shared(edge_count + 6) + 1;
    fork
      fail_at(f, 13'h0B0B);
      write_at(f - 1, FIRST_FAIL, 32'h0, 4'h8);
    join
    read_soon(FIRST_FAIL, value);
    check(value, 32'h8000_0B0B, "clear with BVALID at F - 1");

    // no strobe
    write_at(next_shared(edge_count + 4), FIRST_FAIL, 32'hFFFF_FFFF, 4'h0);
    read_soon(FIRST_FAIL, value);
    check(value, 32'h8000_0B0B, "case 12, write with no strobe");

    // failures at consecutive edges, and on either side of a clear
    clear_soon();
    f = next_shared(edge_count + 6);
    fail_at(f, 13'h0201);
    fail_at(f + 1, 13'h0202);
    read_soon(FIRST_FAIL, value);
    check(value, 32'hC000_0201, "case 19, failures at consecutive edges");

    f = next_shared(edge_count + 6);
    fork
      begin
        fail_at(f - 1, 13'h0203);
        fail_at(f, 13'h0204);
        fail_at(f + 1, 13'h0205);
      end
      write_at(f, FIRST_FAIL, 32'h0, 4'h2);
    join
    read_soon(FIRST_FAIL, value);
    check(value, 32'hC000_0204, "case 19, failures on either side of a clear");

    // core reset first seen at F, in both phases
    clear_soon();
    for (int phase = 0; phase < 2; phase++) begin
      f = next_shared(edge_count + 4) + phase;
      after_edge(f - 1);
      core_rst_n = 1'b0;
      fail_at(f, 13'h0030 + 13'(phase));
      after_edge(f + 3);
      core_rst_n = 1'b1;
    end
    read_soon(FIRST_FAIL, value);
    check(value, 32'h0, "case 16, core reset at F");

    // core reset first seen at F + 1, with failures at its first two edges
    write_at(next_shared(edge_count + 4), POISON_COUNT, 32'h0, 4'hF);
    f = edge_count + 3;
    fail_at(f, 13'h0042);
    core_rst_n = 1'b0;
    fail_at(f + 1, 13'h0043);
    fail_at(f + 2, 13'h0044);
    after_edge(f + 4);
    core_rst_n = 1'b1;
    read_soon(FIRST_FAIL, value);
    check(value, 32'h8000_0042, "case 13, core reset after a capture");
    read_soon(POISON_COUNT, value);
    check(value, 32'h0, "case 13, POISON_COUNT");

    // register reset alone, with failures during it and at its last two edges
    // The failure at f + 5 is cleared from FIRST_FAIL, but its T edge is the last reset edge, so
    // POISON_COUNT counts it. The one at f + 4 has its T edge before that and is not counted.
    clear_soon();
    write_at(next_shared(edge_count + 4), POISON_COUNT, 32'h0, 4'hF);
    f = next_shared(edge_count + 4);
    after_edge(f);
    reg_rst_n = 1'b0;
    fail_at(f + 1, 13'h0100);
    fail_at(f + 4, 13'h0101);
    fail_at(f + 5, 13'h0103);
    fail_at(f + 6, 13'h0102);
    reg_rst_n = 1'b1;
    read_at(next_shared(edge_count + 6), FIRST_FAIL, value);
    check(value, 32'h8000_0102, "case 14, failure at the last reset edge");
    read_soon(POISON_COUNT, value);
    check(value, 32'h2, "case 14, POISON_COUNT");

    f = next_shared(edge_count + 4);
    after_edge(f);
    reg_rst_n = 1'b0;
    after_edge(f + 6);
    reg_rst_n = 1'b1;
    read_at(next_shared(edge_count + 6), FIRST_FAIL, value);
    check(value, 32'h0, "case 14, register reset after a capture");

    // both resets
    fail_at(edge_count + 3, 13'h0200);
    f = next_shared(edge_count + 4);
    after_edge(f);
    reg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    after_edge(f + 6);
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    read_at(next_shared(edge_count + 6), FIRST_FAIL, value);
    check(value, 32'h0, "case 15, both resets");

    if (errors == 0)
      $display("REGS TB PASS: %0d checks", checks);
    else
      $display("REGS TB FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
