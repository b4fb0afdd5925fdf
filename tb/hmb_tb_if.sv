// Bench signals that the test sequences drive and watch.
interface hmb_tb_if;

  // CLOCKS AND RESETS
  logic        clk = 0;
  logic        clk_reg = 0;
  logic        core_rst_n = 0;
  logic        reg_rst_n = 0;
  logic        fabric_rst_n = 0;                        // interconnect reset, low only in a chip reset
  logic        test_mode = 0;

  // AXI4-LITE MASTER
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_rready = 0;

endinterface
