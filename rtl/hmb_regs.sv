// AXI4-Lite register block on clk_reg and its transfers to and from the core on clk.
module hmb_regs (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // AXI4-LITE SLAVE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,       // bits 1:0 unused, registers are whole words
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,       // bits 1:0 unused, registers are whole words
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // CORE CONTROL
  output logic         core_enable,
  output logic         core_init_start,
  output logic [63:20] core_base,

  // CORE EVENTS AND STATUS
  input  logic         ev_poison,
  input  logic         ev_check_fail,
  input  logic         ev_wb_error,
  input  logic         ev_init_done,
  input  logic         st_active,
  input  logic         st_draining,
  input  logic         st_init_busy
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BASE_LO = 12'h008;
  localparam logic [11:0] ADDR_BASE_HI = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_POISON_COUNT = 12'h018;
  localparam logic [11:0] ADDR_CHECK_FAIL_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_WB_ERROR_COUNT = 12'h020;
  localparam logic [11:0] ADDR_FIRST_FAIL = 12'h028;

  // AXI4-LITE STATE
  logic        aw_open;
  logic        w_open;
  logic        b_full;
  logic        ar_open;
  logic        r_full;
  logic        aw_held;
  logic [11:2] write_addr;
  logic        w_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_pending;
  logic [11:2] read_addr;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic        b_done;
  logic        ar_take;
  logic        r_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        read_pending_next;
  logic        rvalid_next;
  logic [31:0] read_value;

  // REGISTERS
  logic        ctrl_enable;
  logic        init_strobe;           // one clk_reg cycle per INIT write of 1
  logic [31:20] base_low;
  logic [31:0] base_high;
  logic [3:0]  status;
  logic [2:0]  irq_status;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_enable_next;
  logic [15:0] poison_count;
  logic [15:0] check_fail_count;
  logic [15:0] wb_error_count;

  // WRITE DECODE
  logic        write_any;
  logic        write_ctrl;
  logic        write_base_low;
  logic        write_base_high;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        clear_poison;
  logic        clear_check_fail;
  logic        clear_wb_error;

  // CLOCK PHASE
  logic        reg_toggle;
  logic        toggle_sample;
  logic        shared_next;            // the coming clk edge is also a clk_reg edge

  // EVENT HAND-OVER
  logic [1:0]  poison_handed;
  logic [1:0]  check_fail_handed;
  logic [1:0]  wb_error_handed;
  logic        init_done_handed;

  // CORE SIDE
  logic [1:0]  poison_pending;
  logic [1:0]  check_fail_pending;
  logic [1:0]  wb_error_pending;
  logic        init_done_pending;
  logic        active_level;
  logic        draining_level;
  logic        init_busy_level;
  logic        init_done_level;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Every handshake is cut in the first reset cycle, when the flops still hold old values
  assign s_axil_awready = aw_open & reg_rst_n;
  assign s_axil_wready = w_open & reg_rst_n;
  assign s_axil_bvalid = b_full & reg_rst_n;
  assign s_axil_arready = ar_open & reg_rst_n;
  assign s_axil_rvalid = r_full & reg_rst_n;

  // WRITE CHANNELS
  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write_fire = aw_held & w_held;
  assign b_done = s_axil_bvalid & s_axil_bready;
  assign aw_held_next = ~write_fire & (aw_held | aw_take);
  assign w_held_next = ~write_fire & (w_held | w_take);
  assign bvalid_next = write_fire | (b_full & ~b_done);

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      aw_open <= 1'b0;
      w_open <= 1'b0;
      b_full <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      aw_open <= ~aw_held_next & ~bvalid_next;
      w_open <= ~w_held_next & ~bvalid_next;
      b_full <= bvalid_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (aw_take) begin
      write_addr <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;

  // READ CHANNELS
  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign r_done = s_axil_rvalid & s_axil_rready;
  assign read_pending_next = ar_take;
  assign rvalid_next = read_pending | (r_full & ~r_done);

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      read_pending <= 1'b0;
      ar_open <= 1'b0;
      r_full <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
      ar_open <= ~read_pending_next & ~rvalid_next;
      r_full <= rvalid_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (ar_take) begin
      read_addr <= s_axil_araddr[11:2];
    end
    if (read_pending) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;

  // READ MUX
  always_comb begin
    read_value = '0;
    case ({read_addr, 2'b00})
      ADDR_CTRL:             read_value[0] = ctrl_enable;
      ADDR_STATUS:           read_value[3:0] = status;
      ADDR_BASE_LO:          read_value[31:20] = base_low;
      ADDR_BASE_HI:          read_value = base_high;
      ADDR_IRQ_STATUS:       read_value[2:0] = irq_status;
      ADDR_IRQ_ENABLE:       read_value[2:0] = irq_enable;
      ADDR_POISON_COUNT:     read_value[15:0] = poison_count;
      ADDR_CHECK_FAIL_COUNT: read_value[15:0] = check_fail_count;
      ADDR_WB_ERROR_COUNT:   read_value[15:0] = wb_error_count;
      ADDR_FIRST_FAIL:       read_value = '0;  // reserved for first-failure capture
      default:               read_value = '0;
    endcase
  end

  // WRITE DECODE
  // A write with no strobe set changes nothing, including the counter clears.
  assign write_any = write_fire & (write_strobe != 4'b0000);
  assign write_ctrl = write_any & ({write_addr, 2'b00} == ADDR_CTRL);
  assign write_base_low = write_any & ({write_addr, 2'b00} == ADDR_BASE_LO) & ~ctrl_enable;
  assign write_base_high = write_any & ({write_addr, 2'b00} == ADDR_BASE_HI) & ~ctrl_enable;
  assign write_irq_status = write_any & ({write_addr, 2'b00} == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_any & ({write_addr, 2'b00} == ADDR_IRQ_ENABLE);
  assign clear_poison = write_any & ({write_addr, 2'b00} == ADDR_POISON_COUNT);
  assign clear_check_fail = write_any & ({write_addr, 2'b00} == ADDR_CHECK_FAIL_COUNT);
  assign clear_wb_error = write_any & ({write_addr, 2'b00} == ADDR_WB_ERROR_COUNT);

  // CONTROL AND BASE
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      ctrl_enable <= 1'b0;
      init_strobe <= 1'b0;
      base_low <= '0;
      base_high <= '0;
    end else begin
      init_strobe <= write_ctrl & write_strobe[0] & write_data[1];
      if (write_ctrl && write_strobe[0]) begin
        ctrl_enable <= write_data[0];
      end
      if (write_base_low && write_strobe[2]) begin
        base_low[23:20] <= write_data[23:20];
      end
      if (write_base_low && write_strobe[3]) begin
        base_low[31:24] <= write_data[31:24];
      end
      for (int i = 0; i < 4; i++) begin
        if (write_base_high && write_strobe[i]) begin
          base_high[8*i+:8] <= write_data[8*i+:8];
        end
      end
    end
  end

  // INTERRUPT
  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status && write_strobe[0]) begin
      irq_status_next = irq_status & ~write_data[2:0];
    end
    irq_status_next[0] = irq_status_next[0] | (poison_handed != 2'd0);
    irq_status_next[1] = irq_status_next[1] | (wb_error_handed != 2'd0);
    irq_status_next[2] = irq_status_next[2] | init_done_handed;

    irq_enable_next = irq_enable;
    if (write_irq_enable && write_strobe[0]) begin
      irq_enable_next = write_data[2:0];
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // ERROR COUNTERS
  // The pending counts change at the clk edge between two clk_reg edges, which would leave
  // the adders 1 ns, so they are staged on clk_reg first.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      poison_handed <= '0;
      check_fail_handed <= '0;
      wb_error_handed <= '0;
      init_done_handed <= 1'b0;
    end else begin
      poison_handed <= poison_pending;
      check_fail_handed <= check_fail_pending;
      wb_error_handed <= wb_error_pending;
      init_done_handed <= init_done_pending;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      poison_count <= '0;
      check_fail_count <= '0;
      wb_error_count <= '0;
    end else begin
      poison_count <= saturating_add(clear_poison ? 16'd0 : poison_count, poison_handed);
      check_fail_count <= saturating_add(clear_check_fail ? 16'd0 : check_fail_count, check_fail_handed);
      wb_error_count <= saturating_add(clear_wb_error ? 16'd0 : wb_error_count, wb_error_handed);
    end
  end

  // STATUS
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      status <= '0;
    end else begin
      status <= {init_done_level, init_busy_level, draining_level, active_level};
    end
  end

  // CLOCK PHASE
  // The toggle stops during a register reset, so the core side then sees every edge as
  // shared and hands its events to a register block that drops them. The sample flop
  // has no reset, so the phase stays right through a core reset.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_toggle <= 1'b0;
    end else begin
      reg_toggle <= ~reg_toggle;
    end
  end

  always_ff @(posedge clk) begin
    toggle_sample <= reg_toggle;
  end

  assign shared_next = toggle_sample == reg_toggle;

  // COMMANDS TO THE CORE
  assign core_enable = ctrl_enable;
  assign core_base = {base_high, base_low};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_init_start <= 1'b0;
    end else begin
      core_init_start <= init_strobe & shared_next;
    end
  end

  // EVENTS FROM THE CORE
  // Each pending count is presented in the cycle before a shared edge and restarts at that
  // edge, so it never exceeds two. A core reset drops events not yet handed over.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      poison_pending <= '0;
      check_fail_pending <= '0;
      wb_error_pending <= '0;
      init_done_pending <= '0;
    end else begin
      poison_pending <= (shared_next ? 2'd0 : poison_pending) + 2'(ev_poison);
      check_fail_pending <= (shared_next ? 2'd0 : check_fail_pending) + 2'(ev_check_fail);
      wb_error_pending <= (shared_next ? 2'd0 : wb_error_pending) + 2'(ev_wb_error);
      init_done_pending <= (init_done_pending & ~shared_next) | ev_init_done;
    end
  end

  // STATUS FROM THE CORE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active_level <= 1'b0;
      draining_level <= 1'b0;
      init_busy_level <= 1'b0;
      init_done_level <= 1'b0;
    end else begin
      active_level <= st_active;
      draining_level <= st_draining;
      init_busy_level <= st_init_busy;
      if (st_init_busy && !init_busy_level) begin
        init_done_level <= 1'b0;
      end else if (ev_init_done) begin
        init_done_level <= 1'b1;
      end
    end
  end

endmodule
