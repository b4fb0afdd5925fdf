// Picks the one operation that enters the tag pipeline each cycle.
module hmb_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  // CLIENT CANDIDATES
  input  logic [3:0]       cand_valid,
  input  logic [3:0]       cand_replay,
  input  logic [3:0]       cand_fill,
  input  logic [3:0][2:0]  cand_slot,
  input  logic [3:0]       cand_write,
  input  logic [3:0][16:0] cand_addr,
  input  logic [3:0][63:0] cand_wdata,
  input  logic [3:0][7:0]  cand_wmask,
  output logic [3:0]       grant,

  // FILL COMPLETION
  input  logic             complete_valid,
  input  logic [2:0]       complete_entry,
  input  logic [12:0]      complete_line,
  input  logic [1:0]       complete_way,
  input  logic             complete_error,
  output logic             complete_grant,

  // DRAIN WALK
  input  logic             walk_valid,
  input  logic [5:0]       walk_set,
  input  logic [1:0]       walk_way,
  output logic             walk_grant,

  input  logic             hold,            // a fill beat or victim copy has waited too long
  input  logic             wake,
  input  logic             res_valid,
  input  logic [1:0]       res_port,
  input  logic [1:0]       res_kind,

  // OPERATION INTO STAGE A
  output logic             op_valid,
  output logic [1:0]       op_kind,
  output logic [1:0]       op_port,
  output logic [2:0]       op_slot,
  output logic             op_write,
  output logic             op_priority,     // replay of the port with the replay priority, or any replay without one
  output logic [16:0]      op_addr,
  output logic [63:0]      op_wdata,
  output logic [7:0]       op_wmask,
  output logic [2:0]       op_entry,
  output logic [1:0]       op_way,
  output logic             op_error,
  output logic             op_probe         // granted in the slot after a fill-woken write
);

  localparam logic [1:0] KIND_CLIENT   = 2'd0;
  localparam logic [1:0] KIND_COMPLETE = 2'd1;
  localparam logic [1:0] KIND_WALK     = 2'd2;

  logic       empty_slot;                   // slot after a write or tag update
  logic       tag_slot;                     // slot after a tag update or poison completion
  logic       write_slot;                   // slot after a write
  logic       probe_slot;                   // slot after a fill-woken write
  logic       probe_open;
  logic [1:0] new_pointer;
  logic [1:0] replay_pointer;
  logic [1:0] pointer;
  logic       replay_round;
  logic [3:0] replay_request;
  logic [3:0] new_request;
  logic [3:0] request;
  logic [3:0] port_grant;
  logic       port_granted;
  logic [1:0] granted_port;
  logic [1:0] index;
  logic       holder_valid;
  logic [1:0] holder_port;
  logic [1:0] parked_grant;                 // parked replay granted one and two cycles ago
  logic       fill_round;

  // REQUEST VECTOR
  // Slots woken by their own fill go first, because they hit. Every parked slot
  // replays after a wake and the first one through takes the freed entry. A port
  // whose parked replay parks again holds the replay priority until one of its
  // parked replays passes T, and the priority then moves on round-robin. Without
  // it five lines of one set could evict each other's fills for good.
  assign replay_request = cand_valid & cand_replay;
  assign new_request    = cand_valid & ~cand_replay;
  assign replay_round   = |replay_request;
  assign fill_round     = |(cand_valid & cand_fill);
  assign request        = fill_round ? (cand_valid & cand_fill) : replay_round ? replay_request : new_request;
  assign pointer        = replay_round ? (holder_valid ? holder_port : replay_pointer) : new_pointer;

  // ROUND ROBIN FROM THE POINTER
  always_comb begin
    port_grant   = 4'b0;
    port_granted = 1'b0;
    granted_port = pointer;
    for (int i = 0; i < 4; i++) begin
      index = pointer + 2'(i);
      if (request[index] && !port_granted) begin
        port_grant[index] = 1'b1;
        port_granted      = 1'b1;
        granted_port      = index;
      end
    end
  end

  // PRIORITY AND EMPTY SLOT
  // The slot after a write keeps reads off the write's merge edge. A completion
  // uses no data macro, so it may take that slot. Once the slots that a fill
  // woke are granted, the slot after a fill-woken write also goes to the next
  // lookup, which T sends back to replay if it hits. A parked write miss then
  // takes the freed entry one cycle earlier.
  assign empty_slot     = tag_slot || write_slot;
  assign probe_open     = probe_slot && !fill_round;
  assign complete_grant = complete_valid && !tag_slot;
  assign grant          = (complete_valid || tag_slot || (write_slot && !probe_open) || hold) ? 4'b0 : port_grant;
  assign op_probe       = write_slot;
  assign walk_grant     = walk_valid && !complete_valid && !empty_slot && !hold && !port_granted;

  // OPERATION MUX
  always_comb begin
    op_valid = complete_grant || walk_grant || (|grant);
    op_kind  = KIND_CLIENT;
    op_port  = granted_port;
    op_slot  = cand_slot[granted_port];
    op_write = cand_write[granted_port];
    op_priority = cand_replay[granted_port] && (!holder_valid || (granted_port == holder_port));
    op_addr  = cand_addr[granted_port];
    op_wdata = cand_wdata[granted_port];
    op_wmask = cand_wmask[granted_port];
    op_entry = complete_entry;
    op_way   = walk_way;
    op_error = complete_error;
    if (complete_valid) begin
      op_kind  = KIND_COMPLETE;
      op_write = 1'b0;
      op_addr  = {complete_line, 4'b0};
      op_way   = complete_way;
    end else if (!port_granted) begin
      op_kind  = KIND_WALK;
      op_write = 1'b0;
      op_addr  = {7'b0, walk_set, 4'b0};
    end
  end

  // POINTERS AND EMPTY SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_pointer    <= 2'd0;
      replay_pointer <= 2'd0;
      holder_valid   <= 1'b0;
      holder_port    <= 2'd0;
      parked_grant   <= 2'b0;
      tag_slot       <= 1'b0;
      write_slot     <= 1'b0;
      probe_slot     <= 1'b0;
    end else begin
      if ((|grant) && !replay_round)
        new_pointer <= granted_port + 2'd1;
      parked_grant <= {parked_grant[0], (|grant) && replay_round && !fill_round};
      if (parked_grant[1] && res_valid) begin
        if (res_kind == 2'd2 && !holder_valid) begin
          holder_valid <= 1'b1;
          holder_port  <= res_port;
        end else if (!res_kind[1] && holder_valid && (holder_port == res_port)) begin
          holder_valid   <= 1'b0;
          replay_pointer <= holder_port + 2'd1;
        end
      end
      tag_slot   <= complete_grant;
      write_slot <= (|grant) && op_write;
      probe_slot <= (|(grant & cand_fill)) && op_write;
    end
  end

endmodule
