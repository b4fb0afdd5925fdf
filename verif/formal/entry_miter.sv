// Two client ports whose tag results differ only in the entry of results other than wait.
module entry_miter #(
  parameter int QUEUE_DEPTH = 4,
  parameter int PORT_INDEX = 0,
  parameter bit WAIT_ENTRY_SHARED = 1'b1   // 0 lets the entries differ on wait results too
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        req_valid,
  input logic        req_write,
  input logic [16:0] req_addr,
  input logic [63:0] req_wdata,
  input logic [7:0]  req_wmask,
  input logic        rsp_ready,
  input logic        accept_en,
  input logic        grant,
  input logic        res_valid,
  input logic [1:0]  res_port,
  input logic [2:0]  res_slot,
  input logic [1:0]  res_kind,
  input logic [2:0]  res_entry,
  input logic [2:0]  other_entry,
  input logic        fill_done_valid,
  input logic [2:0]  fill_done_entry,
  input logic        fill_done_error,
  input logic        wake,
  input logic        o_valid,
  input logic [1:0]  o_port,
  input logic [2:0]  o_slot,
  input logic [63:0] o_rdata
);

  localparam logic [1:0] KIND_WAIT = 2'd1;

  // OUTPUTS OF BOTH COPIES
  logic        req_ready [2];
  logic        rsp_valid [2];
  logic [63:0] rsp_rdata [2];
  logic        rsp_error [2];
  logic        idle [2];
  logic        cand_valid [2];
  logic        cand_replay [2];
  logic        cand_fill [2];
  logic [2:0]  cand_slot [2];
  logic        cand_write [2];
  logic [16:0] cand_addr [2];
  logic [63:0] cand_wdata [2];
  logic [7:0]  cand_wmask [2];
  logic [2:0]  entry [2];

  assign entry[0] = res_entry;
  assign entry[1] = (WAIT_ENTRY_SHARED && (res_kind == KIND_WAIT)) ? res_entry : other_entry;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    hmb_client_port #(.QUEUE_DEPTH(QUEUE_DEPTH), .PORT_INDEX(PORT_INDEX)) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .req_valid       (req_valid),
      .req_ready       (req_ready[c]),
      .req_write       (req_write),
      .req_addr        (req_addr),
      .req_wdata       (req_wdata),
      .req_wmask       (req_wmask),
      .rsp_valid       (rsp_valid[c]),
      .rsp_ready       (rsp_ready),
      .rsp_rdata       (rsp_rdata[c]),
      .rsp_error       (rsp_error[c]),
      .accept_en       (accept_en),
      .idle            (idle[c]),
      .cand_valid      (cand_valid[c]),
      .cand_replay     (cand_replay[c]),
      .cand_fill       (cand_fill[c]),
      .cand_slot       (cand_slot[c]),
      .cand_write      (cand_write[c]),
      .cand_addr       (cand_addr[c]),
      .cand_wdata      (cand_wdata[c]),
      .cand_wmask      (cand_wmask[c]),
      .grant           (grant),
      .res_valid       (res_valid),
      .res_port        (res_port),
      .res_slot        (res_slot),
      .res_kind        (res_kind),
      .res_entry       (entry[c]),
      .fill_done_valid (fill_done_valid),
      .fill_done_entry (fill_done_entry),
      .fill_done_error (fill_done_error),
      .wake            (wake),
      .o_valid         (o_valid),
      .o_port          (o_port),
      .o_slot          (o_slot),
      .o_rdata         (o_rdata)
    );
  end

  // OUTPUT COMPARISON
  // rsp_rdata is not reset, so it is compared only while rsp_valid is high
  logic outputs_match;

  always_comb begin
    outputs_match = (req_ready[0] == req_ready[1])
                  && (rsp_valid[0] == rsp_valid[1])
                  && (!rsp_valid[0] || (rsp_rdata[0] == rsp_rdata[1]))
                  && (rsp_error[0] == rsp_error[1])
                  && (idle[0] == idle[1])
                  && (cand_valid[0] == cand_valid[1])
                  && (cand_replay[0] == cand_replay[1])
                  && (cand_fill[0] == cand_fill[1])
                  && (cand_slot[0] == cand_slot[1])
                  && (cand_write[0] == cand_write[1])
                  && (cand_addr[0] == cand_addr[1])
                  && (cand_wdata[0] == cand_wdata[1])
                  && (cand_wmask[0] == cand_wmask[1]);
  end

  // STATE MATCH
  // This lemma makes the comparison inductive. Every register of the two copies matches,
  // except storage that its slot state does not read.
  logic state_match;

  always_comb begin
    state_match = (g_copy[0].u_port.head == g_copy[1].u_port.head)
                && (g_copy[0].u_port.tail == g_copy[1].u_port.tail)
                && (g_copy[0].u_port.used == g_copy[1].u_port.used)
                && (g_copy[0].u_port.accept_ready == g_copy[1].u_port.accept_ready)
                && (g_copy[0].u_port.output_valid == g_copy[1].u_port.output_valid)
                && (g_copy[0].u_port.output_error == g_copy[1].u_port.output_error)
                && (g_copy[0].u_port.slot_error == g_copy[1].u_port.slot_error)
                && (g_copy[0].u_port.eligible_new == g_copy[1].u_port.eligible_new)
                && (g_copy[0].u_port.eligible_replay == g_copy[1].u_port.eligible_replay)
                && (g_copy[0].u_port.from_fill == g_copy[1].u_port.from_fill)
                && (!g_copy[0].u_port.output_valid || (g_copy[0].u_port.rsp_rdata == g_copy[1].u_port.rsp_rdata));
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      state_match &= (g_copy[0].u_port.state[s] == g_copy[1].u_port.state[s])
                  && (g_copy[0].u_port.depend[s] == g_copy[1].u_port.depend[s])
                  && (g_copy[0].u_port.older[s] == g_copy[1].u_port.older[s]);
      if (g_copy[0].u_port.formal_waiting[s]) begin
        state_match &= g_copy[0].u_port.wait_entry[s] == g_copy[1].u_port.wait_entry[s];
      end
      if (g_copy[0].u_port.in_use[s]) begin
        state_match &= (g_copy[0].u_port.slot_write[s] == g_copy[1].u_port.slot_write[s])
                    && (g_copy[0].u_port.slot_addr[s] == g_copy[1].u_port.slot_addr[s])
                    && (g_copy[0].u_port.slot_wdata[s] == g_copy[1].u_port.slot_wdata[s])
                    && (g_copy[0].u_port.slot_wmask[s] == g_copy[1].u_port.slot_wmask[s]);
      end
      if (g_copy[0].u_port.formal_stored[s]) begin
        state_match &= g_copy[0].u_port.response[s] == g_copy[1].u_port.response[s];
      end
    end
  end

  // CHECK
  // The copies power up in independent states, so the check starts at the first reset.
  // The run with different wait entries drops the lemma, which would fail first, so that
  // the outputs are seen to differ.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (outputs_match && (state_match || !WAIT_ENTRY_SHARED));
    end
  end

endmodule
