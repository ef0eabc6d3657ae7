// Slice completion tracking
module stq_slice_track
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic running,

  input  logic track_push,
  input  logic [LOCAL_BITS-1:0] track_stream,
  input  logic [SEQ_BITS-1:0] track_seq,
  output logic track_full_next,

  input  logic cevt_valid,
  output logic cevt_ready,
  input  logic [STATUS_BITS-1:0] cevt_status,

  output logic crec_valid,
  input  logic crec_ready,
  output logic [CREC_BITS-1:0] crec_data,

  output logic unexpected_event
);

  // store completion requests
  logic [4:0] track_write;
  logic [4:0] track_read;
  logic [5:0] track_count;
  logic [5:0] track_count_next;
  logic track_empty;
  logic track_pop;
  logic [LOCAL_BITS-1:0] entry_stream [TRACK_ENTRIES];
  logic [SEQ_BITS-1:0] entry_seq [TRACK_ENTRIES];

  for (genvar index = 0; index < TRACK_ENTRIES; index++) begin : g_entry
    logic gated_clk;

    stq_clock_gate u_gate (
      .clk(core_clk),
      .enable((track_push & (track_write == 5'(index))) | core_rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [LOCAL_BITS-1:0] stream_value;
    logic [SEQ_BITS-1:0] seq_value;

    always_ff @(posedge gated_clk) begin
      stream_value <= track_stream;
      seq_value <= track_seq;
    end

    assign entry_stream[index] = stream_value;
    assign entry_seq[index] = seq_value;
  end

  assign track_empty = track_count == 6'd0;
  assign track_count_next = track_count + {5'd0, track_push} - {5'd0, track_pop};

  // Judge fullness without this cycle's pop, so that crec_ready stays off the path to
  // desc_valid. A pop in the same cycle only delays a request descriptor by one cycle.
  logic [5:0] track_count_pushed;

  assign track_count_pushed = track_count + {5'd0, track_push};
  assign track_full_next = track_count_pushed == 6'(TRACK_ENTRIES);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      track_write <= '0;
      track_read <= '0;
      track_count <= '0;
    end else begin
      if (track_push) begin
        track_write <= track_write + 5'd1;
      end
      if (track_pop) begin
        track_read <= track_read + 5'd1;
      end
      track_count <= track_count_next;
    end
  end

  // hold events, head and one spare
  logic accept;
  logic head_valid;
  logic [STATUS_BITS-1:0] head_status;
  logic spare_valid;
  logic [STATUS_BITS-1:0] spare_status;
  logic record_free;
  logic consume;
  logic head_take;
  logic head_valid_next;
  logic spare_valid_next;

  assign accept = cevt_valid & cevt_ready;
  assign record_free = ~crec_valid | crec_ready;
  assign consume = head_valid & (track_empty | record_free);
  assign track_pop = head_valid & ~track_empty & record_free;
  assign unexpected_event = head_valid & track_empty;
  assign head_take = ~head_valid | consume;
  assign head_valid_next = head_take ? (spare_valid | accept) : 1'b1;
  assign spare_valid_next = head_take ? (spare_valid & accept) : (spare_valid | accept);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      cevt_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      cevt_ready <= running & ~spare_valid_next;
    end
  end

  logic head_gated_clk;
  logic spare_gated_clk;

  stq_clock_gate u_head_gate (
    .clk(core_clk),
    .enable((head_take & (spare_valid | accept)) | core_rst),
    .test_enable(scan_en),
    .gated_clk(head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_status <= spare_valid ? spare_status : cevt_status;
  end

  stq_clock_gate u_spare_gate (
    .clk(core_clk),
    .enable(accept | core_rst),
    .test_enable(scan_en),
    .gated_clk(spare_gated_clk)
  );

  always_ff @(posedge spare_gated_clk) begin
    spare_status <= cevt_status;
  end

  // send the completion record
  logic record_gated_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      crec_valid <= 1'b0;
    end else begin
      crec_valid <= track_pop | (crec_valid & ~crec_ready);
    end
  end

  stq_clock_gate u_record_gate (
    .clk(core_clk),
    .enable(track_pop | core_rst),
    .test_enable(scan_en),
    .gated_clk(record_gated_clk)
  );

  always_ff @(posedge record_gated_clk) begin
    crec_data <= {head_status, entry_stream[track_read], entry_seq[track_read]};
  end

  // Check invariants once a reset has been seen, since the state is arbitrary before it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !core_rst) begin
      assert (!(track_push & ~track_pop & (track_count == 6'(TRACK_ENTRIES))));
      assert (!(accept & spare_valid));
    end
  end

endmodule
