// AXI4 protocol checker on the engine's host master, as the interface specification restricts it.
module hmb_axi_checker (
  input  logic         clk,

  input  logic [2:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [2:0]   bid,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [2:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [2:0]   rid,
  input  logic         rlast,
  input  logic         rvalid,
  input  logic         rready
);
  import hmb_tb_pkg::*;

  typedef struct {
    int line;
    int unsigned epoch;
  } open_t;

  typedef struct {
    int line;
    int unsigned epoch;
    int beats;
    int late_beats;                                     // presented after a core reset took effect
    bit zeroed;                                         // a beat with zero strobes was sent
    int data_beats;
  } w_burst_t;

  // Beats the boundary may already hold when a core reset cuts a burst; they keep their data.
  localparam int BOUNDARY_BEATS = 3;

  open_t reads_open [int];                              // by ARID, handshake to last beat
  open_t writes_open [int];                             // by AWID, handshake to write response
  w_burst_t w_bursts [$];                               // AWs presented, in order, until their last W beat

  // BURST AHEAD OF ITS AW
  // The beats of a burst can reach the port once its AW is in the slice, behind one that waits for
  // AWREADY. They are judged here with the epoch of the AW on the port and join their AW when it shows.
  w_burst_t w_ahead;
  bit w_ahead_open = 0;

  // previous edge
  bit held_aw = 0;
  bit held_w = 0;
  bit held_ar = 0;
  bit [2:0] last_awid;
  bit [63:0] last_awaddr;
  bit [7:0] last_awlen;
  bit [2:0] last_awsize;
  bit [1:0] last_awburst;
  bit [127:0] last_wdata;
  bit [15:0] last_wstrb;
  bit last_wlast;
  bit [2:0] last_arid;
  bit [63:0] last_araddr;
  bit [7:0] last_arlen;
  bit [2:0] last_arsize;
  bit [1:0] last_arburst;
  bit aw_shown = 0;                                     // the AW on the bus was already checked
  bit ar_shown = 0;
  bit w_shown = 0;
  longint unsigned w_shown_at = 0;
  int aw_line_shown = -1;
  int unsigned aw_epoch_shown = 0;
  int ar_line_shown = -1;
  int unsigned ar_epoch_shown = 0;

  // SLICE ENTRIES HELD THROUGH A CORE RESET
  // A core reset leaves the AR and AW slices as they are, so a transaction taken just before or in
  // the reset's first cycles can wait behind the one on the port. It shows right after that one's
  // handshake, during the reset or after it while the old transactions drain, and it is one of the
  // old ones. One such transaction a channel is allowed in each reset.
  bit aw_taken = 0;                                     // handshake at the previous edge
  bit ar_taken = 0;
  int unsigned aw_taken_epoch = 0;
  int unsigned ar_taken_epoch = 0;
  longint unsigned aw_late_reset = 0;
  longint unsigned ar_late_reset = 0;

  function automatic bit slice_entry(bit taken, int unsigned taken_epoch, longint unsigned used_reset);
    bit reset_acts = core_in_reset && cycle > core_reset_edge + 3;
    return taken && (reset_acts || taken_epoch != core_epoch) && used_reset != core_reset_edge;
  endfunction

  function automatic bit stale_open();
    foreach (reads_open[id])
      if (reads_open[id].epoch != core_epoch)
        return 1;
    foreach (writes_open[id])
      if (writes_open[id].epoch != core_epoch)
        return 1;
    foreach (w_bursts[i])
      if (w_bursts[i].epoch != core_epoch)
        return 1;
    if (w_ahead_open && w_ahead.epoch != core_epoch)
      return 1;
    return 0;
  endfunction

  function automatic bit write_open_to(int line);
    foreach (writes_open[id])
      if (writes_open[id].line == line)
        return 1;
    foreach (w_bursts[i])
      if (w_bursts[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit fresh_read_open_to(int line);
    foreach (reads_open[id])
      if (reads_open[id].line == line && reads_open[id].epoch == core_epoch)
        return 1;
    return 0;
  endfunction

  function automatic string burst_name(w_burst_t burst);
    if (burst.line < 0)
      return "the write-back ahead of its AW";
    return $sformatf("the write-back of line 0x%04h", burst.line);
  endfunction

  // One W beat taken: its position, its strobes and the rules for a burst that a core reset cut.
  function automatic w_burst_t take_beat(w_burst_t burst);
    bit stale = burst.epoch != core_epoch || core_in_reset;
    bit late = stale && w_shown_at > core_reset_edge + 3;
    if (wlast != (burst.beats == 7))
      fail($sformatf("WLAST %0d on beat %0d of %s", wlast, burst.beats, burst_name(burst)));
    if (!stale && wstrb != '1)
      fail($sformatf("beat %0d of %s has WSTRB 0x%04h, expected all ones", burst.beats, burst_name(burst), wstrb));
    if (stale && wstrb != '1 && wstrb != '0)
      fail($sformatf("beat %0d of a burst cut off by a core reset has WSTRB 0x%04h", burst.beats, wstrb));
    if (late) begin
      burst.late_beats++;
      if (wstrb != '0 && (burst.late_beats > BOUNDARY_BEATS || burst.zeroed))
        fail($sformatf("beat %0d of a burst cut off by a core reset has WSTRB 0x%04h, expected zero", burst.beats, wstrb));
    end
    if (stale && wstrb == '0)
      burst.zeroed = 1;
    if (wstrb != '0)
      burst.data_beats++;
    burst.beats++;
    if (burst.beats == 8 && burst.zeroed)
      cut_bursts.push_back(burst.data_beats);
    return burst;
  endfunction

  // A chip reset has reached the master from the sixth clk_reg edge with both ports low, so the
  // master must be quiet. Resets that only overlap are no chip reset, and the interconnect runs on
  // through them.
  function automatic bit chip_reset_holds();
    return host_in_reset && core_in_reset && reg_in_reset && both_reset_edges >= 6;
  endfunction

  function automatic void check_transaction(string channel, bit [63:0] address, bit [7:0] length, bit [2:0] size,
                                            bit [1:0] burst, bit held_entry);
    if (length != 8'd7 || size != 3'd4 || burst != 2'd1)
      fail($sformatf("%s at 0x%016h: LEN %0d SIZE %0d BURST %0d, expected 7, 4 and INCR", channel, address, length, size, burst));
    if (address[6:0] != 0)
      fail($sformatf("%s at 0x%016h is not aligned to a 128-byte line", channel, address));
    if (line_of_address(address) < 0)
      fail($sformatf("%s at 0x%016h is outside the window at 0x%016h", channel, address, engine_base));
    if (held_entry)
      return;
    if (core_in_reset && cycle > core_reset_edge + 3)
      fail($sformatf("%s at 0x%016h issued during a core reset", channel, address));
    if (stale_open())
      fail($sformatf("%s at 0x%016h issued before the transactions of the last core reset have drained", channel, address));
  endfunction

  always @(posedge clk) begin
    if (checks_on && chip_reset_holds() && (awvalid || wvalid || arvalid || bready || rready))
      fail("the AXI master is not quiet while both resets hold");

    if (host_in_reset) begin
      reads_open.delete();
      writes_open.delete();
      w_bursts.delete();
      w_ahead_open = 0;
      held_aw = 0;
      held_w = 0;
      held_ar = 0;
      aw_taken = 0;
      ar_taken = 0;
      aw_shown = 0;
      ar_shown = 0;
      w_shown = 0;
    end else if (checks_on) begin

      // HELD UNTIL READY
      if (held_aw && (!awvalid || awid != last_awid || awaddr != last_awaddr || awlen != last_awlen
                      || awsize != last_awsize || awburst != last_awburst))
        fail($sformatf("AW at 0x%016h changed or dropped before AWREADY", last_awaddr));
      if (held_w && (!wvalid || wdata != last_wdata || wstrb != last_wstrb || wlast != last_wlast))
        fail("W beat changed or dropped before WREADY");
      if (held_ar && (!arvalid || arid != last_arid || araddr != last_araddr || arlen != last_arlen
                      || arsize != last_arsize || arburst != last_arburst))
        fail($sformatf("AR at 0x%016h changed or dropped before ARREADY", last_araddr));

      // TRACE
      if (trace) begin
        if (awvalid && awready)
          $display("%0d AW id %0d addr %h", cycle, awid, awaddr);
        if (wvalid && wready)
          $display("%0d W strb %h last %0d data %h", cycle, wstrb, wlast, wdata);
        if (bvalid && bready)
          $display("%0d B id %0d", cycle, bid);
        if (arvalid && arready)
          $display("%0d AR id %0d addr %h", cycle, arid, araddr);
        if (rvalid && rready)
          $display("%0d R id %0d last %0d", cycle, rid, rlast);
      end

      // WRITE ADDRESS
      if (awvalid && !aw_shown) begin
        w_burst_t burst;
        automatic int line = line_of_address(awaddr);
        automatic bit held_entry = slice_entry(aw_taken, aw_taken_epoch, aw_late_reset);
        check_transaction("AW", awaddr, awlen, awsize, awburst, held_entry);
        if (held_entry)
          aw_late_reset = core_reset_edge;
        if (writes_open.exists(int'(awid)))
          fail($sformatf("AWID %0d reused before its write response", awid));
        if (writes_open.size() >= 8)
          fail("more than 8 writes outstanding");
        if (line >= 0 && write_open_to(line))
          fail($sformatf("second write-back of line 0x%04h before the first was answered", line));
        if (line >= 0 && fresh_read_open_to(line))
          fail($sformatf("write-back of line 0x%04h while a fill of it is outstanding", line));
        burst.line = line;
        burst.epoch = held_entry ? aw_taken_epoch : core_epoch;
        burst.beats = 0;
        burst.late_beats = 0;
        burst.zeroed = 0;
        burst.data_beats = 0;
        if (w_ahead_open) begin
          burst.beats = w_ahead.beats;
          burst.late_beats = w_ahead.late_beats;
          burst.zeroed = w_ahead.zeroed;
          burst.data_beats = w_ahead.data_beats;
          w_ahead_open = 0;
        end
        if (burst.beats < 8)
          w_bursts.push_back(burst);
        aw_shown = 1;
        aw_line_shown = line;
        aw_epoch_shown = burst.epoch;
      end
      if (awvalid && awready) begin
        open_t item;
        item.line = aw_line_shown;
        item.epoch = aw_epoch_shown;
        writes_open[int'(awid)] = item;
        aw_taken_epoch = aw_epoch_shown;
        aw_shown = 0;
      end

      // WRITE DATA
      // A beat with no AW shown belongs to the burst after the AW that waits on the port.
      if (wvalid && !w_shown) begin
        w_shown = 1;
        w_shown_at = cycle;
        if (w_bursts.size() == 0) begin
          if (!awvalid)
            fail("W beat presented with no AW presented");
          else if (w_ahead_open && w_ahead.beats == 8)
            fail("W beat presented more than one burst ahead of its AW");
          else if (!w_ahead_open) begin
            w_ahead.line = -1;
            w_ahead.epoch = aw_epoch_shown;
            w_ahead.beats = 0;
            w_ahead.late_beats = 0;
            w_ahead.zeroed = 0;
            w_ahead.data_beats = 0;
            w_ahead_open = 1;
          end
        end
      end
      if (wvalid && wready && w_bursts.size() != 0) begin
        w_bursts[0] = take_beat(w_bursts[0]);
        if (w_bursts[0].beats == 8)
          void'(w_bursts.pop_front());
        w_shown = 0;
      end else if (wvalid && wready && w_ahead_open) begin
        w_ahead = take_beat(w_ahead);
        w_shown = 0;
      end

      // WRITE RESPONSE
      if (bvalid && bready)
        writes_open.delete(int'(bid));

      // READ ADDRESS
      if (arvalid && !ar_shown) begin
        automatic int line = line_of_address(araddr);
        automatic bit held_entry = slice_entry(ar_taken, ar_taken_epoch, ar_late_reset);
        check_transaction("AR", araddr, arlen, arsize, arburst, held_entry);
        if (held_entry)
          ar_late_reset = core_reset_edge;
        if (reads_open.exists(int'(arid)))
          fail($sformatf("ARID %0d reused before its last read beat", arid));
        if (reads_open.size() >= 8)
          fail("more than 8 reads outstanding");
        if (line >= 0 && write_open_to(line))
          fail($sformatf("fill of line 0x%04h issued before its write-back was answered", line));
        if (line >= 0 && fresh_read_open_to(line))
          fail($sformatf("second fill of line 0x%04h while the first is outstanding", line));
        ar_shown = 1;
        ar_line_shown = line;
        ar_epoch_shown = held_entry ? ar_taken_epoch : core_epoch;
      end
      if (arvalid && arready) begin
        open_t item;
        item.line = ar_line_shown;
        item.epoch = ar_epoch_shown;
        reads_open[int'(arid)] = item;
        ar_taken_epoch = ar_epoch_shown;
        ar_shown = 0;
      end

      // READ DATA
      if (rvalid && rready && rlast)
        reads_open.delete(int'(rid));

      aw_taken = awvalid && awready;
      ar_taken = arvalid && arready;
      held_aw = awvalid && !awready;
      held_w = wvalid && !wready;
      held_ar = arvalid && !arready;
      last_awid = awid;
      last_awaddr = awaddr;
      last_awlen = awlen;
      last_awsize = awsize;
      last_awburst = awburst;
      last_wdata = wdata;
      last_wstrb = wstrb;
      last_wlast = wlast;
      last_arid = arid;
      last_araddr = araddr;
      last_arlen = arlen;
      last_arsize = arsize;
      last_arburst = arburst;
    end
    w_bursts_open = w_bursts.size() + int'(w_ahead_open && w_ahead.beats < 8);
  end

  // RREADY FALLS ONLY WITH A BEAT
  // Judged at the falling edge, which a reset pin written at that edge has not yet reached. A chip
  // reset drops RREADY at any edge, so the 16 edges after a reset pin was last low are not judged.
  bit r_ready_before = 0;
  bit r_taken_next = 0;
  int r_reset_edges = 0;

  always @(negedge clk) begin
    if (core_in_reset || reg_in_reset)
      r_reset_edges = 16;
    else if (r_reset_edges > 0)
      r_reset_edges--;
    if (checks_on && r_reset_edges == 0 && r_ready_before && !r_taken_next && !rready)
      fail("RREADY fell at an edge at which no R beat was taken");
    r_ready_before = rready;
    r_taken_next = rvalid && rready;
  end

endmodule
