// Descriptor post serializer
module stq_post_serializer
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] in_valid,
  input  logic [1:0] in_slice,
  input  logic [7:0] in_block,
  input  logic [255:0] in_data,

  output logic [SLICES-1:0] post_valid,
  input  logic [SLICES-1:0] post_ready,
  output logic [INDEX_BITS-1:0] post_index,
  output logic [DESC_BITS-1:0] post_data
);

  // Order the halves of the incoming beat
  logic first_half;
  logic [1:0] incoming;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] second_index;
  logic [DESC_BITS-1:0] first_data;
  logic [DESC_BITS-1:0] second_data;

  assign first_half = ~in_valid[0];
  assign incoming = 2'(in_valid[0]) + 2'(in_valid[1]);
  assign first_index = {in_block, first_half};
  assign second_index = {in_block, 1'b1};
  assign first_data = first_half ? in_data[DESC_BITS +: DESC_BITS] : in_data[0 +: DESC_BITS];
  assign second_data = in_data[DESC_BITS +: DESC_BITS];

  // Hand posts to the slices
  logic out_free;

  assign out_free = ~|(post_valid & ~post_ready);

  // Pending halves. A beat with two posts is followed by at least one free
  // cycle two beats later, which bounds the queue at two.
  logic [1:0][1:0] pending_slice;
  logic [1:0][INDEX_BITS-1:0] pending_index;
  logic [1:0][DESC_BITS-1:0] pending_data;
  logic pending_head;
  logic pending_tail;
  logic [1:0] pending_count;
  logic from_pending;
  logic emit;
  logic [1:0] pushes;
  logic direct;

  assign from_pending = (pending_count != 2'd0);
  assign emit = out_free & (from_pending | (incoming != 2'd0));
  assign direct = ~from_pending & emit;
  assign pushes = incoming - 2'(direct);

  for (genvar entry = 0; entry < 2; entry++) begin : g_pending
    logic entry_clock;
    logic load_first;
    logic load_second;
    logic [INDEX_BITS-1:0] chosen_index;
    logic [DESC_BITS-1:0] chosen_data;
    logic [1:0] entry_slice;
    logic [INDEX_BITS-1:0] entry_index;
    logic [DESC_BITS-1:0] entry_data;

    // The first pushed half lands at the tail, a second one after it
    assign load_first = (pushes != 2'd0) & (pending_tail == 1'(entry));
    assign load_second = (pushes == 2'd2) & (pending_tail != 1'(entry));

    always_comb begin
      if (load_first & ~direct) begin
        chosen_index = first_index;
        chosen_data = first_data;
      end else begin
        chosen_index = second_index;
        chosen_data = second_data;
      end
    end

    stq_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load_first | load_second | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry_slice <= '0;
        entry_index <= '0;
        entry_data <= '0;
      end else begin
        entry_slice <= in_slice;
        entry_index <= chosen_index;
        entry_data <= chosen_data;
      end
    end

    assign pending_slice[entry] = entry_slice;
    assign pending_index[entry] = entry_index;
    assign pending_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_head <= 1'b0;
      pending_tail <= 1'b0;
      pending_count <= '0;
    end else begin
      pending_head <= pending_head ^ (emit & from_pending);
      pending_tail <= pending_tail ^ pushes[0];
      pending_count <= pending_count + pushes - 2'(emit & from_pending);
    end
  end

  // Load the output register
  logic out_clock;
  logic [1:0] next_slice;

  assign next_slice = from_pending ? pending_slice[pending_head] : in_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      post_valid <= '0;
    end else if (emit) begin
      post_valid <= SLICES'(1) << next_slice;
    end else if (out_free) begin
      post_valid <= '0;
    end
  end

  stq_clock_gate u_out_gate (
    .clk(clk),
    .enable(emit | rst),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      post_index <= '0;
      post_data <= '0;
    end else if (from_pending) begin
      post_index <= pending_index[pending_head];
      post_data <= pending_data[pending_head];
    end else begin
      post_index <= first_index;
      post_data <= first_data;
    end
  end

endmodule
