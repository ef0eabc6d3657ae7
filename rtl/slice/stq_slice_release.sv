// Slice release queue
module stq_slice_release
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic push,
  input  logic [LOCAL_BITS-1:0] push_stream,
  input  logic [SEQ_BITS-1:0] push_seq,
  input  logic [INDEX_BITS-1:0] push_pointer,
  input  logic [LENGTH_BITS-1:0] push_length,
  input  logic [INDEX_BITS-1:0] push_first,
  input  logic [INDEX_BITS-1:0] push_last,

  input  logic pop,
  output logic [3:0] count,
  output logic [LOCAL_BITS-1:0] head_stream,
  output logic [SEQ_BITS-1:0] head_seq,
  output logic [INDEX_BITS-1:0] head_pointer,
  output logic [LENGTH_BITS-1:0] head_length,
  output logic [INDEX_BITS-1:0] head_first,
  output logic [INDEX_BITS-1:0] head_last
);

  logic [2:0] head;
  logic [2:0] tail;
  logic [LOCAL_BITS-1:0] slot_stream [RELEASE_ENTRIES];
  logic [SEQ_BITS-1:0] slot_seq [RELEASE_ENTRIES];
  logic [INDEX_BITS-1:0] slot_pointer [RELEASE_ENTRIES];
  logic [LENGTH_BITS-1:0] slot_length [RELEASE_ENTRIES];
  logic [INDEX_BITS-1:0] slot_first [RELEASE_ENTRIES];
  logic [INDEX_BITS-1:0] slot_last [RELEASE_ENTRIES];

  // move the pointers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // store chains, one gate per slot
  for (genvar index = 0; index < RELEASE_ENTRIES; index++) begin : g_slot
    logic gated_clk;

    stq_clock_gate u_gate (
      .clk(core_clk),
      .enable((push & (tail == 3'(index))) | core_rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [LOCAL_BITS-1:0] stream_value;
    logic [SEQ_BITS-1:0] seq_value;
    logic [INDEX_BITS-1:0] pointer_value;
    logic [LENGTH_BITS-1:0] length_value;
    logic [INDEX_BITS-1:0] first_value;
    logic [INDEX_BITS-1:0] last_value;

    always_ff @(posedge gated_clk) begin
      stream_value <= push_stream;
      seq_value <= push_seq;
      pointer_value <= push_pointer;
      length_value <= push_length;
      first_value <= push_first;
      last_value <= push_last;
    end

    assign slot_stream[index] = stream_value;
    assign slot_seq[index] = seq_value;
    assign slot_pointer[index] = pointer_value;
    assign slot_length[index] = length_value;
    assign slot_first[index] = first_value;
    assign slot_last[index] = last_value;
  end

  assign head_stream = slot_stream[head];
  assign head_seq = slot_seq[head];
  assign head_pointer = slot_pointer[head];
  assign head_length = slot_length[head];
  assign head_first = slot_first[head];
  assign head_last = slot_last[head];

  // Check invariants once a reset has been seen, since the state is arbitrary before it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !core_rst) begin
      assert (!(push & ~pop & (count == 4'(RELEASE_ENTRIES))));
      assert (!(pop & (count == 4'd0)));
    end
  end

endmodule
