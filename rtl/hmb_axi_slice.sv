// Two-entry register slice for one valid/ready channel.
module hmb_axi_slice #(
  parameter int WIDTH = 8,
  parameter bit BYPASS = 1'b0     // an empty slice shows its input at the output
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_full;
  logic             in_open;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_open;
  logic             through;
  logic [WIDTH-1:0] held_data;

  // Both handshakes are cut in the first reset cycle, when their flops still hold old values.
  // The data enables leave the reset out because it arrives late, and the control flops are
  // cleared at that edge anyway.
  assign in_ready = in_open & rst_n;
  assign in_take = in_valid & in_open;
  assign out_open = out_ready | ~out_full;

  // BYPASS
  // The input must come straight from flops. While the slice is empty it is shown at the
  // output, and a handshake there takes it without an entry, which saves an edge.
  if (BYPASS) begin : g_bypass
    assign through = ~out_full & out_ready;
    assign out_valid = (out_full | (in_valid & in_open)) & rst_n;
    assign out_data = out_full ? held_data : in_data;
  end else begin : g_registered
    assign through = 1'b0;
    assign out_valid = out_full & rst_n;
    assign out_data = held_data;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      skid_valid <= 1'b0;
      in_open <= 1'b0;
    end else if (out_open) begin
      out_full <= skid_valid | (in_take & ~through);
      skid_valid <= 1'b0;
      in_open <= 1'b1;
    end else begin
      skid_valid <= skid_valid | in_take;
      in_open <= ~(skid_valid | in_take);
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_open && (skid_valid || in_take)) begin
      held_data <= skid_valid ? skid_data : in_data;
    end
    if (!out_open && in_take) begin
      skid_data <= in_data;
    end
  end

endmodule
