// Mollendo-STQ slice
module stq_slice
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic db_valid,
  output logic db_ready,
  input  logic [63:0] db_data,

  input  logic post_valid,
  output logic post_ready,
  input  logic [INDEX_BITS-1:0] post_index,
  input  logic [DESC_BITS-1:0] post_data,
  output logic post_done,

  output logic crec_valid,
  input  logic crec_ready,
  output logic [CREC_BITS-1:0] crec_data,

  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [DESC_BITS-1:0] desc_data,

  input  logic cevt_valid,
  output logic cevt_ready,
  input  logic [STATUS_BITS-1:0] cevt_status
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // register each reset once at the slice edge
  logic core_rst;
  logic ring_rst;

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n;
  end

  // declare unit connections
  logic running;
  logic slice_enable;
  logic hold;
  logic [3:0] release_count;
  logic reinject_valid;
  logic [LOCAL_BITS-1:0] reinject_stream;
  logic [SEQ_BITS-1:0] reinject_seq;
  logic input_valid;
  logic [63:0] input_entry;
  logic post_entry_valid;
  logic [INDEX_BITS-1:0] post_entry_index;
  logic [DESC_BITS-1:0] post_entry_data;

  logic compare_valid;
  logic compare_doorbell;
  logic [LOCAL_BITS-1:0] compare_stream;
  logic [SEQ_BITS-1:0] compare_seq;
  logic [SEQ_BITS-1:0] compare_seq_next;
  logic compare_same_stream;
  logic result_valid;
  logic result_setup;
  logic result_release;
  logic result_park;
  logic result_late;
  logic result_disabled;
  logic result_lost;
  logic [LOCAL_BITS-1:0] result_stream;
  logic [SEQ_BITS-1:0] result_seq;
  logic [INDEX_BITS-1:0] result_pointer;
  logic [LENGTH_BITS-1:0] result_length;
  logic [INDEX_BITS-1:0] result_first;
  logic [INDEX_BITS-1:0] result_last;
  logic full_drop;
  logic duplicate_drop;
  logic [7:0] occupancy;

  logic depart;
  logic fetch_valid;
  logic [DESC_BITS-1:0] fetch_data;
  logic [LOCAL_BITS-1:0] fetch_stream;
  logic [SEQ_BITS-1:0] fetch_seq;
  logic track_push;
  logic [LOCAL_BITS-1:0] track_stream;
  logic [SEQ_BITS-1:0] track_seq;
  logic track_full_next;
  logic unexpected_event;

  logic reg_request;
  logic reg_write;
  logic [RING_ADDRESS_BITS-1:0] reg_address;
  logic [63:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic reg_error;

  // register db and post inputs
  stq_slice_input u_input (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .running(running),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_index(post_index),
    .post_data(post_data),
    .hold(hold),
    .release_count(release_count),
    .compare_valid(compare_valid),
    .result_valid(result_valid),
    .reinject_valid(reinject_valid),
    .reinject_stream(reinject_stream),
    .reinject_seq(reinject_seq),
    .input_valid(input_valid),
    .input_entry(input_entry),
    .post_entry_valid(post_entry_valid),
    .post_entry_index(post_entry_index),
    .post_entry_data(post_entry_data)
  );

  // match doorbells
  stq_slice_matcher u_matcher (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .running(running),
    .slice_enable(slice_enable),
    .input_valid(input_valid),
    .input_entry(input_entry),
    .compare_valid(compare_valid),
    .compare_doorbell(compare_doorbell),
    .compare_stream(compare_stream),
    .compare_seq(compare_seq),
    .compare_seq_next(compare_seq_next),
    .compare_same_stream(compare_same_stream),
    .result_valid(result_valid),
    .result_setup(result_setup),
    .result_release(result_release),
    .result_park(result_park),
    .result_late(result_late),
    .result_disabled(result_disabled),
    .result_lost(result_lost),
    .result_stream(result_stream),
    .result_seq(result_seq),
    .result_pointer(result_pointer),
    .result_length(result_length),
    .result_first(result_first),
    .result_last(result_last),
    .full_drop(full_drop)
  );

  // park early doorbells
  stq_slice_park u_park (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .input_valid(input_valid),
    .input_doorbell(~input_entry[KIND_BIT]),
    .input_stream(input_entry[STREAM_LSB +: LOCAL_BITS]),
    .input_seq_low(input_entry[SEQ_LSB +: 4]),
    .compare_valid(compare_valid),
    .compare_doorbell(compare_doorbell),
    .compare_stream(compare_stream),
    .compare_seq(compare_seq),
    .compare_seq_next(compare_seq_next),
    .compare_same_stream(compare_same_stream),
    .result_setup(result_setup),
    .result_release(result_release),
    .result_park(result_park),
    .result_stream(result_stream),
    .result_seq(result_seq),
    .hold(hold),
    .full_drop(full_drop),
    .duplicate_drop(duplicate_drop),
    .reinject_valid(reinject_valid),
    .reinject_stream(reinject_stream),
    .reinject_seq(reinject_seq),
    .occupancy(occupancy)
  );

  // read descriptor chains
  stq_slice_read u_read (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .result_release(result_release),
    .result_stream(result_stream),
    .result_seq(result_seq),
    .result_pointer(result_pointer),
    .result_length(result_length),
    .result_first(result_first),
    .result_last(result_last),
    .release_count(release_count),
    .post_entry_valid(post_entry_valid),
    .post_entry_index(post_entry_index),
    .post_entry_data(post_entry_data),
    .post_done(post_done),
    .depart(depart),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_stream(fetch_stream),
    .fetch_seq(fetch_seq)
  );

  // drive the descriptor lane
  stq_slice_output u_output (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_stream(fetch_stream),
    .fetch_seq(fetch_seq),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .depart(depart),
    .track_push(track_push),
    .track_stream(track_stream),
    .track_seq(track_seq),
    .track_full_next(track_full_next)
  );

  // track completions
  stq_slice_track u_track (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .running(running),
    .track_push(track_push),
    .track_stream(track_stream),
    .track_seq(track_seq),
    .track_full_next(track_full_next),
    .cevt_valid(cevt_valid),
    .cevt_ready(cevt_ready),
    .cevt_status(cevt_status),
    .crec_valid(crec_valid),
    .crec_ready(crec_ready),
    .crec_data(crec_data),
    .unexpected_event(unexpected_event)
  );

  // decode ring registers
  stq_slice_regs u_regs (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_bit(reg_write_data[0]),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error),
    .slice_enable(slice_enable),
    .late_drop(result_late),
    .full_drop(full_drop),
    .duplicate_drop(duplicate_drop),
    .lost_drop(result_lost),
    .disabled_drop(result_disabled),
    .unexpected_event(unexpected_event),
    .lost_set(full_drop),
    .lost_clear(result_setup),
    .lost_stream(result_stream),
    .occupancy(occupancy)
  );

  // join the register ring
  stq_ring_node #(
    .STAGE_WORDS(0)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_ready(running),
    .scan_en(scan_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error)
  );

endmodule
