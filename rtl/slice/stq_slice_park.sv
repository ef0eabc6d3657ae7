// Slice parking buffer
module stq_slice_park
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic input_valid,
  input  logic input_doorbell,
  input  logic [LOCAL_BITS-1:0] input_stream,
  input  logic [3:0] input_seq_low,

  input  logic compare_valid,
  input  logic compare_doorbell,
  input  logic [LOCAL_BITS-1:0] compare_stream,
  input  logic [SEQ_BITS-1:0] compare_seq,
  input  logic [SEQ_BITS-1:0] compare_seq_next,
  input  logic compare_same_stream,

  input  logic result_setup,
  input  logic result_release,
  input  logic result_park,
  input  logic [LOCAL_BITS-1:0] result_stream,
  input  logic [SEQ_BITS-1:0] result_seq,

  output logic hold,
  output logic full_drop,
  output logic duplicate_drop,
  output logic reinject_valid,
  output logic [LOCAL_BITS-1:0] reinject_stream,
  output logic [SEQ_BITS-1:0] reinject_seq,
  output logic [7:0] occupancy
);

  // store parked keys
  logic [PARK_ENTRIES-1:0] entry_valid;
  logic [LOCAL_BITS-1:0] entry_stream [PARK_ENTRIES];
  logic [SEQ_BITS-1:0] entry_seq [PARK_ENTRIES];
  logic [PARK_ENTRIES-1:0] insert_slot;

  for (genvar index = 0; index < PARK_ENTRIES; index++) begin : g_entry
    logic gated_clk;

    stq_clock_gate u_gate (
      .clk(core_clk),
      .enable(insert_slot[index] | core_rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [LOCAL_BITS-1:0] stream_value;
    logic [SEQ_BITS-1:0] seq_value;

    always_ff @(posedge gated_clk) begin
      stream_value <= result_stream;
      seq_value <= result_seq;
    end

    assign entry_stream[index] = stream_value;
    assign entry_seq[index] = seq_value;
  end

  // Predict a re-injection while the doorbell is in the input register. The search covers
  // parked entries and the two doorbells ahead that may still park, on the stream and the low
  // four bits of seq + 1, so every real hit is predicted and admission holds until it returns.
  logic [3:0] input_low_next;
  logic [PARK_ENTRIES-1:0] predict_hit;
  logic predict_result;
  logic predict_compare;
  logic predict;
  logic predicted_compare;
  logic predicted_result;

  assign input_low_next = input_seq_low + 4'd1;

  always_comb begin
    for (int index = 0; index < PARK_ENTRIES; index++) begin
      predict_hit[index] = entry_valid[index]
                         & (entry_stream[index] == input_stream)
                         & (entry_seq[index][3:0] == input_low_next);
    end
  end

  assign predict_result = result_park
                        & (result_stream == input_stream)
                        & (result_seq[3:0] == input_low_next);
  assign predict_compare = compare_valid
                         & compare_doorbell
                         & (compare_stream == input_stream)
                         & (compare_seq[3:0] == input_low_next);
  assign predict = input_valid & input_doorbell & (|predict_hit | predict_result | predict_compare);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      predicted_compare <= 1'b0;
      predicted_result <= 1'b0;
    end else begin
      predicted_compare <= predict;
      predicted_result <= predicted_compare;
    end
  end

  assign hold = predict | predicted_compare | predicted_result;

  // Search for the compare stage. The doorbell in the result stage may insert its key at the
  // same edge, so its slot is matched against the stored copy of its key as well.
  logic [PARK_ENTRIES-1:0] stream_hit;
  logic [PARK_ENTRIES-1:0] collide;
  logic [PARK_ENTRIES-1:0] match_stream;
  logic [PARK_ENTRIES-1:0] match_duplicate;
  logic [PARK_ENTRIES-1:0] match_next;
  logic result_equal_seq;
  logic result_equal_next;

  assign result_equal_seq = result_seq == compare_seq;
  assign result_equal_next = result_seq == compare_seq_next;

  always_comb begin
    for (int index = 0; index < PARK_ENTRIES; index++) begin
      stream_hit[index] = entry_valid[index] & (entry_stream[index] == compare_stream);
      collide[index] = insert_slot[index] & compare_same_stream;
      match_stream[index] = stream_hit[index] | collide[index];
      match_duplicate[index] = (stream_hit[index] & (entry_seq[index] == compare_seq))
                             | (collide[index] & result_equal_seq);
      match_next[index] = (stream_hit[index] & (entry_seq[index] == compare_seq_next))
                        | (collide[index] & result_equal_next);
    end
  end

  // register the search results
  logic found_gated_clk;
  logic [PARK_ENTRIES-1:0] found_stream;
  logic [PARK_ENTRIES-1:0] found_duplicate;
  logic [PARK_ENTRIES-1:0] found_next;

  stq_clock_gate u_found_gate (
    .clk(core_clk),
    .enable(compare_valid | core_rst),
    .test_enable(scan_en),
    .gated_clk(found_gated_clk)
  );

  always_ff @(posedge found_gated_clk) begin
    found_stream <= match_stream;
    found_duplicate <= match_duplicate;
    found_next <= match_next;
  end

  // insert, purge or take out
  logic duplicate_hit;
  logic full;
  logic insert;
  logic [PARK_ENTRIES-1:0] free_slots;
  logic [PARK_ENTRIES-1:0] lowest_free;
  logic [PARK_ENTRIES-1:0] purge_slots;
  logic [PARK_ENTRIES-1:0] take_slots;

  assign duplicate_hit = |(found_duplicate & entry_valid);
  assign full = &entry_valid;
  assign insert = result_park & ~duplicate_hit & ~full;
  assign full_drop = result_park & ~duplicate_hit & full;
  assign duplicate_drop = result_park & duplicate_hit;

  assign free_slots = ~entry_valid;
  assign lowest_free = free_slots & (~free_slots + 1'b1);
  assign insert_slot = insert ? lowest_free : '0;

  assign purge_slots = (result_setup | full_drop) ? (found_stream & entry_valid) : '0;
  assign take_slots = result_release ? (found_next & entry_valid) : '0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~purge_slots & ~take_slots) | insert_slot;
    end
  end

  // read out the taken entry
  always_comb begin
    reinject_stream = '0;
    reinject_seq = '0;
    for (int index = 0; index < PARK_ENTRIES; index++) begin
      reinject_stream = reinject_stream | (take_slots[index] ? entry_stream[index] : '0);
      reinject_seq = reinject_seq | (take_slots[index] ? entry_seq[index] : '0);
    end
  end

  assign reinject_valid = |take_slots;

  // count parked entries
  always_comb begin
    occupancy = '0;
    for (int index = 0; index < PARK_ENTRIES; index++) begin
      occupancy = occupancy + {7'd0, entry_valid[index]};
    end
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
      assert ((take_slots & (take_slots - 1'b1)) == '0);
      assert (!(insert & (result_setup | result_release)));
    end
  end

endmodule
