// Host write responses
module stq_write_response
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic end_valid,
  input  logic [3:0] end_id,
  input  logic [1:0] end_response,
  input  logic [1:0] post_valid,
  input  logic [1:0] post_slice,
  input  logic [SLICES-1:0] post_done,
  output logic response_taken,

  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [3:0] s_axi_bid,
  output logic [1:0] s_axi_bresp
);

  localparam int ENTRIES = 8;
  localparam int MARK_BITS = 5;

  // Count posts decoded and written per slice, modulo 32. The two counts stay
  // within a few of each other, because a post is written a few cycles after decode.
  logic [SLICES-1:0][MARK_BITS-1:0] issued;
  logic [SLICES-1:0][MARK_BITS-1:0] issued_next;
  logic [SLICES-1:0][MARK_BITS-1:0] done;
  logic [MARK_BITS-1:0] beat_posts;

  assign beat_posts = MARK_BITS'(post_valid[0]) + MARK_BITS'(post_valid[1]);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_count
    assign issued_next[slice] = issued[slice] + ((post_slice == 2'(slice)) ? beat_posts : '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        issued[slice] <= '0;
        done[slice] <= '0;
      end else begin
        issued[slice] <= issued_next[slice];
        done[slice] <= done[slice] + MARK_BITS'(post_done[slice]);
      end
    end
  end

  // Queue responses, each marked with the post counts its B waits for
  logic [ENTRIES-1:0][3:0] queue_id;
  logic [ENTRIES-1:0][1:0] queue_response;
  logic [ENTRIES-1:0][SLICES-1:0][MARK_BITS-1:0] queue_mark;
  logic [3:0] write_pointer;
  logic [3:0] check_pointer;
  logic [3:0] read_pointer;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_queue
    logic entry_load;
    logic entry_clock;
    logic [3:0] entry_id;
    logic [1:0] entry_response;
    logic [SLICES-1:0][MARK_BITS-1:0] entry_mark;

    assign entry_load = end_valid & (write_pointer[2:0] == 3'(entry));

    stq_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry_id <= '0;
        entry_response <= RESP_OKAY;
        entry_mark <= '0;
      end else begin
        entry_id <= end_id;
        entry_response <= end_response;
        entry_mark <= issued_next;
      end
    end

    assign queue_id[entry] = entry_id;
    assign queue_response[entry] = entry_response;
    assign queue_mark[entry] = entry_mark;
  end

  // Check the oldest entry whose posts are not yet known to be written
  logic check_pending;
  logic [SLICES-1:0] slice_written;
  logic check_advance;
  logic [SLICES-1:0][MARK_BITS-1:0] check_mark;

  assign check_pending = (check_pointer != write_pointer);
  assign check_mark = queue_mark[check_pointer[2:0]];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    logic [MARK_BITS-1:0] distance;

    assign distance = done[slice] - check_mark[slice];
    assign slice_written[slice] = ~distance[MARK_BITS-1];
  end

  assign check_advance = check_pending & (&slice_written);

  // Load the B register
  logic b_valid;
  logic b_free;
  logic b_load;
  logic b_clock;

  assign b_free = ~b_valid | s_axi_bready;
  assign b_load = b_free & ((read_pointer != check_pointer) | check_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      check_pointer <= '0;
      read_pointer <= '0;
      b_valid <= 1'b0;
      response_taken <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(end_valid);
      check_pointer <= check_pointer + 4'(check_advance);
      read_pointer <= read_pointer + 4'(b_load);
      b_valid <= (b_valid & ~s_axi_bready) | b_load;
      response_taken <= b_load;
    end
  end

  stq_clock_gate u_b_gate (
    .clk(clk),
    .enable(b_load | rst),
    .test_enable(scan_en),
    .gated_clk(b_clock)
  );

  always_ff @(posedge b_clock) begin
    if (rst) begin
      s_axi_bid <= '0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      s_axi_bid <= queue_id[read_pointer[2:0]];
      s_axi_bresp <= queue_response[read_pointer[2:0]];
    end
  end

  assign s_axi_bvalid = b_valid;

endmodule
