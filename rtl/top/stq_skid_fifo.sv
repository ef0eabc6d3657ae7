// Doorbell skid FIFO
module stq_skid_fifo (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [63:0] in_data,
  output logic space,

  output logic db_valid,
  input  logic db_ready,
  output logic [63:0] db_data
);

  // Room for the beats in flight: decode register, input register, the pin
  // cycle and the next one. Storage is 64 SRAM entries and the output register.
  localparam logic [6:0] SPACE_LIMIT = 7'd61;

  // Register the entry beside the slice
  logic stage_valid;
  logic stage_clock;
  logic [63:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  stq_clock_gate u_stage_gate (
    .clk(clk),
    .enable(in_valid | rst),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      stage_data <= '0;
    end else begin
      stage_data <= in_data;
    end
  end

  // Track the SRAM contents
  logic out_valid;
  logic out_free;
  logic pop;
  logic read_pending;
  logic consume;
  logic bypass;
  logic write;
  logic read;
  logic [5:0] head;
  logic [5:0] tail;
  logic [5:0] read_address;
  logic [6:0] count;
  logic [63:0] read_data;

  assign pop = out_valid & db_ready;
  assign out_free = ~out_valid | db_ready;
  assign consume = read_pending & out_free;
  assign bypass = stage_valid & out_free & (count == 7'd0);
  assign write = stage_valid & ~bypass;

  // Re-read the head when the output register is held, because the SRAM
  // output is not kept.
  assign read = (count > 7'd1) | ((count == 7'd1) & ~consume);
  assign read_address = head + 6'(consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end else begin
      head <= head + 6'(consume);
      tail <= tail + 6'(write);
      count <= count + 7'(write) - 7'(consume);
      read_pending <= read;
    end
  end

  stq_sram_64x64 u_sram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(read),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write),
    .write_address(tail),
    .write_data(stage_data)
  );

  // Load the output register
  logic out_load;
  logic out_clock;
  logic [63:0] out_data;

  assign out_load = consume | bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~db_ready) | out_load;
    end
  end

  stq_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | rst),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      out_data <= '0;
    end else if (consume) begin
      out_data <= read_data;
    end else begin
      out_data <= stage_data;
    end
  end

  assign db_valid = out_valid;
  assign db_data = out_data;

  // Count entries in the write stage, SRAM and output register
  logic [6:0] occupancy;
  logic [6:0] occupancy_next;

  assign occupancy_next = occupancy + 7'(in_valid) - 7'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      space <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      space <= (occupancy_next <= SPACE_LIMIT);
    end
  end

endmodule
