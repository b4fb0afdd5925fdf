// Host AXI4 boundary with channel register slices and a burst tracker that outlives a core reset.
module hmb_axi_master (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         chip_rst_n,

  // CORE READ ADDRESS
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [2:0]   ar_id,
  input  logic [63:0]  ar_addr,

  // CORE READ DATA
  output logic         r_valid,
  input  logic         r_ready,
  output logic [2:0]   r_id,
  output logic [7:0]   r_entry,     // r_id one-hot
  output logic [127:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,

  // CORE WRITE ADDRESS
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [2:0]   aw_id,
  input  logic [63:0]  aw_addr,

  // CORE WRITE DATA
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [127:0] w_data,
  input  logic         w_last,

  // CORE WRITE RESPONSE
  output logic         b_valid,
  input  logic         b_ready,
  output logic [2:0]   b_id,
  output logic [1:0]   b_resp,

  // HOST AXI4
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
  output logic         m_axi_rready
);

  // TRACKER STATE
  logic       flushing;
  logic       hold;
  logic [3:0] reads_open;     // AR taken minus RLAST delivered
  logic [3:0] writes_open;    // AW taken minus B delivered
  logic [6:0] beats_owed;     // 8 per AW taken minus W beats taken
  logic [6:0] beats_owed_next;
  logic       owed_any;       // beats_owed is not zero
  logic [2:0] beat_index;

  // SLICE HANDSHAKES
  logic         ar_in_valid;
  logic         ar_in_ready;
  logic         ar_take;
  logic         aw_in_valid;
  logic         aw_in_ready;
  logic         aw_take;
  logic         w_in_valid;
  logic         w_in_ready;
  logic         w_open;
  logic         w_take;
  logic [127:0] w_in_data;
  logic         w_in_strobe;
  logic         w_in_last;
  logic         w_out_strobe;
  logic         r_out_valid;
  logic         r_out_ready;
  logic         r_delivered;
  logic         b_out_valid;
  logic         b_out_ready;
  logic         b_delivered;

  // FIXED BURST SHAPE
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_awlen = 8'd7;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;

  // The core side is held from the second cycle of a core reset until the flush ends. The
  // core still holds its old state in the first cycle, and what it hands over then is
  // tracked and flushed like any other transaction. The registered hold keeps the late,
  // high-fanout core reset out of the slice enables.
  assign hold = flushing;

  // READ ADDRESS
  assign ar_in_valid = ar_valid & ~hold;
  assign ar_ready = ar_in_ready & ~hold;
  assign ar_take = ar_in_valid & ar_in_ready;

  hmb_axi_slice #(.WIDTH(67), .BYPASS(1'b1)) u_ar_slice (
    .clk       (clk),
    .rst_n     (chip_rst_n),
    .in_valid  (ar_in_valid),
    .in_ready  (ar_in_ready),
    .in_data   ({ar_id, ar_addr}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_arid, m_axi_araddr})
  );

  // READ DATA
  assign r_valid = r_out_valid & ~hold;
  assign r_out_ready = r_ready | hold;
  assign r_delivered = r_out_valid & r_out_ready & r_last;

  // The fill entry is decoded as the beat enters the slice, so the wide selects by
  // entry behind the slice start from a flop of their own.
  logic [7:0] rid_entry;

  always_comb begin
    for (int e = 0; e < 8; e++)
      rid_entry[e] = (m_axi_rid == 3'(e));
  end

  hmb_axi_slice #(.WIDTH(142)) u_r_slice (
    .clk       (clk),
    .rst_n     (chip_rst_n),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({rid_entry, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .out_valid (r_out_valid),
    .out_ready (r_out_ready),
    .out_data  ({r_entry, r_id, r_data, r_resp, r_last})
  );

  // WRITE ADDRESS
  assign aw_in_valid = aw_valid & ~hold;
  assign aw_ready = aw_in_ready & ~hold;
  assign aw_take = aw_in_valid & aw_in_ready;

  hmb_axi_slice #(.WIDTH(67)) u_aw_slice (
    .clk       (clk),
    .rst_n     (chip_rst_n),
    .in_valid  (aw_in_valid),
    .in_ready  (aw_in_ready),
    .in_data   ({aw_id, aw_addr}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_awid, m_axi_awaddr})
  );

  // WRITE DATA
  // The beats of a burst are taken once its AW is in the two-entry AW slice, so they can
  // reach the host while that AW still waits behind an earlier one, as AXI4 allows.
  // While held, the tracker itself pays the owed beats with zero data and strobes.
  assign w_open = owed_any | aw_take;
  assign w_in_valid = hold ? owed_any : (w_valid & w_open);
  assign w_ready = w_in_ready & w_open & ~hold;
  assign w_take = w_in_valid & w_in_ready;
  assign w_in_data = hold ? '0 : w_data;
  assign w_in_strobe = ~hold;
  assign w_in_last = hold ? (beat_index == 3'd7) : w_last;

  hmb_axi_slice #(.WIDTH(130)) u_w_slice (
    .clk       (clk),
    .rst_n     (chip_rst_n),
    .in_valid  (w_in_valid),
    .in_ready  (w_in_ready),
    .in_data   ({w_in_data, w_in_strobe, w_in_last}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wdata, w_out_strobe, m_axi_wlast})
  );

  assign m_axi_wstrb = {16{w_out_strobe}};

  // WRITE RESPONSE
  assign b_valid = b_out_valid & ~hold;
  assign b_out_ready = b_ready | hold;
  assign b_delivered = b_out_valid & b_out_ready;

  hmb_axi_slice #(.WIDTH(5)) u_b_slice (
    .clk       (clk),
    .rst_n     (chip_rst_n),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   ({m_axi_bid, m_axi_bresp}),
    .out_valid (b_out_valid),
    .out_ready (b_out_ready),
    .out_data  ({b_id, b_resp})
  );

  // BURST TRACKER
  assign beats_owed_next = beats_owed + (aw_take ? 7'd8 : 7'd0) - 7'(w_take);

  always_ff @(posedge clk) begin
    if (!chip_rst_n) begin
      reads_open <= '0;
      writes_open <= '0;
      beats_owed <= '0;
      owed_any <= 1'b0;
      beat_index <= '0;
    end else begin
      if (ar_take && !r_delivered) begin
        reads_open <= reads_open + 4'd1;
      end else if (!ar_take && r_delivered) begin
        reads_open <= reads_open - 4'd1;
      end
      if (aw_take && !b_delivered) begin
        writes_open <= writes_open + 4'd1;
      end else if (!aw_take && b_delivered) begin
        writes_open <= writes_open - 4'd1;
      end
      beats_owed <= beats_owed_next;
      owed_any <= beats_owed_next != '0;
      if (w_take) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // FLUSH
  always_ff @(posedge clk) begin
    if (!chip_rst_n) begin
      flushing <= 1'b0;
    end else if (!core_rst_n) begin
      flushing <= 1'b1;
    end else if ((reads_open == '0) && (writes_open == '0) && (beats_owed == '0)) begin
      flushing <= 1'b0;
    end
  end

endmodule
