`timescale 1ns/1ps
module reset_x_tb;

  localparam int CHECK_CYCLES = 400;

  // CLOCKS
  // clk_reg rises on every other rising edge of clk, as the clock generator gives it.
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  always #0.5 clk = ~clk;
  always #1.0 clk_reg = ~clk_reg;

  // IDLE INPUTS
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic [2:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [2:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [3:0]   req_ready;
  logic [3:0]   rsp_valid;
  logic [63:0]  rsp_rdata0;
  logic [63:0]  rsp_rdata1;
  logic [63:0]  rsp_rdata2;
  logic [63:0]  rsp_rdata3;
  logic [3:0]   rsp_error;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;

  hmb_engine dut (
    .clk                (clk),
    .clk_reg            (clk_reg),
    .core_rst_n         (core_rst_n),
    .reg_rst_n          (reg_rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'b0),
    .scan_out           (scan_out),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (1'b1),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (1'b1),
    .m_axi_bid          (3'b0),
    .m_axi_bresp        (2'b0),
    .m_axi_bvalid       (1'b0),
    .m_axi_bready       (m_axi_bready),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (1'b1),
    .m_axi_rid          (3'b0),
    .m_axi_rdata        (128'b0),
    .m_axi_rresp        (2'b0),
    .m_axi_rlast        (1'b0),
    .m_axi_rvalid       (1'b0),
    .m_axi_rready       (m_axi_rready),
    .client0_req_valid  (1'b0),
    .client0_req_ready  (req_ready[0]),
    .client0_req_write  (1'b0),
    .client0_req_addr   (17'b0),
    .client0_req_wdata  (64'b0),
    .client0_req_wmask  (8'b0),
    .client0_rsp_valid  (rsp_valid[0]),
    .client0_rsp_ready  (1'b1),
    .client0_rsp_rdata  (rsp_rdata0),
    .client0_rsp_error  (rsp_error[0]),
    .client1_req_valid  (1'b0),
    .client1_req_ready  (req_ready[1]),
    .client1_req_write  (1'b0),
    .client1_req_addr   (17'b0),
    .client1_req_wdata  (64'b0),
    .client1_req_wmask  (8'b0),
    .client1_rsp_valid  (rsp_valid[1]),
    .client1_rsp_ready  (1'b1),
    .client1_rsp_rdata  (rsp_rdata1),
    .client1_rsp_error  (rsp_error[1]),
    .client2_req_valid  (1'b0),
    .client2_req_ready  (req_ready[2]),
    .client2_req_write  (1'b0),
    .client2_req_addr   (17'b0),
    .client2_req_wdata  (64'b0),
    .client2_req_wmask  (8'b0),
    .client2_rsp_valid  (rsp_valid[2]),
    .client2_rsp_ready  (1'b1),
    .client2_rsp_rdata  (rsp_rdata2),
    .client2_rsp_error  (rsp_error[2]),
    .client3_req_valid  (1'b0),
    .client3_req_ready  (req_ready[3]),
    .client3_req_write  (1'b0),
    .client3_req_addr   (17'b0),
    .client3_req_wdata  (64'b0),
    .client3_req_wmask  (8'b0),
    .client3_rsp_valid  (rsp_valid[3]),
    .client3_rsp_ready  (1'b1),
    .client3_rsp_rdata  (rsp_rdata3),
    .client3_rsp_error  (rsp_error[3]),
    .s_axil_awaddr      (12'b0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (32'b0),
    .s_axil_wstrb       (4'b0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      (12'b0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b1),
    .irq                (irq)
  );

  // CHECKS
  int unknown = 0;
  int cycle = 0;

  task automatic known(input logic [127:0] value, input string name);
    if ((^value) === 1'bx) begin
      unknown++;
      if (unknown <= 20)
        $display("RESET X FAIL: %s is unknown in cycle %0d after reset", name, cycle);
    end
  endtask

  // The control outputs are every valid and ready, irq and scan_out, and they must be
  // known in every cycle. The other outputs are payload, which may be unknown while
  // its valid is low, so each is checked only while that valid is high: the AW and AR
  // fields (id, addr, len, size, burst), m_axi_wdata, m_axi_wstrb and m_axi_wlast,
  // each client's rsp_rdata and rsp_error, s_axil_bresp, s_axil_rdata and s_axil_rresp.
  task automatic check_outputs;
    known(scan_out, "scan_out");
    known(irq, "irq");
    known(m_axi_awvalid, "m_axi_awvalid");
    known(m_axi_wvalid, "m_axi_wvalid");
    known(m_axi_bready, "m_axi_bready");
    known(m_axi_arvalid, "m_axi_arvalid");
    known(m_axi_rready, "m_axi_rready");
    known(s_axil_awready, "s_axil_awready");
    known(s_axil_wready, "s_axil_wready");
    known(s_axil_bvalid, "s_axil_bvalid");
    known(s_axil_arready, "s_axil_arready");
    known(s_axil_rvalid, "s_axil_rvalid");
    for (int port = 0; port < 4; port++) begin
      known(req_ready[port], $sformatf("client%0d_req_ready", port));
      known(rsp_valid[port], $sformatf("client%0d_rsp_valid", port));
      if (rsp_valid[port] === 1'b1)
        known(rsp_error[port], $sformatf("client%0d_rsp_error", port));
    end
    if (rsp_valid[0] === 1'b1)
      known(rsp_rdata0, "client0_rsp_rdata");
    if (rsp_valid[1] === 1'b1)
      known(rsp_rdata1, "client1_rsp_rdata");
    if (rsp_valid[2] === 1'b1)
      known(rsp_rdata2, "client2_rsp_rdata");
    if (rsp_valid[3] === 1'b1)
      known(rsp_rdata3, "client3_rsp_rdata");
    if (m_axi_awvalid === 1'b1)
      known({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}, "m_axi_aw payload");
    if (m_axi_wvalid === 1'b1) begin
      known(m_axi_wdata, "m_axi_wdata");
      known({m_axi_wstrb, m_axi_wlast}, "m_axi_wstrb, m_axi_wlast");
    end
    if (m_axi_arvalid === 1'b1)
      known({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}, "m_axi_ar payload");
    if (s_axil_bvalid === 1'b1)
      known(s_axil_bresp, "s_axil_bresp");
    if (s_axil_rvalid === 1'b1)
      known({s_axil_rdata, s_axil_rresp}, "s_axil_rdata, s_axil_rresp");
  endtask

  // RESET AND RUN
  // Both resets are held over 6 clk_reg edges, the minimum chip reset. The plusarg
  // +skip_core_reset leaves core_rst_n high to show that the check fails on
  // flops that were never reset.
  initial begin
    if ($test$plusargs("skip_core_reset"))
      core_rst_n = 1'b1;
    repeat (6) @(posedge clk_reg);
    @(negedge clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end
    if (unknown)
      $display("RESET X FAIL: %0d unknown outputs over %0d cycles after reset", unknown, CHECK_CYCLES);
    else
      $display("RESET X PASS: every control output known in all %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
