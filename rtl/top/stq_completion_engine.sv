// Completion engine
module stq_completion_engine
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [SLICES-1:0] crec_valid,
  output logic [SLICES-1:0] crec_ready,
  input  logic [SLICES-1:0][CREC_BITS-1:0] crec_data,

  input  logic [63:0] flag_base,
  input  logic [63:14] flag_base_high_plus_one,
  output logic flag_error,

  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [63:0] m_axi_awaddr,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [127:0] m_axi_wdata,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [1:0] m_axi_bresp
);

  // Hold one record per slice
  logic [SLICES-1:0] take;
  logic [SLICES-1:0] hold_valid;
  logic [SLICES-1:0][CREC_BITS-1:0] hold_data;
  logic [SLICES-1:0] pop;
  logic write;
  logic [1:0] pop_slice;
  logic [CREC_BITS-1:0] pop_data;
  logic [63:0] record;

  assign take = crec_valid & crec_ready;
  assign write = |pop;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_hold
    logic hold_clock;

    stq_clock_gate u_hold_gate (
      .clk(clk),
      .enable(take[slice]),
      .test_enable(scan_en),
      .gated_clk(hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_data[slice] <= crec_data[slice];
    end
  end

  // Select the popped record
  always_comb begin
    pop_slice = '0;
    pop_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (pop[slice]) begin
        pop_slice = 2'(slice);
        pop_data = hold_data[slice];
      end
    end
  end

  // Pack status, stream and sequence
  assign record = {pop_data[CREC_BITS-1:SEQ_BITS], pop_slice, pop_data[SEQ_BITS-1:0]};

  // Track the completion buffer
  logic [6:0] head;
  logic [6:0] tail;
  logic [7:0] count;
  logic read_pending;
  logic out_free;
  logic consume;
  logic read;
  logic [6:0] read_address;
  logic [63:0] read_data;
  logic aw_valid;
  logic w_valid;

  assign out_free = (~aw_valid | m_axi_awready) & (~w_valid | m_axi_wready);
  assign consume = read_pending & out_free;

  // Re-read the head while the m_axi registers are held, because the SRAM
  // output is not kept.
  assign read = (count > 8'd1) | ((count == 8'd1) & ~consume);
  assign read_address = head + 7'(consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end else begin
      head <= head + 7'(consume);
      tail <= tail + 7'(write);
      count <= count + 8'(write) - 8'(consume);
      read_pending <= read;
    end
  end

  stq_sram_128x64 u_sram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(read),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write),
    .write_address(tail),
    .write_data(record)
  );

  // Round-robin grant over the records held next cycle. The grant is registered as
  // next cycle's pop, so a slice is ready exactly when its hold register will be empty
  // or popped, and a slice that gives its last record leaves no slot unused.
  logic [1:0] last;
  logic [SLICES-1:0] hold_next;
  logic [SLICES-1:0] grant;
  logic [1:0] grant_slice;
  logic room;

  assign hold_next = (hold_valid & ~pop) | take;
  assign room = (count + 8'(write)) <= 8'd127;

  always_comb begin
    grant = '0;
    grant_slice = last;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (hold_next[2'(last + 2'(offset))]) begin
        grant = '0;
        grant[2'(last + 2'(offset))] = 1'b1;
        grant_slice = 2'(last + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
      pop <= '0;
      crec_ready <= '0;
      last <= '0;
    end else if (room) begin
      hold_valid <= hold_next;
      pop <= grant;
      crec_ready <= ~hold_next | grant;
      last <= grant_slice;
    end else begin
      hold_valid <= hold_next;
      pop <= '0;
      crec_ready <= ~hold_next;
    end
  end

  // Load the flag write registers
  logic [STREAM_BITS-1:0] stream;
  logic [10:0] low_sum;
  logic out_clock;
  logic [63:0] aw_address;
  logic [63:0] w_record;

  // Add only ten bits after the SRAM output. The carry selects the upper part.
  assign stream = read_data[SEQ_BITS +: STREAM_BITS];
  assign low_sum = {1'b0, flag_base[13:4]} + {1'b0, stream};

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      aw_valid <= (aw_valid & ~m_axi_awready) | consume;
      w_valid <= (w_valid & ~m_axi_wready) | consume;
    end
  end

  stq_clock_gate u_out_gate (
    .clk(clk),
    .enable(consume | rst),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      aw_address <= '0;
      w_record <= '0;
    end else begin
      aw_address <= {low_sum[10] ? flag_base_high_plus_one : flag_base[63:14], low_sum[9:0], flag_base[3:0]};
      w_record <= read_data;
    end
  end

  assign m_axi_awvalid = aw_valid;
  assign m_axi_awaddr = aw_address;
  assign m_axi_wvalid = w_valid;
  assign m_axi_wdata = {w_record, 40'd0, w_record[SEQ_BITS-1:0]};

  // Count flag write errors
  logic b_ready;
  logic b_valid;
  logic [1:0] b_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_ready <= 1'b0;
      b_valid <= 1'b0;
      b_response <= RESP_OKAY;
    end else begin
      b_ready <= 1'b1;
      b_valid <= m_axi_bvalid & b_ready;
      b_response <= m_axi_bresp;
    end
  end

  assign m_axi_bready = b_ready;
  assign flag_error = b_valid & (b_response != RESP_OKAY);

endmodule
