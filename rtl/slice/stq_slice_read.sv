// Slice descriptor read
module stq_slice_read
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic result_release,
  input  logic [LOCAL_BITS-1:0] result_stream,
  input  logic [SEQ_BITS-1:0] result_seq,
  input  logic [INDEX_BITS-1:0] result_pointer,
  input  logic [LENGTH_BITS-1:0] result_length,
  input  logic [INDEX_BITS-1:0] result_first,
  input  logic [INDEX_BITS-1:0] result_last,
  output logic [3:0] release_count,

  input  logic post_entry_valid,
  input  logic [INDEX_BITS-1:0] post_entry_index,
  input  logic [DESC_BITS-1:0] post_entry_data,
  output logic post_done,

  input  logic depart,
  output logic fetch_valid,
  output logic [DESC_BITS-1:0] fetch_data,
  output logic [LOCAL_BITS-1:0] fetch_stream,
  output logic [SEQ_BITS-1:0] fetch_seq
);

  // queue released chains
  logic queue_push;
  logic queue_pop;
  logic [LOCAL_BITS-1:0] head_stream;
  logic [SEQ_BITS-1:0] head_seq;
  logic [INDEX_BITS-1:0] head_pointer;
  logic [LENGTH_BITS-1:0] head_length;
  logic [INDEX_BITS-1:0] head_first;
  logic [INDEX_BITS-1:0] head_last;

  stq_slice_release u_release (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .push(queue_push),
    .push_stream(result_stream),
    .push_seq(result_seq),
    .push_pointer(result_pointer),
    .push_length(result_length),
    .push_first(result_first),
    .push_last(result_last),
    .pop(queue_pop),
    .count(release_count),
    .head_stream(head_stream),
    .head_seq(head_seq),
    .head_pointer(head_pointer),
    .head_length(head_length),
    .head_first(head_first),
    .head_last(head_last)
  );

  // hold the current chain
  logic chain_valid;
  logic [INDEX_BITS-1:0] chain_index;
  logic [LENGTH_BITS-1:0] chain_remaining;
  logic [INDEX_BITS-1:0] chain_first;
  logic [INDEX_BITS-1:0] chain_last;
  logic [LOCAL_BITS-1:0] chain_stream;
  logic [SEQ_BITS-1:0] chain_seq;

  // Take the next descriptor from the current chain, then the queue head, then the matcher
  // result (bypass, only while the queue is empty).
  logic queue_empty;
  logic from_queue;
  logic from_result;
  logic source_valid;
  logic [INDEX_BITS-1:0] source_index;
  logic [LENGTH_BITS-1:0] source_remaining;
  logic [INDEX_BITS-1:0] source_first;
  logic [INDEX_BITS-1:0] source_last;
  logic [LOCAL_BITS-1:0] source_stream;
  logic [SEQ_BITS-1:0] source_seq;

  assign queue_empty = release_count == 4'd0;
  assign from_queue = ~chain_valid & ~queue_empty;
  assign from_result = ~chain_valid & queue_empty & result_release;
  assign source_valid = chain_valid | ~queue_empty | result_release;

  always_comb begin
    if (chain_valid) begin
      source_index = chain_index;
      source_remaining = chain_remaining;
      source_first = chain_first;
      source_last = chain_last;
      source_stream = chain_stream;
      source_seq = chain_seq;
    end else if (!queue_empty) begin
      source_index = head_pointer;
      source_remaining = head_length;
      source_first = head_first;
      source_last = head_last;
      source_stream = head_stream;
      source_seq = head_seq;
    end else begin
      source_index = result_pointer;
      source_remaining = result_length;
      source_first = result_first;
      source_last = result_last;
      source_stream = result_stream;
      source_seq = result_seq;
    end
  end

  // issue with credit and a free bank
  logic [2:0] outstanding;
  logic post_bank;
  logic read_bank;
  logic conflict;
  logic issue;

  assign post_bank = post_entry_index[0];
  assign read_bank = source_index[0];
  assign conflict = post_entry_valid & (post_bank == read_bank);
  assign issue = source_valid & (outstanding < 3'd4) & ~conflict;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, depart};
    end
  end

  // push and pop the queue
  assign queue_pop = issue & from_queue;
  assign queue_push = result_release & ~(issue & from_result);

  // advance the chain, wrapping from last to first
  logic [INDEX_BITS-1:0] step_index;
  logic chain_gated_clk;

  assign step_index = (source_index == source_last) ? source_first : source_index + 9'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      chain_valid <= 1'b0;
    end else if (issue) begin
      chain_valid <= source_remaining != '0;
    end
  end

  stq_clock_gate u_chain_gate (
    .clk(core_clk),
    .enable(issue | core_rst),
    .test_enable(scan_en),
    .gated_clk(chain_gated_clk)
  );

  always_ff @(posedge chain_gated_clk) begin
    chain_index <= step_index;
    chain_remaining <= source_remaining - 8'd1;
    chain_first <= source_first;
    chain_last <= source_last;
    chain_stream <= source_stream;
    chain_seq <= source_seq;
  end

  // access the pool banks, posts first
  logic [DESC_BITS-1:0] pool_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_pool
    logic write;
    logic read;

    assign write = post_entry_valid & (post_bank == 1'(bank));
    assign read = issue & (read_bank == 1'(bank));

    stq_sram_256x128 u_pool (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .enable(write | read),
      .write_enable(write),
      .address(write ? post_entry_index[INDEX_BITS-1:1] : source_index[INDEX_BITS-1:1]),
      .write_data(post_entry_data),
      .read_data(pool_data[bank])
    );
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      post_done <= 1'b0;
    end else begin
      post_done <= post_entry_valid;
    end
  end

  // register the pool read (stage 8)
  logic fetch_bank;
  logic fetch_gated_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  stq_clock_gate u_fetch_gate (
    .clk(core_clk),
    .enable(issue | core_rst),
    .test_enable(scan_en),
    .gated_clk(fetch_gated_clk)
  );

  always_ff @(posedge fetch_gated_clk) begin
    fetch_bank <= read_bank;
    fetch_stream <= source_stream;
    fetch_seq <= source_seq;
  end

  assign fetch_data = fetch_bank ? pool_data[1] : pool_data[0];

  // Check invariants once a reset has been seen, since the state is arbitrary before it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !core_rst) begin
      assert (!(issue & conflict));
      assert (!(issue & (outstanding == 3'd4)));
    end
  end

endmodule
