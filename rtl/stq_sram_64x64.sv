// 64x64 1R1W register file
module stq_sram_64x64 (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  logic gated_clk;

  stq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(read_enable | write_enable | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(gated_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(gated_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
