// One FTL client port: sends queued requests with random gaps and takes responses with random stalls.
module hmb_client_driver #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [16:0] req_addr,
  output logic [63:0] req_wdata,
  output logic [7:0]  req_wmask,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_rdata,
  input  logic        rsp_error
);
  import hmb_tb_pkg::*;

  bit presenting = 0;
  bit held_response = 0;                                // rsp_valid without rsp_ready at the last edge
  bit [63:0] held_rdata = '0;
  bit held_error = 0;

  initial begin
    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_wdata = '0;
    req_wmask = '0;
    rsp_ready = 0;
  end

  always @(posedge clk) begin
    if (checks_on) begin

      // RESPONSE
      if (held_response && !core_reset_near() && (!rsp_valid || rsp_rdata != held_rdata || rsp_error != held_error))
        fail($sformatf("port %0d: response changed or dropped before rsp_ready", PORT));
      if (rsp_valid && rsp_ready) begin
        response_t response;
        if (outstanding[PORT].size() == 0) begin
          fail($sformatf("port %0d: response with no request outstanding", PORT));
        end else begin
          response.access = outstanding[PORT].pop_front();
          response.error = rsp_error;
          response.rdata = rsp_rdata;
          response.responded = cycle;
          if ((response.access.request.write || rsp_error) && rsp_rdata != '0)
            fail($sformatf("%s: rsp_rdata 0x%016h, expected zero for a %s", access_text(response.access), rsp_rdata,
                           rsp_error ? "poisoned response" : "write"));
          response_events.push_back(response);
          if (trace)
            $display("%0d response %s: %s %016h", cycle, access_text(response.access), rsp_error ? "error" : "data", rsp_rdata);
          last_response_cycle[PORT] = cycle;
          last_latency[PORT] = cycle - response.access.accepted;
          if (last_latency[PORT] > longest_wait) begin
            longest_wait = last_latency[PORT];
            longest_wait_text = $sformatf("%s, answered at cycle %0d", access_text(response.access), cycle);
          end
          if (rsp_error)
            error_responses++;
          else if (response.access.request.write)
            write_responses++;
          else
            read_responses++;
        end
      end
      held_response = rsp_valid && !rsp_ready;
      held_rdata = rsp_rdata;
      held_error = rsp_error;

      // PORT CLOSED
      if (req_ready && (core_reset_holds() || ports_closed))
        fail($sformatf("port %0d: req_ready high while the engine %s", PORT, ports_closed ? "is not active" : "is in reset"));
      if (rsp_valid && core_reset_holds())
        fail($sformatf("port %0d: rsp_valid high during a core reset", PORT));

      // REQUEST
      if (req_valid && req_ready) begin
        access_t access;
        access.port = PORT;
        access.id = next_access_id++;
        access.request = request_queue[PORT].pop_front();
        access.accepted = cycle;
        outstanding[PORT].push_back(access);
        accept_events.push_back(access);
        if (trace)
          $display("%0d accept %s", cycle, access_text(access));
        presenting = 0;
      end
    end

    if (!presenting && request_queue[PORT].size() != 0 && chance(client_valid_percent)) begin
      presenting = 1;
      req_valid <= 1;
      req_write <= request_queue[PORT][0].write;
      req_addr <= request_queue[PORT][0].address;
      req_wdata <= request_queue[PORT][0].data;
      req_wmask <= request_queue[PORT][0].mask;
    end else if (!presenting) begin
      req_valid <= 0;
      req_write <= chance(50);
      req_addr <= 17'(random32());
      req_wdata <= random64();
      req_wmask <= 8'(random32());
    end
    rsp_ready <= chance(client_ready_percent);
  end

endmodule
