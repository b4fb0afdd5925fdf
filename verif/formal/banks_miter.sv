// Frozen and current data banks side by side, with equal inputs and macro read data.
module banks_miter (
  input logic                 clk,
  input logic                 rst_n,
  input logic [7:0][127:0]    ram_rdata,
  input logic                 d_valid,
  input logic                 d_write,
  input logic [2:0]           d_macro,
  input logic [7:0]           d_addr,
  input logic                 d_word,
  input logic [63:0]          d_wdata,
  input logic [7:0]           d_wmask,
  input logic [1:0]           d_port,
  input logic [2:0]           d_slot,
  input logic                 r_valid,
  input logic [2:0]           r_id,
  input logic [127:0]         r_data,
  input logic [7:0][12:0]     fill_line,
  input logic [7:0][1:0]      fill_way,
  input logic [7:0][2:0]      fill_beat,
  input logic [7:0]           copy_eligible,
  input logic [5:0]           copy_set,
  input logic [1:0]           copy_way
);

  `define BANK_OUTPUTS(p) \
    logic [7:0] p``ce, p``we; logic [7:0][7:0] p``addr; logic [7:0][127:0] p``wdata; \
    logic p``r_ready, p``beat_take, p``held_valid; logic [2:0] p``held_entry; \
    logic [7:0] p``copy_read; logic [7:0][127:0] p``bank_rdata; logic p``hold, p``o_valid; \
    logic [1:0] p``o_port; logic [2:0] p``o_slot; logic [63:0] p``o_rdata;

  `define BANK_PINS(p) \
    .ram_rdata, .ram_ce(p``ce), .ram_we(p``we), .ram_addr(p``addr), .ram_wdata(p``wdata), \
    .clk, .rst_n, .d_valid, .d_write, .d_macro, .d_addr, .d_word, .d_wdata, .d_wmask, .d_port, \
    .d_slot, .r_valid, .r_id, .r_data, .r_ready(p``r_ready), .beat_take(p``beat_take), \
    .fill_line, .fill_way, .fill_beat, .held_valid(p``held_valid), .held_entry(p``held_entry), \
    .copy_eligible, .copy_set, .copy_way, .copy_read(p``copy_read), .bank_rdata(p``bank_rdata), \
    .hold(p``hold), .o_valid(p``o_valid), .o_port(p``o_port), .o_slot(p``o_slot), .o_rdata(p``o_rdata)

  `BANK_OUTPUTS(frozen_)
  `BANK_OUTPUTS(current_)

  banks_frozen  u_frozen  (`BANK_PINS(frozen_));
  // Every victim row copied, so no fill beat waits for the copy. That wait is
  // checked in the pipeline model.
  // The R slice carries the entry one-hot beside the RID.
  logic [7:0] r_entry;

  always_comb
    for (int e = 0; e < 8; e++)
      r_entry[e] = (r_id == 3'(e));

  banks_current u_current (`BANK_PINS(current_), .r_entry, .victim_copied({64{1'b1}}));

  // RESET FIRST
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk)
    if (cycles != 2'd3)
      cycles <= cycles + 2'd1;

  always_comb
    if (cycles == 2'd0)
      assume (!rst_n);

  // EQUAL OUTPUTS
  // Both copies start from equal registers (zinit in the script). The outputs agree
  // from the second edge on, once the R-stage registers of both hold the same request.
  always_comb
    if (cycles >= 2'd2) begin
      assert (frozen_ce == current_ce);
      assert (frozen_we == current_we);
      assert (frozen_addr == current_addr);
      assert (frozen_wdata == current_wdata);
      assert (frozen_r_ready == current_r_ready);
      assert (frozen_beat_take == current_beat_take);
      assert (frozen_held_valid == current_held_valid);
      assert (frozen_held_entry == current_held_entry);
      assert (frozen_copy_read == current_copy_read);
      assert (frozen_bank_rdata == current_bank_rdata);
      assert (frozen_hold == current_hold);
      assert (frozen_o_valid == current_o_valid);
      assert (frozen_o_port == current_o_port);
      assert (frozen_o_slot == current_o_slot);
      assert (frozen_o_rdata == current_o_rdata);
    end

endmodule
