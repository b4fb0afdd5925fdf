// Integrity macros, fill check and write-back CRC.
module hmb_integrity (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0][12:0] fill_line,
  input  logic [7:0][12:0] wb_line,

  // FILL SIDE
  input  logic             expect_request,
  input  logic [2:0]       expect_entry,
  output logic [7:0]       expect_valid,
  input  logic             beat_take,
  input  logic [7:0]       r_entry,
  input  logic             beat_first,
  input  logic [127:0]     r_data,
  input  logic             check_valid,
  input  logic [2:0]       check_entry,
  output logic             check_done,
  output logic [2:0]       check_done_entry,
  output logic             check_pass,

  // WRITE-BACK SIDE
  input  logic             wb_request,
  input  logic [2:0]       wb_request_entry,
  input  logic             wb_request_init,
  input  logic             w_send,
  input  logic [2:0]       w_entry,
  input  logic             w_first,
  input  logic             w_last,
  input  logic [127:0]     w_data,
  input  logic             b_done,
  input  logic [2:0]       b_done_entry,
  output logic             rewrite_start,
  output logic             rewrite_done,
  output logic [2:0]       rewrite_done_entry
);

  // CRC MATRICES
  // Column j of the matrix is the state reached from input bit j alone,
  // with state bits at 0 to 31 and message bits from 32, bit 0 sent first.
  function automatic logic [31:0][159:0] crc_matrix(input int data_bits);
    logic [31:0][159:0] matrix;
    logic [31:0]        state;
    logic               feedback;
    matrix = '0;
    for (int j = 0; j < 32 + data_bits; j++) begin
      state = (j < 32) ? (32'd1 << j) : 32'd0;
      for (int k = 0; k < data_bits; k++) begin
        feedback = state[0] ^ (j == 32 + k);
        state    = state >> 1;
        if (feedback)
          state = state ^ 32'hEDB88320;
      end
      for (int i = 0; i < 32; i++)
        matrix[i][j] = state[i];
    end
    return matrix;
  endfunction

  localparam logic [31:0][159:0] BEAT_MATRIX = crc_matrix(128);
  localparam logic [31:0][159:0] WORD_MATRIX = crc_matrix(32);

  function automatic logic [31:0] crc_beat(input logic [31:0] state, input logic [127:0] data);
    for (int i = 0; i < 32; i++)
      crc_beat[i] = ^(BEAT_MATRIX[i] & {data, state});
  endfunction

  // Last 32 message bits are {12'b0, line, seq}, then the final inversion.
  function automatic logic [31:0] crc_fold(input logic [31:0] state, input logic [12:0] line, input logic [6:0] seq);
    for (int i = 0; i < 32; i++)
      crc_fold[i] = ~^(WORD_MATRIX[i] & {96'b0, 12'b0, line, seq, state});
  endfunction

  // MACRO ACCESS SELECT
  logic [7:0]       expect_pending;
  logic [7:0]       seq_pending;
  logic [7:0]       seq_valid;
  logic [7:0]       rewrite_pending;
  logic [7:0][6:0]  wb_seq;                 // tag to be written, already incremented
  logic [7:0][31:0] wb_state;

  logic [7:0] rewrite_ready;
  logic       pick_rewrite;
  logic       pick_seq;
  logic       pick_expect;
  logic [2:0] rewrite_index;
  logic [2:0] seq_index;
  logic [2:0] expect_index;

  assign rewrite_ready = rewrite_pending & seq_valid;

  always_comb begin
    rewrite_index = 3'd0;
    seq_index     = 3'd0;
    expect_index  = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (rewrite_ready[e])
        rewrite_index = 3'(e);
      if (seq_pending[e])
        seq_index = 3'(e);
      if (expect_pending[e])
        expect_index = 3'(e);
    end
  end

  assign pick_rewrite = |rewrite_ready;
  assign pick_seq     = !pick_rewrite && (|seq_pending);
  assign pick_expect  = !pick_rewrite && !(|seq_pending) && (|expect_pending);
  assign rewrite_start = pick_rewrite;

  // ACCESS REGISTER
  logic        access_valid;
  logic        access_write;
  logic        access_seq;
  logic [2:0]  access_index;
  logic [12:0] access_line;
  logic [38:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= pick_rewrite || pick_seq || pick_expect;
  end

  always_ff @(posedge clk) begin
    access_write <= pick_rewrite;
    access_seq   <= pick_seq;
    if (pick_rewrite) begin
      access_index <= rewrite_index;
      access_line  <= wb_line[rewrite_index];
    end else if (pick_seq) begin
      access_index <= seq_index;
      access_line  <= wb_line[seq_index];
    end else begin
      access_index <= expect_index;
      access_line  <= fill_line[expect_index];
    end
    access_wdata <= {wb_seq[rewrite_index], crc_fold(wb_state[rewrite_index], wb_line[rewrite_index], wb_seq[rewrite_index])};
  end

  // MACROS
  logic [3:0][38:0] integrity_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_integrity_ram
    hmb_integrity_ram u_integrity_ram (
      .clk   (clk),
      .ce    (access_valid && (access_line[12:11] == 2'(m))),
      .we    (access_write),
      .addr  (access_line[10:0]),
      .wdata (access_wdata),
      .rdata (integrity_rdata[m])
    );
  end

  // A rewrite is done at the edge at which its macro captures it.
  assign rewrite_done       = access_valid && access_write;
  assign rewrite_done_entry = access_index;

  // READ RESPONSE
  logic        response_valid;
  logic        response_seq;
  logic [2:0]  response_index;
  logic [1:0]  response_macro;
  logic [38:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= access_valid && !access_write;
  end

  always_ff @(posedge clk) begin
    response_seq   <= access_seq;
    response_index <= access_index;
    response_macro <= access_line[12:11];
  end

  assign response_data = integrity_rdata[response_macro];

  // REQUEST FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_pending  <= 8'b0;
      expect_valid    <= 8'b0;
      seq_pending     <= 8'b0;
      seq_valid       <= 8'b0;
      rewrite_pending <= 8'b0;
    end else begin
      if (pick_expect)
        expect_pending[expect_index] <= 1'b0;
      if (pick_seq)
        seq_pending[seq_index] <= 1'b0;
      if (pick_rewrite) begin
        rewrite_pending[rewrite_index] <= 1'b0;
        seq_valid[rewrite_index]       <= 1'b0;
      end
      if (response_valid && !response_seq)
        expect_valid[response_index] <= 1'b1;
      if (response_valid && response_seq)
        seq_valid[response_index] <= 1'b1;
      if (expect_request) begin
        expect_pending[expect_entry] <= 1'b1;
        expect_valid[expect_entry]   <= 1'b0;
      end
      if (wb_request) begin
        seq_pending[wb_request_entry] <= !wb_request_init;
        seq_valid[wb_request_entry]   <= wb_request_init;
      end
      if (b_done)
        rewrite_pending[b_done_entry] <= 1'b1;
    end
  end

  // FILL CRC TREE
  logic [31:0] fill_state_in;
  logic [31:0] fill_state_head;
  logic [31:0] fill_state_next;
  logic [7:0][31:0] fill_state;
  logic [7:0][6:0]  expected_seq;
  logic [7:0][31:0] expected_crc;

  always_comb begin
    fill_state_head = 32'b0;
    for (int e = 0; e < 8; e++)
      fill_state_head |= {32{r_entry[e]}} & fill_state[e];
  end

  assign fill_state_in   = beat_first ? 32'hFFFFFFFF : fill_state_head;
  assign fill_state_next = crc_beat(fill_state_in, r_data);

  // Accumulator and expected entry of each fill-table entry are written from
  // one shared bus, so each sits behind its own clock gate with no enable mux.
  // The expected tag and CRC are held as two registers, not one 39-bit word,
  // because on the Yosys-written netlist Verilator 5.046 widens the fold over
  // a bit select of that word to 64 bits and every check then fails.
  for (genvar e = 0; e < 8; e++) begin : g_fill_entry
    logic        state_clk;
    logic        expect_clk;
    logic [31:0] entry_state;
    logic [6:0]  entry_seq;
    logic [31:0] entry_crc;

    hmb_clock_gate u_state_gate (
      .clk     (clk),
      .enable  (beat_take && r_entry[e]),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    hmb_clock_gate u_expect_gate (
      .clk     (clk),
      .enable  (response_valid && !response_seq && (response_index == 3'(e))),
      .scan_en (scan_en),
      .gclk    (expect_clk)
    );

    always_ff @(posedge state_clk)
      entry_state <= fill_state_next;

    always_ff @(posedge expect_clk) begin
      entry_seq <= response_data[38:32];
      entry_crc <= response_data[31:0];
    end

    assign fill_state[e]   = entry_state;
    assign expected_seq[e] = entry_seq;
    assign expected_crc[e] = entry_crc;
  end

  // FILL CHECK
  logic        check_request;
  logic [2:0]  check_request_entry;
  logic [31:0] check_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_request <= 1'b0;
      check_done    <= 1'b0;
    end else begin
      check_request <= check_valid;
      check_done    <= check_request;
    end
  end

  always_ff @(posedge clk)
    check_request_entry <= check_entry;

  assign check_crc = crc_fold(fill_state[check_request_entry], fill_line[check_request_entry],
                              expected_seq[check_request_entry]);

  always_ff @(posedge clk) begin
    check_done_entry <= check_request_entry;
    check_pass       <= (check_crc == expected_crc[check_request_entry]);
  end

  // WRITE-BACK CRC TREE
  logic [31:0] wb_accumulator;
  logic [31:0] wb_state_next;

  assign wb_state_next = crc_beat(w_first ? 32'hFFFFFFFF : wb_accumulator, w_data);

  always_ff @(posedge clk) begin
    if (w_send)
      wb_accumulator <= wb_state_next;
  end

  // An initialization line is a write-back of zero beats with tag 0, so its
  // entry comes from the same CRC tree and fold as any other line.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (w_send && w_last && (w_entry == 3'(e)))
        wb_state[e] <= wb_state_next;
      if (wb_request && (wb_request_entry == 3'(e)) && wb_request_init)
        wb_seq[e] <= 7'd0;
      else if (response_valid && response_seq && (response_index == 3'(e)))
        wb_seq[e] <= response_data[38:32] + 7'd1;
    end
  end

endmodule
