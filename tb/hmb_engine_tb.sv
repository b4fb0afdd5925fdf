// Self-checking top-level testbench of the HMB access engine.
module hmb_engine_tb;
  import hmb_tb_pkg::*;
  import hmb_tests_pkg::*;

  hmb_tb_if bus ();

  // CLOCKS
  // clk_reg toggles on every clk rising edge, so its rising edges fall on every other one.
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      bus.clk = 1;
      bus.clk_reg = ~bus.clk_reg;
      #(period_ns / 2.0);
      bus.clk = 0;
    end
  end

  always @(posedge bus.clk)
    cycle <= cycle + 1;

  // SCAN
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // HOST AXI4
  logic [2:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [2:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [2:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [2:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // CLIENT PORTS
  logic        client0_req_valid;
  logic        client0_req_ready;
  logic        client0_req_write;
  logic [16:0] client0_req_addr;
  logic [63:0] client0_req_wdata;
  logic [7:0]  client0_req_wmask;
  logic        client0_rsp_valid;
  logic        client0_rsp_ready;
  logic [63:0] client0_rsp_rdata;
  logic        client0_rsp_error;

  logic        client1_req_valid;
  logic        client1_req_ready;
  logic        client1_req_write;
  logic [16:0] client1_req_addr;
  logic [63:0] client1_req_wdata;
  logic [7:0]  client1_req_wmask;
  logic        client1_rsp_valid;
  logic        client1_rsp_ready;
  logic [63:0] client1_rsp_rdata;
  logic        client1_rsp_error;

  logic        client2_req_valid;
  logic        client2_req_ready;
  logic        client2_req_write;
  logic [16:0] client2_req_addr;
  logic [63:0] client2_req_wdata;
  logic [7:0]  client2_req_wmask;
  logic        client2_rsp_valid;
  logic        client2_rsp_ready;
  logic [63:0] client2_rsp_rdata;
  logic        client2_rsp_error;

  logic        client3_req_valid;
  logic        client3_req_ready;
  logic        client3_req_write;
  logic [16:0] client3_req_addr;
  logic [63:0] client3_req_wdata;
  logic [7:0]  client3_req_wmask;
  logic        client3_rsp_valid;
  logic        client3_rsp_ready;
  logic [63:0] client3_rsp_rdata;
  logic        client3_rsp_error;

  // AXI4-LITE AND INTERRUPT OUTPUTS
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;

  // RESET AND MODE PINS
  // The tests write these through the virtual interface at falling edges of clk. Verilator does
  // not wake the netlist's continuous assignments on such a write, so the pins are copied 10 ps
  // after every clk edge by a plain module process instead.
  logic core_rst_n_pin = 0;
  logic reg_rst_n_pin = 0;
  logic test_mode_pin = 0;

  always @(bus.clk) begin
    #0.01;
    core_rst_n_pin = bus.core_rst_n;
    reg_rst_n_pin = bus.reg_rst_n;
    test_mode_pin = bus.test_mode;
  end

  // DESIGN
  hmb_engine dut (
    .clk               (bus.clk),
    .clk_reg           (bus.clk_reg),
    .core_rst_n        (core_rst_n_pin),
    .reg_rst_n         (reg_rst_n_pin),
    .scan_en           (scan_en),
    .test_mode         (test_mode_pin),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .client0_req_valid (client0_req_valid),
    .client0_req_ready (client0_req_ready),
    .client0_req_write (client0_req_write),
    .client0_req_addr  (client0_req_addr),
    .client0_req_wdata (client0_req_wdata),
    .client0_req_wmask (client0_req_wmask),
    .client0_rsp_valid (client0_rsp_valid),
    .client0_rsp_ready (client0_rsp_ready),
    .client0_rsp_rdata (client0_rsp_rdata),
    .client0_rsp_error (client0_rsp_error),
    .client1_req_valid (client1_req_valid),
    .client1_req_ready (client1_req_ready),
    .client1_req_write (client1_req_write),
    .client1_req_addr  (client1_req_addr),
    .client1_req_wdata (client1_req_wdata),
    .client1_req_wmask (client1_req_wmask),
    .client1_rsp_valid (client1_rsp_valid),
    .client1_rsp_ready (client1_rsp_ready),
    .client1_rsp_rdata (client1_rsp_rdata),
    .client1_rsp_error (client1_rsp_error),
    .client2_req_valid (client2_req_valid),
    .client2_req_ready (client2_req_ready),
    .client2_req_write (client2_req_write),
    .client2_req_addr  (client2_req_addr),
    .client2_req_wdata (client2_req_wdata),
    .client2_req_wmask (client2_req_wmask),
    .client2_rsp_valid (client2_rsp_valid),
    .client2_rsp_ready (client2_rsp_ready),
    .client2_rsp_rdata (client2_rsp_rdata),
    .client2_rsp_error (client2_rsp_error),
    .client3_req_valid (client3_req_valid),
    .client3_req_ready (client3_req_ready),
    .client3_req_write (client3_req_write),
    .client3_req_addr  (client3_req_addr),
    .client3_req_wdata (client3_req_wdata),
    .client3_req_wmask (client3_req_wmask),
    .client3_rsp_valid (client3_rsp_valid),
    .client3_rsp_ready (client3_rsp_ready),
    .client3_rsp_rdata (client3_rsp_rdata),
    .client3_rsp_error (client3_rsp_error),
    .s_axil_awaddr     (bus.s_axil_awaddr),
    .s_axil_awvalid    (bus.s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (bus.s_axil_wdata),
    .s_axil_wstrb      (bus.s_axil_wstrb),
    .s_axil_wvalid     (bus.s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (bus.s_axil_bready),
    .s_axil_araddr     (bus.s_axil_araddr),
    .s_axil_arvalid    (bus.s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (bus.s_axil_rready),
    .irq               (irq)
  );

  // HOST, CHECKER AND CLIENTS
  hmb_host_model host (
    .clk     (bus.clk),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  hmb_axi_checker axi_checker (
    .clk     (bus.clk),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  hmb_client_driver #(.PORT(0)) client0 (
    .clk       (bus.clk),
    .req_valid (client0_req_valid),
    .req_ready (client0_req_ready),
    .req_write (client0_req_write),
    .req_addr  (client0_req_addr),
    .req_wdata (client0_req_wdata),
    .req_wmask (client0_req_wmask),
    .rsp_valid (client0_rsp_valid),
    .rsp_ready (client0_rsp_ready),
    .rsp_rdata (client0_rsp_rdata),
    .rsp_error (client0_rsp_error)
  );

  hmb_client_driver #(.PORT(1)) client1 (
    .clk       (bus.clk),
    .req_valid (client1_req_valid),
    .req_ready (client1_req_ready),
    .req_write (client1_req_write),
    .req_addr  (client1_req_addr),
    .req_wdata (client1_req_wdata),
    .req_wmask (client1_req_wmask),
    .rsp_valid (client1_rsp_valid),
    .rsp_ready (client1_rsp_ready),
    .rsp_rdata (client1_rsp_rdata),
    .rsp_error (client1_rsp_error)
  );

  hmb_client_driver #(.PORT(2)) client2 (
    .clk       (bus.clk),
    .req_valid (client2_req_valid),
    .req_ready (client2_req_ready),
    .req_write (client2_req_write),
    .req_addr  (client2_req_addr),
    .req_wdata (client2_req_wdata),
    .req_wmask (client2_req_wmask),
    .rsp_valid (client2_rsp_valid),
    .rsp_ready (client2_rsp_ready),
    .rsp_rdata (client2_rsp_rdata),
    .rsp_error (client2_rsp_error)
  );

  hmb_client_driver #(.PORT(3)) client3 (
    .clk       (bus.clk),
    .req_valid (client3_req_valid),
    .req_ready (client3_req_ready),
    .req_write (client3_req_write),
    .req_addr  (client3_req_addr),
    .req_wdata (client3_req_wdata),
    .req_wmask (client3_req_wmask),
    .rsp_valid (client3_rsp_valid),
    .rsp_ready (client3_rsp_ready),
    .rsp_rdata (client3_rsp_rdata),
    .rsp_error (client3_rsp_error)
  );

  // OUTPUTS FOR THE TESTS
  always @(negedge bus.clk) begin
    seen.lite_awready = s_axil_awready;
    seen.lite_wready = s_axil_wready;
    seen.lite_bresp = s_axil_bresp;
    seen.lite_bvalid = s_axil_bvalid;
    seen.lite_arready = s_axil_arready;
    seen.lite_rdata = s_axil_rdata;
    seen.lite_rresp = s_axil_rresp;
    seen.lite_rvalid = s_axil_rvalid;
    seen.irq = irq;
    seen.req_ready = {client3_req_ready, client2_req_ready, client1_req_ready, client0_req_ready};
    seen.awvalid = m_axi_awvalid;
    seen.awready = m_axi_awready;
    seen.wvalid = m_axi_wvalid;
    seen.arvalid = m_axi_arvalid;
    seen.arready = m_axi_arready;
    seen.wready = m_axi_wready;
    seen.bvalid = m_axi_bvalid;
    seen.bready = m_axi_bready;
  end

  // INTERRUPT EDGES
  // At the falling edge cycle already counts the rising edge just passed, which is edge cycle - 1.
  bit irq_before = 0;

  always @(negedge bus.clk) begin
    if (bus.clk_reg)
      register_edge_parity = int'((cycle - 1) % 2);
    if (irq && !irq_before) begin
      irq_rise_edge = cycle - 1;
      irq_rise_seen = 1;
    end
    irq_before = irq;
  end

  // RESET MONITORS
  always @(posedge bus.clk) begin
    host_in_reset = !bus.fabric_rst_n;
    if (!bus.core_rst_n && !core_in_reset) begin
      core_in_reset = 1;
      core_reset_edge = cycle;
      core_reset_asserted();
    end else if (bus.core_rst_n && core_in_reset) begin
      core_in_reset = 0;
      core_release_edge = cycle;
      core_epoch++;
    end
  end

  always @(posedge bus.clk_reg) begin
    both_reset_edges = (!bus.core_rst_n && !bus.reg_rst_n) ? both_reset_edges + 1 : 0;
    if (!bus.reg_rst_n && !reg_in_reset) begin
      reg_in_reset = 1;
      reg_reset_edge = cycle;
      clear_counts();
    end else if (bus.reg_rst_n && reg_in_reset) begin
      reg_in_reset = 0;
      reg_release_edge = cycle;
      reg_reset_seen = 1;
    end
  end

  // AXI4-Lite ports are closed while the register reset holds.
  always @(posedge bus.clk_reg) begin
    if (checks_on && reg_reset_holds() && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite slave active during a register reset");
  end

  // AXI4-Lite responses stay unchanged until they are taken.
  bit lite_r_held = 0;
  bit lite_b_held = 0;
  bit [31:0] lite_r_data;
  bit [1:0] lite_r_resp;
  bit [1:0] lite_b_resp;
  int lite_reset_edges = 0;

  always @(posedge bus.clk_reg) begin
    if (!bus.reg_rst_n)
      lite_reset_edges = 4;
    else if (lite_reset_edges > 0)
      lite_reset_edges--;
    if (checks_on && lite_reset_edges == 0) begin
      if (lite_r_held && (!s_axil_rvalid || s_axil_rdata != lite_r_data || s_axil_rresp != lite_r_resp))
        fail($sformatf("AXI4-Lite read data changed from 0x%08h to 0x%08h before RREADY", lite_r_data, s_axil_rdata));
      if (lite_b_held && (!s_axil_bvalid || s_axil_bresp != lite_b_resp))
        fail("AXI4-Lite write response changed or dropped before BREADY");
    end
    lite_r_held = lite_reset_edges == 0 && s_axil_rvalid && !bus.s_axil_rready;
    lite_b_held = lite_reset_edges == 0 && s_axil_bvalid && !bus.s_axil_bready;
    lite_r_data = s_axil_rdata;
    lite_r_resp = s_axil_rresp;
    lite_b_resp = s_axil_bresp;
  end

  // SCOREBOARD
  // Judged at the falling edge, once every component has posted what it saw at the rising edge.
  bit flushed = 1;

  always @(negedge bus.clk) begin
    if (checks_on) begin
      scoreboard_step();
      if (core_in_reset && !flushed && cycle >= core_reset_edge + 3) begin
        for (int port = 0; port < PORTS; port++) begin
          foreach (outstanding[port][i])
            retire(outstanding[port][i].request.address);
          outstanding[port].delete();
        end
        forget_model();
        flushed = 1;
      end
      if (!core_in_reset)
        flushed = 0;
    end
  end

  // WATCHDOG
  localparam longint unsigned WATCHDOG_LIMIT = 500000;

  always @(posedge bus.clk) begin
    if (checks_on) begin
      if (cycle > WATCHDOG_LIMIT)
        fail($sformatf("watchdog: the run passed %0d cycles", WATCHDOG_LIMIT));
      for (int port = 0; port < PORTS; port++)
        if (outstanding[port].size() != 0 && cycle > 20000 + outstanding[port][0].accepted && cycle > 20000 + last_response_cycle[port])
          fail($sformatf("watchdog: %s has had no response for 20000 cycles", access_text(outstanding[port][0])));
      if (host.oldest_waiting() + 20000 < cycle)
        fail("watchdog: the host has held a response for 20000 cycles that the engine does not take");
      if (scan_out != '0 && !bus.test_mode)
        fail($sformatf("scan_out is 0x%02h in functional mode", scan_out));
    end
  end

  // MAIN
  initial begin
    hmb_tests tests = new(bus);
    tests.run();
    $finish;
  end

endmodule
