// Slice input stage
module stq_slice_input
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic running,

  input  logic db_valid,
  output logic db_ready,
  input  logic [63:0] db_data,

  input  logic post_valid,
  output logic post_ready,
  input  logic [INDEX_BITS-1:0] post_index,
  input  logic [DESC_BITS-1:0] post_data,

  input  logic hold,
  input  logic [3:0] release_count,
  input  logic compare_valid,
  input  logic result_valid,

  input  logic reinject_valid,
  input  logic [LOCAL_BITS-1:0] reinject_stream,
  input  logic [SEQ_BITS-1:0] reinject_seq,

  output logic input_valid,
  output logic [63:0] input_entry,

  output logic post_entry_valid,
  output logic [INDEX_BITS-1:0] post_entry_index,
  output logic [DESC_BITS-1:0] post_entry_data
);

  logic db_accept;
  logic skid_valid;
  logic [63:0] skid_entry;
  logic replay_valid;
  logic [LOCAL_BITS-1:0] replay_stream;
  logic [SEQ_BITS-1:0] replay_seq;
  logic [63:0] replay_entry;

  assign db_accept = db_valid & db_ready;

  // Admit an entry only while the release queue has room for everything in the matcher,
  // so a release at the result stage never has to wait.
  logic [4:0] in_flight;
  logic credit;
  logic replay_go;
  logic fifo_go;

  assign in_flight = {1'b0, release_count}
                   + {4'd0, input_valid}
                   + {4'd0, compare_valid}
                   + {4'd0, result_valid};
  assign credit = in_flight < 5'(RELEASE_ENTRIES);
  assign replay_go = replay_valid & credit;
  assign fifo_go = running & credit & ~hold & ~replay_valid & (skid_valid | db_accept);

  // load the input register (stage 5)
  logic input_gated_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= replay_go | fifo_go;
    end
  end

  stq_clock_gate u_input_gate (
    .clk(core_clk),
    .enable(replay_valid | skid_valid | db_accept | core_rst),
    .test_enable(scan_en),
    .gated_clk(input_gated_clk)
  );

  always_comb begin
    replay_entry = '0;
    replay_entry[STREAM_LSB +: LOCAL_BITS] = replay_stream;
    replay_entry[SEQ_LSB +: SEQ_BITS] = replay_seq;
  end

  always_ff @(posedge input_gated_clk) begin
    if (replay_valid) begin
      input_entry <= replay_entry;
    end else if (skid_valid) begin
      input_entry <= skid_entry;
    end else begin
      input_entry <= db_data;
    end
  end

  // catch one entry behind the registered ready
  logic skid_gated_clk;
  logic skid_next;

  assign skid_next = (skid_valid | db_accept) & ~fifo_go;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skid_valid <= 1'b0;
      db_ready <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      db_ready <= running & ~skid_next;
    end
  end

  stq_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(db_accept | core_rst),
    .test_enable(scan_en),
    .gated_clk(skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_entry <= db_data;
  end

  // Hold a re-injected doorbell here until the release queue has room for it. Admission from
  // the FIFO stays closed meanwhile, so it follows its predecessor directly.
  logic replay_gated_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= reinject_valid | (replay_valid & ~replay_go);
    end
  end

  stq_clock_gate u_replay_gate (
    .clk(core_clk),
    .enable(reinject_valid | core_rst),
    .test_enable(scan_en),
    .gated_clk(replay_gated_clk)
  );

  always_ff @(posedge replay_gated_clk) begin
    replay_stream <= reinject_stream;
    replay_seq <= reinject_seq;
  end

  // register posts
  logic post_accept;
  logic post_gated_clk;

  assign post_accept = post_valid & post_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      post_ready <= 1'b0;
      post_entry_valid <= 1'b0;
    end else begin
      post_ready <= running;
      post_entry_valid <= post_accept;
    end
  end

  stq_clock_gate u_post_gate (
    .clk(core_clk),
    .enable(post_accept | core_rst),
    .test_enable(scan_en),
    .gated_clk(post_gated_clk)
  );

  always_ff @(posedge post_gated_clk) begin
    post_entry_index <= post_index;
    post_entry_data <= post_data;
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
      assert (!(reinject_valid & replay_valid));
      assert (!(db_accept & skid_valid));
    end
  end

endmodule
