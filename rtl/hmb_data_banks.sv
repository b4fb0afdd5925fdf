// Data macros with per-edge ownership, the R-stage select and the write merge.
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
  input  logic [7:0]        r_entry,
  input  logic [127:0]      r_data,
  output logic              r_ready,
  output logic              beat_take,
  input  logic [7:0][12:0]  fill_line,
  input  logic [7:0][1:0]   fill_way,
  input  logic [7:0][2:0]   fill_beat,
  output logic              held_valid,
  output logic [2:0]        held_entry,
  input  logic [7:0][7:0]   victim_copied,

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
  logic [7:0]  sel_addr;
  logic [63:0] sel_wdata;
  logic [7:0]  sel_wmask;
  logic [1:0]  sel_port;
  logic [2:0]  sel_slot;
  logic [7:0]  write_owner;   // one-hot macro of the write in R
  logic [7:0]  merge_high;    // per macro, merge into the upper word
  logic [7:0]  read_low;      // per macro, read of the lower word
  logic [7:0]  read_high;     // per macro, read of the upper word

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid   <= 1'b0;
      write_owner <= 8'b0;
    end else begin
      sel_valid <= d_valid;
      for (int m = 0; m < 8; m++)
        write_owner[m] <= d_valid && d_write && (d_macro == 3'(m));
    end
  end

  // Each macro has its own copy of the write owner and word selects, decoded
  // one stage early. Shared R-stage registers fanned out to every macro's merge
  // and read select over the whole data row and missed setup at SS.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      merge_high[m] <= d_word && (d_macro == 3'(m));
      read_low[m]   <= !d_write && !d_word && (d_macro == 3'(m));
      read_high[m]  <= !d_write && d_word && (d_macro == 3'(m));
    end
  end

  always_ff @(posedge clk) begin
    sel_addr  <= d_addr;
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
    end
  end

  assign pipe_write = write_owner;
  assign owned      = pipe_read | pipe_write;

  // FILL BEAT AT THE HEAD OF THE SLICE
  // A head beat whose macro is busy moves into the holding register, so a
  // single busy edge does not cost a beat of the read channel. One fill
  // beat is written per edge, the held one first. A beat also waits until
  // the victim's row in its macro has been copied out.
  // Every fill entry works out its own next beat's macro and whether that
  // beat could be written now, and the head beat's one-hot entry only picks
  // the result, so the late entry select stays at the end of the path.
  logic [7:0][2:0] entry_macro;
  logic [7:0][7:0] entry_write;    // per entry, the macro its beat could write
  logic [2:0]   head_macro;
  logic [7:0]   head_addr;
  logic [7:0]   head_write;
  logic         head_direct;
  logic         head_park;
  logic [2:0]   held_macro;
  logic [7:0]   held_addr;
  logic [127:0] held_data;
  logic         held_open;
  logic         held_write;
  logic [7:0]   held_here;       // the held beat's macro
  logic [127:0] fill_data;
  logic [7:0]   fill_write;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_macro[e] = {fill_way[e] + fill_beat[e][2:1], fill_beat[e][0]};
      for (int m = 0; m < 8; m++)
        entry_write[e][m] = (entry_macro[e] == 3'(m)) && victim_copied[e][m] && !owned[m] && !held_here[m];
    end
  end

  always_comb begin
    head_macro = 3'b0;
    head_addr  = 8'b0;
    head_write = 8'b0;
    for (int e = 0; e < 8; e++) begin
      head_macro |= {3{r_entry[e]}} & entry_macro[e];
      head_addr  |= {8{r_entry[e]}} & {fill_line[e][5:0], fill_way[e]};
      head_write |= {8{r_entry[e]}} & entry_write[e];
    end
  end

  assign held_open   = victim_copied[held_entry][held_macro];
  assign held_write  = held_valid && held_open && !owned[held_macro];
  assign head_direct = !held_write && (|head_write);
  assign head_park   = !held_valid || held_write;
  assign r_ready     = head_direct || head_park;
  assign beat_take   = r_valid && r_ready;

  always_comb begin
    for (int m = 0; m < 8; m++)
      held_here[m] = held_valid && (held_macro == 3'(m));
  end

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

  // A macro takes the held beat or the head beat, never both, so its write
  // address is chosen by the held beat's macro alone.
  assign fill_data = held_write ? held_data : r_data;

  always_comb begin
    for (int m = 0; m < 8; m++)
      fill_write[m] = held_write ? held_here[m] : (r_valid && head_direct && head_write[m]);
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
        addr = held_here[m] ? held_addr : head_addr;
      else
        addr = {copy_set, copy_way};
    end

    // Write merge stays next to its macro, so the read data only makes a
    // short trip back to the same macro's data pins.
    assign old_word = merge_high[m] ? bank_rdata[m][127:64] : bank_rdata[m][63:0];

    always_comb begin
      for (int b = 0; b < 8; b++)
        new_word[b * 8 +: 8] = sel_wmask[b] ? sel_wdata[b * 8 +: 8] : old_word[b * 8 +: 8];
    end

    assign merged[m] = merge_high[m] ? {new_word, bank_rdata[m][63:0]} : {bank_rdata[m][127:64], new_word};

    hmb_data_ram u_data_ram (
      .clk   (clk),
      .ce    (owned[m] || fill_write[m] || copy_read[m]),
      .we    (pipe_write[m] || fill_write[m]),
      .addr  (addr),
      .wdata (pipe_write[m] ? merged[m] : fill_data),
      .rdata (bank_rdata[m])
    );
  end

  // WORD SELECT
  // An AND-OR over the macros with one-hot selects. A write selects no word, so
  // the result of a write is zero.
  logic [63:0] read_word;

  always_comb begin
    read_word = 64'b0;
    for (int m = 0; m < 8; m++)
      read_word |= ({64{read_low[m]}} & bank_rdata[m][63:0]) | ({64{read_high[m]}} & bank_rdata[m][127:64]);
  end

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
    o_rdata <= read_word;
  end

  // HOLD-BACK COUNTERS
  logic [2:0] fill_wait;
  logic [2:0] copy_wait;
  logic       fill_waiting;
  logic       copy_waiting;

  // Only waits on the pipeline count here. A beat that waits for the victim
  // copy is freed by the copy, which has a counter of its own.
  assign fill_waiting = held_valid && held_open && owned[held_macro];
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
