// Slice descriptor lane
module stq_slice_output
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic fetch_valid,
  input  logic [DESC_BITS-1:0] fetch_data,
  input  logic [LOCAL_BITS-1:0] fetch_stream,
  input  logic [SEQ_BITS-1:0] fetch_seq,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [DESC_BITS-1:0] desc_data,

  output logic depart,
  output logic track_push,
  output logic [LOCAL_BITS-1:0] track_stream,
  output logic [SEQ_BITS-1:0] track_seq,
  input  logic track_full_next
);

  // The read engine issues only with a place free here, four places in all: three descriptor
  // registers and the output register, which covers its four-cycle credit loop.
  localparam int BUFFER_ENTRIES = 3;

  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] buffer_count;
  logic [DESC_BITS-1:0] buffer_data [BUFFER_ENTRIES];
  logic [LOCAL_BITS-1:0] buffer_stream [BUFFER_ENTRIES];
  logic [SEQ_BITS-1:0] buffer_seq [BUFFER_ENTRIES];

  // fill the descriptor registers (stage 9)
  for (genvar index = 0; index < BUFFER_ENTRIES; index++) begin : g_buffer
    logic gated_clk;

    stq_clock_gate u_gate (
      .clk(core_clk),
      .enable((fetch_valid & (write_slot == 2'(index))) | core_rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [DESC_BITS-1:0] data_value;
    logic [LOCAL_BITS-1:0] stream_value;
    logic [SEQ_BITS-1:0] seq_value;

    always_ff @(posedge gated_clk) begin
      data_value <= fetch_data;
      stream_value <= fetch_stream;
      seq_value <= fetch_seq;
    end

    assign buffer_data[index] = data_value;
    assign buffer_stream[index] = stream_value;
    assign buffer_seq[index] = seq_value;
  end

  // load the output register (stage 10)
  logic output_valid;
  logic output_completion;
  logic output_free;
  logic output_load;
  logic output_valid_next;
  logic output_completion_next;
  logic output_gated_clk;
  logic [LOCAL_BITS-1:0] output_stream;
  logic [SEQ_BITS-1:0] output_seq;

  assign depart = desc_valid & desc_ready;
  assign output_free = ~output_valid | depart;
  assign output_load = output_free & (buffer_count != 2'd0);
  assign output_valid_next = output_load | (output_valid & ~depart);
  assign output_completion = desc_data[COMPLETION_BIT];
  assign output_completion_next = output_load ? buffer_data[read_slot][COMPLETION_BIT] : output_completion;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_slot <= '0;
      read_slot <= '0;
      buffer_count <= '0;
      output_valid <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      if (fetch_valid) begin
        write_slot <= (write_slot == 2'(BUFFER_ENTRIES - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (output_load) begin
        read_slot <= (read_slot == 2'(BUFFER_ENTRIES - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, fetch_valid} - {1'b0, output_load};
      output_valid <= output_valid_next;
      desc_valid <= output_valid_next & ~(output_completion_next & track_full_next);
    end
  end

  stq_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(output_load | core_rst),
    .test_enable(scan_en),
    .gated_clk(output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    desc_data <= buffer_data[read_slot];
    output_stream <= buffer_stream[read_slot];
    output_seq <= buffer_seq[read_slot];
  end

  // push sent completion requests
  assign track_push = depart & output_completion;
  assign track_stream = output_stream;
  assign track_seq = output_seq;

  // Check invariants once a reset has been seen, since the state is arbitrary before it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !core_rst) begin
      assert (!(fetch_valid & ~output_load & (buffer_count == 2'(BUFFER_ENTRIES))));
    end
  end

endmodule
