// HMB access engine: a CRC-protected cache of the mapping table in host DRAM.
module hmb_engine #(
  parameter int QUEUE_DEPTH = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // HOST AXI4 MASTER
  output logic [2:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [2:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [2:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [2:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // CLIENT PORTS
  input  logic         client0_req_valid,
  output logic         client0_req_ready,
  input  logic         client0_req_write,
  input  logic [16:0]  client0_req_addr,
  input  logic [63:0]  client0_req_wdata,
  input  logic [7:0]   client0_req_wmask,
  output logic         client0_rsp_valid,
  input  logic         client0_rsp_ready,
  output logic [63:0]  client0_rsp_rdata,
  output logic         client0_rsp_error,

  input  logic         client1_req_valid,
  output logic         client1_req_ready,
  input  logic         client1_req_write,
  input  logic [16:0]  client1_req_addr,
  input  logic [63:0]  client1_req_wdata,
  input  logic [7:0]   client1_req_wmask,
  output logic         client1_rsp_valid,
  input  logic         client1_rsp_ready,
  output logic [63:0]  client1_rsp_rdata,
  output logic         client1_rsp_error,

  input  logic         client2_req_valid,
  output logic         client2_req_ready,
  input  logic         client2_req_write,
  input  logic [16:0]  client2_req_addr,
  input  logic [63:0]  client2_req_wdata,
  input  logic [7:0]   client2_req_wmask,
  output logic         client2_rsp_valid,
  input  logic         client2_rsp_ready,
  output logic [63:0]  client2_rsp_rdata,
  output logic         client2_rsp_error,

  input  logic         client3_req_valid,
  output logic         client3_req_ready,
  input  logic         client3_req_write,
  input  logic [16:0]  client3_req_addr,
  input  logic [63:0]  client3_req_wdata,
  input  logic [7:0]   client3_req_wmask,
  output logic         client3_rsp_valid,
  input  logic         client3_rsp_ready,
  output logic [63:0]  client3_rsp_rdata,
  output logic         client3_rsp_error,

  // AXI4-LITE REGISTER SLAVE
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq
);

  // RESETS
  logic       core_rst_sync_n;
  logic       reg_rst_sync_n;
  logic       core_rst_reg_sync_n;   // core_rst_n in the clk_reg domain
  logic       resets_low;
  logic [2:0] resets_low_before;     // the three clk_reg edges before
  logic       chip_rst_n;

  hmb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  hmb_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  hmb_reset_sync u_chip_reset_sync (
    .clk        (clk_reg),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_reg_sync_n)
  );

  // CHIP RESET
  // Both pins are sampled on clk_reg through synchronizers of equal depth. The chip reset
  // takes effect at the fourth edge in a row at which both are low and holds while they
  // stay low. A shorter overlap acts at the AXI master as a core reset alone, because the
  // interconnect keeps running through it.
  assign resets_low = ~core_rst_reg_sync_n & ~reg_rst_sync_n;

  always_ff @(posedge clk_reg)
    resets_low_before <= {resets_low_before[1:0], resets_low};

  always_ff @(posedge clk)
    chip_rst_n <= ~(resets_low & (&resets_low_before));

  // Chains are stitched in the layout.
  assign scan_out = 8'b0;

  // CLIENT PORTS
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0]        req_write;
  logic [3:0][16:0]  req_addr;
  logic [3:0][63:0]  req_wdata;
  logic [3:0][7:0]   req_wmask;
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][63:0]  rsp_rdata;
  logic [3:0]        rsp_error;

  assign req_valid = {client3_req_valid, client2_req_valid, client1_req_valid, client0_req_valid};
  assign req_write = {client3_req_write, client2_req_write, client1_req_write, client0_req_write};
  assign req_addr  = {client3_req_addr, client2_req_addr, client1_req_addr, client0_req_addr};
  assign req_wdata = {client3_req_wdata, client2_req_wdata, client1_req_wdata, client0_req_wdata};
  assign req_wmask = {client3_req_wmask, client2_req_wmask, client1_req_wmask, client0_req_wmask};
  assign rsp_ready = {client3_rsp_ready, client2_rsp_ready, client1_rsp_ready, client0_rsp_ready};

  assign {client3_req_ready, client2_req_ready, client1_req_ready, client0_req_ready} = req_ready;
  assign {client3_rsp_valid, client2_rsp_valid, client1_rsp_valid, client0_rsp_valid} = rsp_valid;
  assign {client3_rsp_rdata, client2_rsp_rdata, client1_rsp_rdata, client0_rsp_rdata} = rsp_rdata;
  assign {client3_rsp_error, client2_rsp_error, client1_rsp_error, client0_rsp_error} = rsp_error;

  logic              accept_en;
  logic [3:0]        port_idle;
  logic [3:0]        cand_valid;
  logic [3:0]        cand_replay;
  logic [3:0]        cand_fill;
  logic [3:0][2:0]   cand_slot;
  logic [3:0]        cand_write;
  logic [3:0][16:0]  cand_addr;
  logic [3:0][63:0]  cand_wdata;
  logic [3:0][7:0]   cand_wmask;
  logic [3:0]        grant;
  logic              res_valid;
  logic [1:0]        res_port;
  logic [2:0]        res_slot;
  logic [1:0]        res_kind;
  logic [2:0]        res_entry;
  logic              fill_done_valid;
  logic [2:0]        fill_done_entry;
  logic              fill_done_error;
  logic              wake;
  logic              o_valid;
  logic [1:0]        o_port;
  logic [2:0]        o_slot;
  logic [63:0]       o_rdata;

  hmb_client_port #(.QUEUE_DEPTH(QUEUE_DEPTH), .PORT_INDEX(0)) u_client_port_0 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[0]),
    .req_ready       (req_ready[0]),
    .req_write       (req_write[0]),
    .req_addr        (req_addr[0]),
    .req_wdata       (req_wdata[0]),
    .req_wmask       (req_wmask[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_ready       (rsp_ready[0]),
    .rsp_rdata       (rsp_rdata[0]),
    .rsp_error       (rsp_error[0]),
    .accept_en       (accept_en),
    .idle            (port_idle[0]),
    .cand_valid      (cand_valid[0]),
    .cand_replay     (cand_replay[0]),
    .cand_fill       (cand_fill[0]),
    .cand_slot       (cand_slot[0]),
    .cand_write      (cand_write[0]),
    .cand_addr       (cand_addr[0]),
    .cand_wdata      (cand_wdata[0]),
    .cand_wmask      (cand_wmask[0]),
    .grant           (grant[0]),
    .res_valid       (res_valid),
    .res_port        (res_port),
    .res_slot        (res_slot),
    .res_kind        (res_kind),
    .res_entry       (res_entry),
    .fill_done_valid (fill_done_valid),
    .fill_done_entry (fill_done_entry),
    .fill_done_error (fill_done_error),
    .wake            (wake),
    .o_valid         (o_valid),
    .o_port          (o_port),
    .o_slot          (o_slot),
    .o_rdata         (o_rdata)
  );

  hmb_client_port #(.QUEUE_DEPTH(QUEUE_DEPTH), .PORT_INDEX(1)) u_client_port_1 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[1]),
    .req_ready       (req_ready[1]),
    .req_write       (req_write[1]),
    .req_addr        (req_addr[1]),
    .req_wdata       (req_wdata[1]),
    .req_wmask       (req_wmask[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_ready       (rsp_ready[1]),
    .rsp_rdata       (rsp_rdata[1]),
    .rsp_error       (rsp_error[1]),
    .accept_en       (accept_en),
    .idle            (port_idle[1]),
    .cand_valid      (cand_valid[1]),
    .cand_replay     (cand_replay[1]),
    .cand_fill       (cand_fill[1]),
    .cand_slot       (cand_slot[1]),
    .cand_write      (cand_write[1]),
    .cand_addr       (cand_addr[1]),
    .cand_wdata      (cand_wdata[1]),
    .cand_wmask      (cand_wmask[1]),
    .grant           (grant[1]),
    .res_valid       (res_valid),
    .res_port        (res_port),
    .res_slot        (res_slot),
    .res_kind        (res_kind),
    .res_entry       (res_entry),
    .fill_done_valid (fill_done_valid),
    .fill_done_entry (fill_done_entry),
    .fill_done_error (fill_done_error),
    .wake            (wake),
    .o_valid         (o_valid),
    .o_port          (o_port),
    .o_slot          (o_slot),
    .o_rdata         (o_rdata)
  );

  hmb_client_port #(.QUEUE_DEPTH(QUEUE_DEPTH), .PORT_INDEX(2)) u_client_port_2 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[2]),
    .req_ready       (req_ready[2]),
    .req_write       (req_write[2]),
    .req_addr        (req_addr[2]),
    .req_wdata       (req_wdata[2]),
    .req_wmask       (req_wmask[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_ready       (rsp_ready[2]),
    .rsp_rdata       (rsp_rdata[2]),
    .rsp_error       (rsp_error[2]),
    .accept_en       (accept_en),
    .idle            (port_idle[2]),
    .cand_valid      (cand_valid[2]),
    .cand_replay     (cand_replay[2]),
    .cand_fill       (cand_fill[2]),
    .cand_slot       (cand_slot[2]),
    .cand_write      (cand_write[2]),
    .cand_addr       (cand_addr[2]),
    .cand_wdata      (cand_wdata[2]),
    .cand_wmask      (cand_wmask[2]),
    .grant           (grant[2]),
    .res_valid       (res_valid),
    .res_port        (res_port),
    .res_slot        (res_slot),
    .res_kind        (res_kind),
    .res_entry       (res_entry),
    .fill_done_valid (fill_done_valid),
    .fill_done_entry (fill_done_entry),
    .fill_done_error (fill_done_error),
    .wake            (wake),
    .o_valid         (o_valid),
    .o_port          (o_port),
    .o_slot          (o_slot),
    .o_rdata         (o_rdata)
  );

  hmb_client_port #(.QUEUE_DEPTH(QUEUE_DEPTH), .PORT_INDEX(3)) u_client_port_3 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[3]),
    .req_ready       (req_ready[3]),
    .req_write       (req_write[3]),
    .req_addr        (req_addr[3]),
    .req_wdata       (req_wdata[3]),
    .req_wmask       (req_wmask[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_ready       (rsp_ready[3]),
    .rsp_rdata       (rsp_rdata[3]),
    .rsp_error       (rsp_error[3]),
    .accept_en       (accept_en),
    .idle            (port_idle[3]),
    .cand_valid      (cand_valid[3]),
    .cand_replay     (cand_replay[3]),
    .cand_fill       (cand_fill[3]),
    .cand_slot       (cand_slot[3]),
    .cand_write      (cand_write[3]),
    .cand_addr       (cand_addr[3]),
    .cand_wdata      (cand_wdata[3]),
    .cand_wmask      (cand_wmask[3]),
    .grant           (grant[3]),
    .res_valid       (res_valid),
    .res_port        (res_port),
    .res_slot        (res_slot),
    .res_kind        (res_kind),
    .res_entry       (res_entry),
    .fill_done_valid (fill_done_valid),
    .fill_done_entry (fill_done_entry),
    .fill_done_error (fill_done_error),
    .wake            (wake),
    .o_valid         (o_valid),
    .o_port          (o_port),
    .o_slot          (o_slot),
    .o_rdata         (o_rdata)
  );

  // ARBITER
  logic              complete_valid;
  logic [2:0]        complete_entry;
  logic [12:0]       complete_line;
  logic [1:0]        complete_way;
  logic              complete_error;
  logic              complete_grant;
  logic              result_early;
  logic              result_pass;
  logic              result_take;
  logic              walk_valid;
  logic [5:0]        walk_set;
  logic [1:0]        walk_way;
  logic              walk_grant;
  logic              hold;
  logic              op_valid;
  logic [1:0]        op_kind;
  logic [1:0]        op_port;
  logic [2:0]        op_slot;
  logic              op_write;
  logic              op_priority;
  logic [16:0]       op_addr;
  logic [63:0]       op_wdata;
  logic [7:0]        op_wmask;
  logic [2:0]        op_entry;
  logic [1:0]        op_way;
  logic              op_error;
  logic              op_probe;

  hmb_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_sync_n),
    .cand_valid     (cand_valid),
    .cand_replay    (cand_replay),
    .cand_fill      (cand_fill),
    .cand_slot      (cand_slot),
    .cand_write     (cand_write),
    .cand_addr      (cand_addr),
    .cand_wdata     (cand_wdata),
    .cand_wmask     (cand_wmask),
    .grant          (grant),
    .complete_valid (complete_valid),
    .complete_entry (complete_entry),
    .complete_line  (complete_line),
    .complete_way   (complete_way),
    .complete_error (complete_error),
    .complete_grant (complete_grant),
    .walk_valid     (walk_valid),
    .walk_set       (walk_set),
    .walk_way       (walk_way),
    .walk_grant     (walk_grant),
    .hold           (hold),
    .wake           (wake),
    .res_valid      (res_valid),
    .res_port       (res_port),
    .res_kind       (res_kind),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_port        (op_port),
    .op_slot        (op_slot),
    .op_write       (op_write),
    .op_priority    (op_priority),
    .op_addr        (op_addr),
    .op_wdata       (op_wdata),
    .op_wmask       (op_wmask),
    .op_entry       (op_entry),
    .op_way         (op_way),
    .op_error       (op_error),
    .op_probe       (op_probe)
  );

  // TAG PIPELINE
  logic [7:0]        fill_valid;
  logic [7:0][12:0]  fill_line;
  logic [7:0][1:0]   fill_way;
  logic [7:0][2:0]   fill_beat;
  logic [7:0]        wb_valid;
  logic [7:0][12:0]  wb_line;
  logic              clear_valid;
  logic              fill_alloc_valid;
  logic [2:0]        fill_alloc_entry;
  logic [12:0]       fill_alloc_line;
  logic [1:0]        fill_alloc_way;
  logic              fill_alloc_victim;
  logic              wb_alloc_valid;
  logic [2:0]        wb_alloc_entry;
  logic [12:0]       wb_alloc_line;
  logic [1:0]        wb_alloc_way;
  logic              fill_free_valid;
  logic [2:0]        fill_free_entry;
  logic              fill_free_error;
  logic              walk_ack;
  logic              walk_retry;
  logic              d_valid;
  logic              d_write;
  logic [2:0]        d_macro;
  logic [7:0]        d_addr;
  logic              d_word;
  logic [63:0]       d_wdata;
  logic [7:0]        d_wmask;
  logic [1:0]        d_port;
  logic [2:0]        d_slot;

  hmb_tag_pipe u_tag_pipe (
    .clk               (clk),
    .rst_n             (core_rst_sync_n),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_port           (op_port),
    .op_slot           (op_slot),
    .op_write          (op_write),
    .op_priority       (op_priority),
    .op_addr           (op_addr),
    .op_wdata          (op_wdata),
    .op_wmask          (op_wmask),
    .op_entry          (op_entry),
    .op_way            (op_way),
    .op_error          (op_error),
    .op_probe          (op_probe),
    .result_early      (result_early),
    .result_pass       (result_pass),
    .result_take       (result_take),
    .fill_valid        (fill_valid),
    .fill_line         (fill_line),
    .fill_way          (fill_way),
    .wb_valid          (wb_valid),
    .wb_line           (wb_line),
    .clear_valid       (clear_valid),
    .fill_alloc_valid  (fill_alloc_valid),
    .fill_alloc_entry  (fill_alloc_entry),
    .fill_alloc_line   (fill_alloc_line),
    .fill_alloc_way    (fill_alloc_way),
    .fill_alloc_victim (fill_alloc_victim),
    .wb_alloc_valid    (wb_alloc_valid),
    .wb_alloc_entry    (wb_alloc_entry),
    .wb_alloc_line     (wb_alloc_line),
    .wb_alloc_way      (wb_alloc_way),
    .fill_free_valid   (fill_free_valid),
    .fill_free_entry   (fill_free_entry),
    .fill_free_error   (fill_free_error),
    .walk_ack          (walk_ack),
    .walk_retry        (walk_retry),
    .res_valid         (res_valid),
    .res_port          (res_port),
    .res_slot          (res_slot),
    .res_kind          (res_kind),
    .res_entry         (res_entry),
    .fill_done_valid   (fill_done_valid),
    .fill_done_entry   (fill_done_entry),
    .fill_done_error   (fill_done_error),
    .d_valid           (d_valid),
    .d_write           (d_write),
    .d_macro           (d_macro),
    .d_addr            (d_addr),
    .d_word            (d_word),
    .d_wdata           (d_wdata),
    .d_wmask           (d_wmask),
    .d_port            (d_port),
    .d_slot            (d_slot)
  );

  // MISS AND EVICTION CONTROL
  logic              core_enable;
  logic              core_init_start;
  logic [63:20]      core_base;
  logic              ev_poison;
  logic              ev_check_fail;
  logic              ev_wb_error;
  logic              ev_init_done;
  logic              st_active;
  logic              st_draining;
  logic              st_init_busy;
  logic              ar_valid;
  logic              ar_ready;
  logic [2:0]        ar_id;
  logic [63:0]       ar_addr;
  logic              r_valid;
  logic              r_ready;
  logic [2:0]        r_id;
  logic [7:0]        r_entry;
  logic [127:0]      r_data;
  logic [1:0]        r_resp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              r_last;        // beats are counted per fill entry
  /* verilator lint_on UNUSEDSIGNAL */
  logic              aw_valid;
  logic              aw_ready;
  logic [2:0]        aw_id;
  logic [63:0]       aw_addr;
  logic              w_valid;
  logic              w_ready;
  logic [127:0]      w_data;
  logic              w_last;
  logic              b_valid;
  logic              b_ready;
  logic [2:0]        b_id;
  logic [1:0]        b_resp;
  logic              beat_take;
  logic              held_valid;
  logic [2:0]        held_entry;
  logic [7:0]        copy_eligible;
  logic [5:0]        copy_set;
  logic [1:0]        copy_way;
  logic [7:0]        copy_read;
  logic [7:0][127:0] bank_rdata;
  logic [7:0][7:0]   victim_copied;
  logic              expect_request;
  logic [2:0]        expect_entry;
  logic [7:0]        expect_valid;
  logic              beat_first;
  logic              check_valid;
  logic [2:0]        check_entry;
  logic              check_done;
  logic [2:0]        check_done_entry;
  logic              check_pass;
  logic              wb_request;
  logic [2:0]        wb_request_entry;
  logic              wb_request_init;
  logic              w_send;
  logic [2:0]        w_entry;
  logic              w_first;
  logic              b_done;
  logic [2:0]        b_done_entry;
  logic              rewrite_start;
  logic              rewrite_done;
  logic [2:0]        rewrite_done_entry;

  hmb_miss_ctrl u_miss_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .core_enable        (core_enable),
    .core_init_start    (core_init_start),
    .core_base          (core_base),
    .ev_poison          (ev_poison),
    .ev_check_fail      (ev_check_fail),
    .ev_wb_error        (ev_wb_error),
    .ev_init_done       (ev_init_done),
    .st_active          (st_active),
    .st_draining        (st_draining),
    .st_init_busy       (st_init_busy),
    .port_idle          (port_idle),
    .accept_en          (accept_en),
    .wake               (wake),
    .fill_valid         (fill_valid),
    .fill_line          (fill_line),
    .fill_way           (fill_way),
    .fill_beat          (fill_beat),
    .wb_valid           (wb_valid),
    .wb_line            (wb_line),
    .clear_valid        (clear_valid),
    .fill_alloc_valid   (fill_alloc_valid),
    .fill_alloc_entry   (fill_alloc_entry),
    .fill_alloc_line    (fill_alloc_line),
    .fill_alloc_way     (fill_alloc_way),
    .fill_alloc_victim  (fill_alloc_victim),
    .wb_alloc_valid     (wb_alloc_valid),
    .wb_alloc_entry     (wb_alloc_entry),
    .wb_alloc_line      (wb_alloc_line),
    .wb_alloc_way       (wb_alloc_way),
    .fill_free_valid    (fill_free_valid),
    .fill_free_entry    (fill_free_entry),
    .fill_free_error    (fill_free_error),
    .walk_ack           (walk_ack),
    .walk_retry         (walk_retry),
    .complete_valid     (complete_valid),
    .complete_entry     (complete_entry),
    .complete_line      (complete_line),
    .complete_way       (complete_way),
    .complete_error     (complete_error),
    .complete_grant     (complete_grant),
    .result_early       (result_early),
    .result_pass        (result_pass),
    .result_take        (result_take),
    .walk_valid         (walk_valid),
    .walk_set           (walk_set),
    .walk_way           (walk_way),
    .walk_grant         (walk_grant),
    .ar_valid           (ar_valid),
    .ar_ready           (ar_ready),
    .ar_id              (ar_id),
    .ar_addr            (ar_addr),
    .r_id               (r_id),
    .r_entry            (r_entry),
    .r_resp             (r_resp),
    .beat_take          (beat_take),
    .held_valid         (held_valid),
    .held_entry         (held_entry),
    .aw_valid           (aw_valid),
    .aw_ready           (aw_ready),
    .aw_id              (aw_id),
    .aw_addr            (aw_addr),
    .w_valid            (w_valid),
    .w_ready            (w_ready),
    .w_data             (w_data),
    .w_last             (w_last),
    .b_valid            (b_valid),
    .b_ready            (b_ready),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .copy_eligible      (copy_eligible),
    .copy_set           (copy_set),
    .copy_way           (copy_way),
    .copy_read          (copy_read),
    .bank_rdata         (bank_rdata),
    .victim_copied      (victim_copied),
    .expect_request     (expect_request),
    .expect_entry       (expect_entry),
    .expect_valid       (expect_valid),
    .beat_first         (beat_first),
    .check_valid        (check_valid),
    .check_entry        (check_entry),
    .check_done         (check_done),
    .check_done_entry   (check_done_entry),
    .check_pass         (check_pass),
    .wb_request         (wb_request),
    .wb_request_entry   (wb_request_entry),
    .wb_request_init    (wb_request_init),
    .w_send             (w_send),
    .w_entry            (w_entry),
    .w_first            (w_first),
    .b_done             (b_done),
    .b_done_entry       (b_done_entry),
    .rewrite_start      (rewrite_start),
    .rewrite_done       (rewrite_done),
    .rewrite_done_entry (rewrite_done_entry)
  );

  // DATA BANKS
  hmb_data_banks u_data_banks (
    .clk           (clk),
    .rst_n         (core_rst_sync_n),
    .d_valid       (d_valid),
    .d_write       (d_write),
    .d_macro       (d_macro),
    .d_addr        (d_addr),
    .d_word        (d_word),
    .d_wdata       (d_wdata),
    .d_wmask       (d_wmask),
    .d_port        (d_port),
    .d_slot        (d_slot),
    .r_valid       (r_valid),
    .r_id          (r_id),
    .r_entry       (r_entry),
    .r_data        (r_data),
    .r_ready       (r_ready),
    .beat_take     (beat_take),
    .fill_line     (fill_line),
    .fill_way      (fill_way),
    .fill_beat     (fill_beat),
    .held_valid    (held_valid),
    .held_entry    (held_entry),
    .victim_copied (victim_copied),
    .copy_eligible (copy_eligible),
    .copy_set      (copy_set),
    .copy_way      (copy_way),
    .copy_read     (copy_read),
    .bank_rdata    (bank_rdata),
    .hold          (hold),
    .o_valid       (o_valid),
    .o_port        (o_port),
    .o_slot        (o_slot),
    .o_rdata       (o_rdata)
  );

  // INTEGRITY UNIT
  hmb_integrity u_integrity (
    .clk                (clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .fill_line          (fill_line),
    .wb_line            (wb_line),
    .expect_request     (expect_request),
    .expect_entry       (expect_entry),
    .expect_valid       (expect_valid),
    .beat_take          (beat_take),
    .r_entry            (r_entry),
    .beat_first         (beat_first),
    .r_data             (r_data),
    .check_valid        (check_valid),
    .check_entry        (check_entry),
    .check_done         (check_done),
    .check_done_entry   (check_done_entry),
    .check_pass         (check_pass),
    .wb_request         (wb_request),
    .wb_request_entry   (wb_request_entry),
    .wb_request_init    (wb_request_init),
    .w_send             (w_send),
    .w_entry            (w_entry),
    .w_first            (w_first),
    .w_last             (w_last),
    .w_data             (w_data),
    .b_done             (b_done),
    .b_done_entry       (b_done_entry),
    .rewrite_start      (rewrite_start),
    .rewrite_done       (rewrite_done),
    .rewrite_done_entry (rewrite_done_entry)
  );

  // REGISTER BLOCK
  hmb_regs u_regs (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .core_rst_n      (core_rst_sync_n),
    .reg_rst_n       (reg_rst_sync_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .core_enable     (core_enable),
    .core_init_start (core_init_start),
    .core_base       (core_base),
    .ev_poison       (ev_poison),
    .ev_check_fail   (ev_check_fail),
    .ev_wb_error     (ev_wb_error),
    .ev_init_done    (ev_init_done),
    .st_active       (st_active),
    .st_draining     (st_draining),
    .st_init_busy    (st_init_busy)
  );

  // HOST AXI4 BOUNDARY
  hmb_axi_master u_axi_master (
    .clk           (clk),
    .core_rst_n    (core_rst_sync_n),
    .chip_rst_n    (chip_rst_n),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_id          (r_id),
    .r_entry       (r_entry),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_id          (b_id),
    .b_resp        (b_resp),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

endmodule
