// Descriptor lane egress register
module stq_egress_lane
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [DESC_BITS-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [DESC_BITS-1:0] out_data
);

  logic load;
  logic data_clock;

  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~out_ready) | load;
    end
  end

  stq_clock_gate u_data_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (rst) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
