// Reset synchronizer
module stq_sync_reset (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Plain flops sample the pin, because the scan flop has no asynchronous reset.
  // The clock must run while the pin is low.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
