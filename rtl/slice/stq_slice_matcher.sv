// Slice matcher
module stq_slice_matcher
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,
  output logic running,
  input  logic slice_enable,

  input  logic input_valid,
  input  logic [63:0] input_entry,

  output logic compare_valid,
  output logic compare_doorbell,
  output logic [LOCAL_BITS-1:0] compare_stream,
  output logic [SEQ_BITS-1:0] compare_seq,
  output logic [SEQ_BITS-1:0] compare_seq_next,
  output logic compare_same_stream,

  output logic result_valid,
  output logic result_setup,
  output logic result_release,
  output logic result_park,
  output logic result_late,
  output logic result_disabled,
  output logic result_lost,
  output logic [LOCAL_BITS-1:0] result_stream,
  output logic [SEQ_BITS-1:0] result_seq,
  output logic [INDEX_BITS-1:0] result_pointer,
  output logic [LENGTH_BITS-1:0] result_length,
  output logic [INDEX_BITS-1:0] result_first,
  output logic [INDEX_BITS-1:0] result_last,
  input  logic full_drop
);

  // walk the counters after reset
  logic walk_active;
  logic [6:0] walk_address;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      walk_active <= 1'b1;
      walk_address <= '0;
      running <= 1'b0;
    end else if (walk_active) begin
      walk_address <= walk_address + 7'd1;
      if (walk_address == 7'd127) begin
        walk_active <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  // decode the input register (stage 5)
  logic input_setup;
  logic [LOCAL_BITS-1:0] input_stream;
  logic [SEQ_BITS-1:0] input_seq;
  logic [INDEX_BITS-1:0] input_first;
  logic [INDEX_BITS-1:0] input_last;
  logic [LENGTH_BITS-1:0] input_length;
  logic input_enable;

  assign input_setup = input_entry[KIND_BIT];
  assign input_stream = input_entry[STREAM_LSB +: LOCAL_BITS];
  assign input_seq = input_entry[SEQ_LSB +: SEQ_BITS];
  assign input_first = input_entry[FIRST_LSB +: INDEX_BITS];
  assign input_last = input_entry[LAST_LSB +: INDEX_BITS];
  assign input_length = input_entry[LENGTH_LSB +: LENGTH_BITS];
  assign input_enable = input_entry[ENABLE_BIT];

  // precompute ahead of the counter loop
  logic [SEQ_BITS-1:0] input_seq_next;
  logic [INDEX_BITS-1:0] input_distance;
  logic [INDEX_BITS-1:0] input_size;
  logic input_same_result;
  logic input_same_written;

  assign input_seq_next = input_seq + 24'd1;
  assign input_distance = input_last - input_first;
  assign input_size = input_last - input_first + 9'd1;

  // Cap a setup's chain at its ring size, so that a chain passes last at most once and
  // the pointer advance below stays exact. A size of 0 stands for all 512 descriptors.
  logic length_over_size;
  logic [LENGTH_BITS-1:0] input_length_capped;

  assign length_over_size = (input_size != 9'd0) & ({1'b0, input_length} >= input_size);
  assign input_length_capped = length_over_size ? input_size[LENGTH_BITS-1:0] - 8'd1 : input_length;
  assign input_same_result = compare_valid & (input_stream == compare_stream);
  assign input_same_written = result_valid & (input_stream == result_stream);

  // read and write the counter banks
  logic [1:0] read_enable;
  logic [1:0] write_enable;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic [63:0] read_data [2];
  logic write_result;
  logic [63:0] final_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_enable[bank] = input_valid & ~input_setup & (input_stream[0] == 1'(bank));
    assign write_enable[bank] = walk_active | (write_result & (result_stream[0] == 1'(bank)));

    stq_sram_128x64 u_counter (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .read_enable(read_enable[bank]),
      .read_address(input_stream[LOCAL_BITS-1:1]),
      .read_data(read_data[bank]),
      .write_enable(write_enable[bank]),
      .write_address(write_address),
      .write_data(write_data)
    );
  end

  assign write_address = walk_active ? walk_address : result_stream[LOCAL_BITS-1:1];
  assign write_data = walk_active ? 64'd0 : final_word;

  // load the compare stage (stage 6)
  logic compare_gated_clk;
  logic compare_setup;
  logic [INDEX_BITS-1:0] compare_first;
  logic [INDEX_BITS-1:0] compare_last;
  logic [LENGTH_BITS-1:0] compare_length;
  logic compare_enable;
  logic [INDEX_BITS-1:0] compare_distance;
  logic [INDEX_BITS-1:0] compare_size;
  logic compare_same_written;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= input_valid;
    end
  end

  stq_clock_gate u_compare_gate (
    .clk(core_clk),
    .enable(input_valid | core_rst),
    .test_enable(scan_en),
    .gated_clk(compare_gated_clk)
  );

  always_ff @(posedge compare_gated_clk) begin
    compare_setup <= input_setup;
    compare_stream <= input_stream;
    compare_seq <= input_seq;
    compare_seq_next <= input_seq_next;
    compare_first <= input_first;
    compare_last <= input_last;
    compare_length <= input_length_capped;
    compare_enable <= input_enable;
    compare_distance <= input_distance;
    compare_size <= input_size;
    compare_same_stream <= input_same_result;
    compare_same_written <= input_same_written;
  end

  assign compare_doorbell = ~compare_setup;

  // unpack the bank entry
  logic [63:0] stored_word;
  logic [SEQ_BITS-1:0] stored_expected;
  logic [INDEX_BITS-1:0] stored_first;
  logic [INDEX_BITS-1:0] stored_last;
  logic [LENGTH_BITS-1:0] stored_length;
  logic stored_enable;
  logic stored_lost;
  logic [INDEX_BITS-1:0] stored_pointer;
  logic [INDEX_BITS-1:0] stored_distance;
  logic [INDEX_BITS-1:0] stored_size;

  assign stored_word = compare_stream[0] ? read_data[1] : read_data[0];
  assign stored_expected = stored_word[SEQ_LSB +: SEQ_BITS];
  assign stored_first = stored_word[FIRST_LSB +: INDEX_BITS];
  assign stored_last = stored_word[LAST_LSB +: INDEX_BITS];
  assign stored_length = stored_word[LENGTH_LSB +: LENGTH_BITS];
  assign stored_enable = stored_word[ENABLE_BIT];
  assign stored_lost = stored_word[LOST_BIT];
  assign stored_pointer = stored_word[POINTER_LSB +: INDEX_BITS];
  assign stored_distance = stored_last - stored_pointer;
  assign stored_size = stored_last - stored_first + 9'd1;

  // declare forward sources
  logic [SEQ_BITS-1:0] result_expected;
  logic result_enable;
  logic result_lost_bit;
  logic [INDEX_BITS-1:0] result_distance;
  logic [INDEX_BITS-1:0] result_size;
  logic final_lost;
  logic [INDEX_BITS-1:0] final_pointer;
  logic [INDEX_BITS-1:0] final_distance;

  logic [SEQ_BITS-1:0] written_expected;
  logic [INDEX_BITS-1:0] written_first;
  logic [INDEX_BITS-1:0] written_last;
  logic [LENGTH_BITS-1:0] written_length;
  logic written_enable;
  logic written_lost;
  logic [INDEX_BITS-1:0] written_pointer;
  logic [INDEX_BITS-1:0] written_distance;
  logic [INDEX_BITS-1:0] written_size;

  // select result, written copy or bank
  logic [SEQ_BITS-1:0] entry_expected;
  logic [INDEX_BITS-1:0] entry_first;
  logic [INDEX_BITS-1:0] entry_last;
  logic [LENGTH_BITS-1:0] entry_length;
  logic entry_enable;
  logic entry_lost;
  logic [INDEX_BITS-1:0] entry_pointer;
  logic [INDEX_BITS-1:0] entry_distance;
  logic [INDEX_BITS-1:0] entry_size;
  logic entry_in_sequence;

  always_comb begin
    if (compare_same_stream) begin
      entry_expected = result_expected;
      entry_first = result_first;
      entry_last = result_last;
      entry_length = result_length;
      entry_enable = result_enable;
      entry_lost = final_lost;
      entry_pointer = final_pointer;
      entry_distance = final_distance;
      entry_size = result_size;
    end else if (compare_same_written) begin
      entry_expected = written_expected;
      entry_first = written_first;
      entry_last = written_last;
      entry_length = written_length;
      entry_enable = written_enable;
      entry_lost = written_lost;
      entry_pointer = written_pointer;
      entry_distance = written_distance;
      entry_size = written_size;
    end else begin
      entry_expected = stored_expected;
      entry_first = stored_first;
      entry_last = stored_last;
      entry_length = stored_length;
      entry_enable = stored_enable;
      entry_lost = stored_lost;
      entry_pointer = stored_pointer;
      entry_distance = stored_distance;
      entry_size = stored_size;
    end
  end

  // Compare against each source before the select, so the bank data passes one compare and one mux.
  logic equal_result;
  logic equal_written;
  logic equal_stored;

  assign equal_result = compare_seq == result_expected;
  assign equal_written = compare_seq == written_expected;
  assign equal_stored = compare_seq == stored_expected;

  always_comb begin
    if (compare_same_stream) begin
      entry_in_sequence = equal_result;
    end else if (compare_same_written) begin
      entry_in_sequence = equal_written;
    end else begin
      entry_in_sequence = equal_stored;
    end
  end

  // classify the doorbell
  logic [SEQ_BITS-1:0] difference;
  logic stream_on;
  logic accepted;
  logic next_release;
  logic next_park;
  logic next_late;
  logic next_disabled;
  logic next_lost;

  assign difference = compare_seq - entry_expected;
  assign stream_on = entry_enable & slice_enable;
  assign accepted = compare_valid & compare_doorbell & stream_on & ~entry_lost;
  assign next_release = accepted & entry_in_sequence;
  assign next_park = accepted & ~entry_in_sequence & ~difference[SEQ_BITS-1];
  assign next_late = accepted & ~entry_in_sequence & difference[SEQ_BITS-1];
  assign next_disabled = compare_valid & compare_doorbell & ~stream_on;
  assign next_lost = compare_valid & compare_doorbell & stream_on & entry_lost;

  // load the result stage (stage 7)
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      result_valid <= 1'b0;
      result_setup <= 1'b0;
      result_release <= 1'b0;
      result_park <= 1'b0;
      result_late <= 1'b0;
      result_disabled <= 1'b0;
      result_lost <= 1'b0;
    end else begin
      result_valid <= compare_valid;
      result_setup <= compare_valid & compare_setup;
      result_release <= next_release;
      result_park <= next_park;
      result_late <= next_late;
      result_disabled <= next_disabled;
      result_lost <= next_lost;
    end
  end

  logic result_gated_clk;

  stq_clock_gate u_result_gate (
    .clk(core_clk),
    .enable(compare_valid | core_rst),
    .test_enable(scan_en),
    .gated_clk(result_gated_clk)
  );

  // A setup replaces the whole entry, pointer at the ring's first index and lost cleared.
  always_ff @(posedge result_gated_clk) begin
    result_stream <= compare_stream;
    result_seq <= compare_seq;
    if (compare_setup) begin
      result_expected <= compare_seq;
      result_first <= compare_first;
      result_last <= compare_last;
      result_length <= compare_length;
      result_enable <= compare_enable;
      result_lost_bit <= 1'b0;
      result_pointer <= compare_first;
      result_distance <= compare_distance;
      result_size <= compare_size;
    end else begin
      result_expected <= next_release ? compare_seq_next : entry_expected;
      result_first <= entry_first;
      result_last <= entry_last;
      result_length <= entry_length;
      result_enable <= entry_enable;
      result_lost_bit <= entry_lost;
      result_pointer <= entry_pointer;
      result_distance <= entry_distance;
      result_size <= entry_size;
    end
  end

  // Advance the pointer past the released chain. Distance is last - pointer and size is
  // last - first + 1, both modulo 512, so a chain that reaches last wraps once to first.
  logic pointer_wraps;
  logic [INDEX_BITS-1:0] pointer_straight;
  logic [INDEX_BITS-1:0] pointer_wrapped;
  logic [INDEX_BITS-1:0] distance_straight;
  logic [INDEX_BITS-1:0] distance_wrapped;
  logic [INDEX_BITS-1:0] length_wide;

  assign length_wide = {1'b0, result_length};
  assign pointer_wraps = result_distance <= length_wide;
  assign pointer_straight = result_pointer + length_wide + 9'd1;
  assign pointer_wrapped = result_first + length_wide - result_distance;
  assign distance_straight = result_distance - length_wide - 9'd1;
  assign distance_wrapped = result_distance + result_size - length_wide - 9'd1;

  always_comb begin
    final_pointer = result_pointer;
    final_distance = result_distance;
    if (result_release) begin
      if (pointer_wraps) begin
        final_pointer = pointer_wrapped;
        final_distance = distance_wrapped;
      end else begin
        final_pointer = pointer_straight;
        final_distance = distance_straight;
      end
    end
  end

  assign final_lost = result_lost_bit | full_drop;

  // write back the updated entry
  assign write_result = result_setup | result_release | full_drop;

  always_comb begin
    final_word = '0;
    final_word[SEQ_LSB +: SEQ_BITS] = result_expected;
    final_word[FIRST_LSB +: INDEX_BITS] = result_first;
    final_word[LAST_LSB +: INDEX_BITS] = result_last;
    final_word[LENGTH_LSB +: LENGTH_BITS] = result_length;
    final_word[ENABLE_BIT] = result_enable;
    final_word[LOST_BIT] = final_lost;
    final_word[POINTER_LSB +: INDEX_BITS] = final_pointer;
  end

  // keep the written copy
  logic written_gated_clk;

  stq_clock_gate u_written_gate (
    .clk(core_clk),
    .enable(result_valid | core_rst),
    .test_enable(scan_en),
    .gated_clk(written_gated_clk)
  );

  always_ff @(posedge written_gated_clk) begin
    written_expected <= result_expected;
    written_first <= result_first;
    written_last <= result_last;
    written_length <= result_length;
    written_enable <= result_enable;
    written_lost <= final_lost;
    written_pointer <= final_pointer;
    written_distance <= final_distance;
    written_size <= result_size;
  end

endmodule
