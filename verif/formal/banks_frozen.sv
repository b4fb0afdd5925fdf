// Data banks as frozen in d509d6b, the reference of the select-register change proof.
module hmb_data_banks (
  input  logic              clk,
  input  logic              rst_n,

  // D REQUEST FROM THE TAG PIPELINE
  input  logic              d_valid,
  input  logic              d_write,
  input  logic [2:0]        d_macro,
  input  logic [7:0]        d_addr,
  input  logic              d_word,
  input  logic [63:0]       d_wdata,
  input  logic [7:0]        d_wmask,
  input  logic [1:0]        d_port,
  input  logic [2:0]        d_slot,

  // FILL BEATS FROM THE READ CHANNEL
  input  logic              r_valid,
  input  logic [2:0]        r_id,
  input  logic [127:0]      r_data,
  output logic              r_ready,
  output logic              beat_take,
  input  logic [7:0][12:0]  fill_line,
  input  logic [7:0][1:0]   fill_way,
  input  logic [7:0][2:0]   fill_beat,
  output logic              held_valid,
  output logic [2:0]        held_entry,

  // VICTIM COPY
  input  logic [7:0]        copy_eligible,
  input  logic [5:0]        copy_set,
  input  logic [1:0]        copy_way,
  output logic [7:0]        copy_read,
  output logic [7:0][127:0] bank_rdata,

  output logic              hold,

  // O RESULT TO THE PORTS
  output logic              o_valid,
  output logic [1:0]        o_port,
  output logic [2:0]        o_slot,
  output logic [63:0]       o_rdata
);

  // R STAGE REGISTER
  logic        sel_valid;
  logic        sel_write;
  logic [2:0]  sel_macro;
  logic [7:0]  sel_addr;
  logic        sel_word;
  logic [63:0] sel_wdata;
  logic [7:0]  sel_wmask;
  logic [1:0]  sel_port;
  logic [2:0]  sel_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sel_valid <= 1'b0;
    else
      sel_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    sel_write <= d_write;
    sel_macro <= d_macro;
    sel_addr  <= d_addr;
    sel_word  <= d_word;
    sel_wdata <= d_wdata;
    sel_wmask <= d_wmask;
    sel_port  <= d_port;
    sel_slot  <= d_slot;
  end

  // OWNERSHIP AT THE NEXT EDGE
  logic [7:0] pipe_read;
  logic [7:0] pipe_write;
  logic [7:0] owned;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      pipe_read[m]  = d_valid && (d_macro == 3'(m));
      pipe_write[m] = sel_valid && sel_write && (sel_macro == 3'(m));
    end
  end

  assign owned = pipe_read | pipe_write;

  // FILL BEAT AT THE HEAD OF THE SLICE
  // A head beat whose macro is busy moves into the holding register, so a
  // single busy edge does not cost a beat of the read channel. One fill
  // beat is written per edge, the held one first.
  logic [1:0]   head_way;
  logic [2:0]   head_beat;
  logic [2:0]   head_macro;
  logic [7:0]   head_addr;
  logic         head_direct;
  logic         head_park;
  logic [2:0]   held_macro;
  logic [7:0]   held_addr;
  logic [127:0] held_data;
  logic         held_write;
  logic         fill_any;
  logic [2:0]   fill_macro;
  logic [7:0]   fill_addr;
  logic [127:0] fill_data;
  logic [7:0]   fill_write;

  assign head_way    = fill_way[r_id];
  assign head_beat   = fill_beat[r_id];
  assign head_macro  = {head_way + head_beat[2:1], head_beat[0]};
  assign head_addr   = {fill_line[r_id][5:0], head_way};
  assign held_write  = held_valid && !owned[held_macro];
  assign head_direct = !held_write && !owned[head_macro] && !(held_valid && (held_macro == head_macro));
  assign head_park   = !held_valid || held_write;
  assign r_ready     = head_direct || head_park;
  assign beat_take   = r_valid && r_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (beat_take && !head_direct)
      held_valid <= 1'b1;
    else if (held_write)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_take && !head_direct) begin
      held_entry <= r_id;
      held_macro <= head_macro;
      held_addr  <= head_addr;
      held_data  <= r_data;
    end
  end

  assign fill_any   = held_write || (beat_take && head_direct);
  assign fill_macro = held_write ? held_macro : head_macro;
  assign fill_addr  = held_write ? held_addr : head_addr;
  assign fill_data  = held_write ? held_data : r_data;

  always_comb begin
    for (int m = 0; m < 8; m++)
      fill_write[m] = fill_any && (fill_macro == 3'(m));
  end

  // VICTIM COPY ON FREE MACROS
  assign copy_read = copy_eligible & ~owned & ~fill_write;

  // MACROS
  logic [7:0][127:0] merged;

  for (genvar m = 0; m < 8; m++) begin : g_data_ram
    logic [7:0]   addr;
    logic [63:0]  old_word;
    logic [63:0]  new_word;

    always_comb begin
      if (pipe_read[m])
        addr = d_addr;
      else if (pipe_write[m])
        addr = sel_addr;
      else if (fill_write[m])
        addr = fill_addr;
      else
        addr = {copy_set, copy_way};
    end

    // Write merge stays next to its macro, so the read data only makes a
    // short trip back to the same macro's data pins.
    assign old_word = sel_word ? bank_rdata[m][127:64] : bank_rdata[m][63:0];

    always_comb begin
      for (int b = 0; b < 8; b++)
        new_word[b * 8 +: 8] = sel_wmask[b] ? sel_wdata[b * 8 +: 8] : old_word[b * 8 +: 8];
    end

    assign merged[m] = sel_word ? {new_word, bank_rdata[m][63:0]} : {bank_rdata[m][127:64], new_word};

    hmb_data_ram u_data_ram (
      .clk   (clk),
      .ce    (owned[m] || fill_write[m] || copy_read[m]),
      .we    (pipe_write[m] || fill_write[m]),
      .addr  (addr),
      .wdata (pipe_write[m] ? merged[m] : fill_data),
      .rdata (bank_rdata[m])
    );
  end

  // HALF AND WORD SELECT PER PAIR
  logic [3:0][63:0] pair_word;
  logic [63:0]      read_word;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (sel_macro[0])
        pair_word[p] = sel_word ? bank_rdata[2 * p + 1][127:64] : bank_rdata[2 * p + 1][63:0];
      else
        pair_word[p] = sel_word ? bank_rdata[2 * p][127:64] : bank_rdata[2 * p][63:0];
    end
  end

  assign read_word = pair_word[sel_macro[2:1]];

  // O RESULT
  always_ff @(posedge clk) begin
    if (!rst_n)
      o_valid <= 1'b0;
    else
      o_valid <= sel_valid;
  end

  always_ff @(posedge clk) begin
    o_port  <= sel_port;
    o_slot  <= sel_slot;
    o_rdata <= sel_write ? 64'b0 : read_word;
  end

  // HOLD-BACK COUNTERS
  logic [2:0] fill_wait;
  logic [2:0] copy_wait;
  logic       fill_waiting;
  logic       copy_waiting;

  assign fill_waiting = (held_valid && !held_write) || (r_valid && !r_ready);
  assign copy_waiting = (|copy_eligible) && !(|copy_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wait <= 3'd0;
      copy_wait <= 3'd0;
    end else begin
      if (!fill_waiting)
        fill_wait <= 3'd0;
      else if (!fill_wait[2])
        fill_wait <= fill_wait + 3'd1;
      if (!copy_waiting)
        copy_wait <= 3'd0;
      else if (!copy_wait[2])
        copy_wait <= copy_wait + 3'd1;
    end
  end

  assign hold = fill_wait[2] || copy_wait[2];

endmodule
