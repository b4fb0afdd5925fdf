// Client port with request slots, same-line ordering and in-order responses.
module hmb_client_port #(
  parameter int QUEUE_DEPTH = 4,
  parameter int PORT_INDEX
) (
  // PORT_INDEX is the res_port and o_port value of this port, without a default so that a missing override fails
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CLIENT REQUEST
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [16:0] req_addr,
  input  logic [63:0] req_wdata,
  input  logic [7:0]  req_wmask,

  // CLIENT RESPONSE
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_rdata,
  output logic        rsp_error,

  // ENGINE STATE
  input  logic        accept_en,
  output logic        idle,

  // CANDIDATE AND GRANT
  output logic        cand_valid,
  output logic        cand_replay,
  output logic        cand_fill,
  output logic [2:0]  cand_slot,
  output logic        cand_write,
  output logic [16:0] cand_addr,
  output logic [63:0] cand_wdata,
  output logic [7:0]  cand_wmask,
  input  logic        grant,

  // TAG RESULT
  input  logic        res_valid,
  input  logic [1:0]  res_port,
  input  logic [2:0]  res_slot,
  input  logic [1:0]  res_kind,
  input  logic [2:0]  res_entry,

  // FILL COMPLETION AND WAKE
  input  logic        fill_done_valid,
  input  logic [2:0]  fill_done_entry,
  input  logic        fill_done_error,
  input  logic        wake,

  // OUTPUT STAGE RESULT
  input  logic        o_valid,
  input  logic [1:0]  o_port,
  input  logic [2:0]  o_slot,
  input  logic [63:0] o_rdata
);

  localparam int SLOT_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [1:0] PORT_ID = 2'(PORT_INDEX);
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_WAIT = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd3;

  // The slot number on the arbiter interface has 3 bits
  if ((QUEUE_DEPTH < 2) || (QUEUE_DEPTH > 8)) begin : g_depth_check
    $error("QUEUE_DEPTH must be 2 to 8");
  end

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_NEW,
    SLOT_FLIGHT,    // granted, T result not yet seen
    SLOT_WAIT,      // waiting on fill-table entry wait_entry
    SLOT_PARK,
    SLOT_REPLAY,
    SLOT_HIT,       // finished, data due from O
    SLOT_DONE       // response stored or error
  } slot_state_t;

  // SLOT STATE
  slot_state_t            state [QUEUE_DEPTH];
  slot_state_t            state_next [QUEUE_DEPTH];
  logic [2:0]             wait_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] depend [QUEUE_DEPTH];       // older unfinished slots on the same line
  logic [QUEUE_DEPTH-1:0] depend_next [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] older [QUEUE_DEPTH];        // slots in use that were allocated earlier
  logic [QUEUE_DEPTH-1:0] slot_error;
  logic [QUEUE_DEPTH-1:0] slot_error_next;
  logic [QUEUE_DEPTH-1:0] in_use;
  logic [QUEUE_DEPTH-1:0] new_depend;
  logic [QUEUE_DEPTH-1:0] kept_depend [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] becomes_new;
  logic [QUEUE_DEPTH-1:0] becomes_replay;
  logic [QUEUE_DEPTH-1:0] fill_to_replay;
  logic [QUEUE_DEPTH-1:0] from_fill;
  logic [QUEUE_DEPTH-1:0] eligible_fill;
  logic [QUEUE_DEPTH-1:0] select_fill;

  // REQUEST AND RESPONSE STORAGE
  logic [QUEUE_DEPTH-1:0] slot_write;
  logic [16:0]            slot_addr [QUEUE_DEPTH];
  logic [63:0]            slot_wdata [QUEUE_DEPTH];
  logic [7:0]             slot_wmask [QUEUE_DEPTH];
  logic [63:0]            response [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] response_clk;

  // QUEUE POINTERS
  logic [SLOT_BITS-1:0]  head;
  logic [SLOT_BITS-1:0]  tail;
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] used_next;

  // PER-SLOT EVENTS
  logic                   accept;
  logic [QUEUE_DEPTH-1:0] allocate;
  logic [QUEUE_DEPTH-1:0] granted;
  logic [QUEUE_DEPTH-1:0] result;
  logic [QUEUE_DEPTH-1:0] fill_match;
  logic [QUEUE_DEPTH-1:0] result_fill_match;
  logic [QUEUE_DEPTH-1:0] response_write;
  logic [QUEUE_DEPTH-1:0] finishing;
  logic [QUEUE_DEPTH-1:0] unfinished;
  logic [QUEUE_DEPTH-1:0] same_line;
  logic [QUEUE_DEPTH-1:0] release_slot;

  // CANDIDATE SELECT
  logic [QUEUE_DEPTH-1:0] eligible_new;
  logic [QUEUE_DEPTH-1:0] eligible_replay;
  logic [QUEUE_DEPTH-1:0] select_new;
  logic [QUEUE_DEPTH-1:0] select_replay;
  logic [QUEUE_DEPTH-1:0] select;

  // OUTPUT REGISTER
  logic output_valid;
  logic output_error;
  logic accept_ready;
  logic output_free;
  logic head_stored;
  logic head_bypass;
  logic output_load;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (int'(slot) == QUEUE_DEPTH - 1) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // EVENT DECODE
  // Both handshakes are cut in the first reset cycle, when their flops still hold old values.
  // Internally the reset is left out of accept, because it arrives late and the slot state is
  // cleared at that edge anyway.
  assign accept = req_valid & accept_ready;
  assign req_ready = accept_ready & rst_n;
  assign rsp_valid = output_valid & rst_n;
  assign rsp_error = output_error;

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      allocate[s] = accept & (int'(tail) == s);
      granted[s] = grant & select[s];
      result[s] = res_valid & (res_port == PORT_ID) & (int'(res_slot) == s);
      fill_match[s] = fill_done_valid & (state[s] == SLOT_WAIT) & (wait_entry[s] == fill_done_entry);
      result_fill_match[s] = fill_done_valid & (res_kind == KIND_WAIT) & (res_entry == fill_done_entry);
      response_write[s] = o_valid & (o_port == PORT_ID) & (int'(o_slot) == s);
      in_use[s] = state[s] != SLOT_FREE;
      unfinished[s] = (state[s] == SLOT_NEW) | (state[s] == SLOT_FLIGHT) | (state[s] == SLOT_WAIT) | (state[s] == SLOT_PARK) | (state[s] == SLOT_REPLAY);
      same_line[s] = slot_addr[s][16:4] == req_addr[16:4];
      release_slot[s] = output_load & (int'(head) == s);
    end
  end

  assign new_depend = unfinished & same_line & ~finishing;

  // A slot finishes on a HIT result or on an error completion
  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      finishing[s] = 1'b0;
      if (result[s] && (state[s] == SLOT_FLIGHT)) begin
        finishing[s] = (res_kind == KIND_HIT) | (result_fill_match[s] & fill_done_error);
      end
      if (fill_match[s] && fill_done_error) begin
        finishing[s] = 1'b1;
      end
    end
  end

  // SLOT STATE
  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      state_next[s] = state[s];
      slot_error_next[s] = slot_error[s];
      depend_next[s] = kept_depend[s];

      case (state[s])
        SLOT_FREE: begin
          if (allocate[s]) begin
            state_next[s] = SLOT_NEW;
            slot_error_next[s] = 1'b0;
            depend_next[s] = new_depend;
          end
        end

        SLOT_NEW, SLOT_REPLAY: begin
          if (granted[s]) begin
            state_next[s] = SLOT_FLIGHT;
          end
        end

        SLOT_FLIGHT: begin
          if (result[s]) begin
            case (res_kind)
              KIND_HIT: begin
                state_next[s] = SLOT_HIT;
              end
              KIND_WAIT: begin
                if (result_fill_match[s] && fill_done_error) begin
                  state_next[s] = SLOT_DONE;
                  slot_error_next[s] = 1'b1;
                end else if (result_fill_match[s]) begin
                  state_next[s] = SLOT_REPLAY;
                end else begin
                  state_next[s] = SLOT_WAIT;
                end
              end
              KIND_RETRY: begin
                state_next[s] = SLOT_REPLAY;
              end
              default: begin
                if (wake) begin
                  state_next[s] = SLOT_REPLAY;
                end else begin
                  state_next[s] = SLOT_PARK;
                end
              end
            endcase
          end
        end

        SLOT_WAIT: begin
          if (fill_match[s] && fill_done_error) begin
            state_next[s] = SLOT_DONE;
            slot_error_next[s] = 1'b1;
          end else if (fill_match[s]) begin
            state_next[s] = SLOT_REPLAY;
          end
        end

        SLOT_PARK: begin
          if (wake) begin
            state_next[s] = SLOT_REPLAY;
          end
        end

        SLOT_HIT: begin
          if (response_write[s] && release_slot[s]) begin
            state_next[s] = SLOT_FREE;
          end else if (response_write[s]) begin
            state_next[s] = SLOT_DONE;
          end
        end

        SLOT_DONE: begin
          if (release_slot[s]) begin
            state_next[s] = SLOT_FREE;
          end
        end

        default: begin
          state_next[s] = SLOT_FREE;
        end
      endcase
    end
  end

  // Eligibility is registered so that the candidate select starts from flops. It is decoded
  // apart from state_next to keep the late rsp_ready and req_valid out of its cone.
  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      kept_depend[s] = depend[s] & ~finishing;
      if (allocate[s]) begin
        becomes_new[s] = new_depend == '0;
      end else begin
        becomes_new[s] = (state[s] == SLOT_NEW) & ~granted[s] & (kept_depend[s] == '0);
      end
      becomes_replay[s] = ((state[s] == SLOT_REPLAY) & ~granted[s])
                        | ((state[s] == SLOT_FLIGHT) & result[s] & (res_kind == KIND_WAIT) & result_fill_match[s] & ~fill_done_error)
                        | ((state[s] == SLOT_FLIGHT) & result[s] & (res_kind[1] == 1'b1) & wake)
                        | ((state[s] == SLOT_FLIGHT) & result[s] & (res_kind == KIND_RETRY))
                        | (fill_match[s] & ~fill_done_error)
                        | ((state[s] == SLOT_PARK) & wake);
      fill_to_replay[s] = ((state[s] == SLOT_FLIGHT) & result[s] & (res_kind == KIND_WAIT) & result_fill_match[s] & ~fill_done_error)
                        | (fill_match[s] & ~fill_done_error);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (!rst_n) begin
        state[s] <= SLOT_FREE;
        slot_error[s] <= 1'b0;
        depend[s] <= '0;
        older[s] <= '0;
        eligible_new[s] <= 1'b0;
        eligible_replay[s] <= 1'b0;
      end else begin
        state[s] <= state_next[s];
        slot_error[s] <= slot_error_next[s];
        depend[s] <= depend_next[s];
        if (allocate[s]) begin
          older[s] <= in_use & ~release_slot;
        end else begin
          older[s] <= older[s] & ~release_slot;
        end
        eligible_new[s] <= becomes_new[s];
        eligible_replay[s] <= becomes_replay[s] & (kept_depend[s] == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (!rst_n || granted[s] || allocate[s])
        from_fill[s] <= 1'b0;
      else if (fill_to_replay[s])
        from_fill[s] <= 1'b1;
    end
  end

  assign eligible_fill = eligible_replay & from_fill;

  // WAIT ENTRY
  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (result[s]) begin
        wait_entry[s] <= res_entry;
      end
    end
  end

  // REQUEST STORAGE
  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (allocate[s]) begin
        slot_write[s] <= req_write;
        slot_addr[s] <= req_addr;
        slot_wdata[s] <= req_wdata;
        slot_wmask[s] <= req_wmask;
      end
    end
  end

  // RESPONSE STORAGE
  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_response
    hmb_clock_gate u_response_gate (
      .clk     (clk),
      .enable  (response_write[s]),
      .scan_en (scan_en),
      .gclk    (response_clk[s])
    );

    logic [63:0] stored;

    always_ff @(posedge response_clk[s]) begin
      stored <= o_rdata;
    end

    assign response[s] = stored;
  end

  // CANDIDATE SELECT
  // A slot is selected when no older slot of its kind is eligible; replays go first
  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      select_replay[s] = eligible_replay[s] & ((eligible_replay & older[s]) == '0);
      select_fill[s] = eligible_fill[s] & ((eligible_fill & older[s]) == '0);
      select_new[s] = eligible_new[s] & ((eligible_new & older[s]) == '0);
    end
  end

  assign select = (eligible_fill != '0) ? select_fill : (eligible_replay != '0) ? select_replay : select_new;
  assign cand_fill = eligible_fill != '0;
  assign cand_valid = (eligible_replay != '0) | (eligible_new != '0);
  assign cand_replay = eligible_replay != '0;

  always_comb begin
    cand_slot = '0;
    cand_write = 1'b0;
    cand_addr = '0;
    cand_wdata = '0;
    cand_wmask = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      cand_slot = cand_slot | ({3{select[s]}} & 3'(s));
      cand_write = cand_write | (select[s] & slot_write[s]);
      cand_addr = cand_addr | ({17{select[s]}} & slot_addr[s]);
      cand_wdata = cand_wdata | ({64{select[s]}} & slot_wdata[s]);
      cand_wmask = cand_wmask | ({8{select[s]}} & slot_wmask[s]);
    end
  end

  // OUTPUT REGISTER
  assign output_free = ~output_valid | rsp_ready;
  assign head_stored = state[head] == SLOT_DONE;
  assign head_bypass = (state[head] == SLOT_HIT) & response_write[head];
  assign output_load = output_free & (head_stored | head_bypass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_error <= 1'b0;
    end else if (output_load) begin
      output_valid <= 1'b1;
      output_error <= head_stored & slot_error[head];
    end else if (rsp_ready) begin
      output_valid <= 1'b0;
    end
  end

  // An error slot never wrote its response storage, so its data is forced to zero here
  always_ff @(posedge clk) begin
    if (output_load) begin
      if (head_bypass) begin
        rsp_rdata <= o_rdata;
      end else if (slot_error[head]) begin
        rsp_rdata <= '0;
      end else begin
        rsp_rdata <= response[head];
      end
    end
  end

  // QUEUE POINTERS
  assign used_next = used + COUNT_BITS'(accept) - COUNT_BITS'(output_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      accept_ready <= 1'b0;
    end else begin
      if (accept) begin
        tail <= next_slot(tail);
      end
      if (output_load) begin
        head <= next_slot(head);
      end
      used <= used_next;
      accept_ready <= accept_en & (used_next != COUNT_BITS'(QUEUE_DEPTH));
    end
  end

  assign idle = (used == '0) & ~output_valid;

endmodule
