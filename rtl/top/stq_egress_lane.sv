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

  // The ready toward the slice comes from the skid register's state, so that the
  // slice sees a register and not the east pin.
  logic skid_valid;
  logic [DESC_BITS-1:0] skid_data;
  logic load;
  logic main_free;
  logic main_load;
  logic skid_load;

  assign in_ready = ~skid_valid;
  assign load = in_valid & ~skid_valid;
  assign main_free = ~out_valid | out_ready;
  assign main_load = main_free & (skid_valid | load);
  assign skid_load = load & ~main_free;

  // track the two registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | load;
      end
      if (skid_valid) begin
        skid_valid <= ~main_free;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  // load the output register at the pins
  logic main_clock;

  stq_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load | rst),
    .test_enable(scan_en),
    .gated_clk(main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (rst) begin
      out_data <= '0;
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  // load the skid register with every beat taken in. Its contents count only while
  // skid_valid is set, so the gate's enable leaves out the east pin's ready, which
  // arrives too late for the gate's setup check.
  logic skid_clock;

  stq_clock_gate u_skid_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (rst) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
