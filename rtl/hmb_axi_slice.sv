// Two-entry register slice for one valid/ready channel.
module hmb_axi_slice #(
  parameter int WIDTH = 8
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

  // Both handshakes are cut in the first reset cycle, when their flops still hold old values.
  // The data enables leave the reset out because it arrives late, and the control flops are
  // cleared at that edge anyway.
  assign in_ready = in_open & rst_n;
  assign out_valid = out_full & rst_n;
  assign in_take = in_valid & in_open;
  assign out_open = out_ready | ~out_full;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      skid_valid <= 1'b0;
      in_open <= 1'b0;
    end else if (out_open) begin
      out_full <= skid_valid | in_take;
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
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!out_open && in_take) begin
      skid_data <= in_data;
    end
  end

endmodule
