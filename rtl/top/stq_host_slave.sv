// Host write slave and ingress decode
module stq_host_slave
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic core_ready,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [3:0] s_axi_awid,
  input  logic [15:0] s_axi_awaddr,
  input  logic [7:0] s_axi_awlen,
  input  logic [2:0] s_axi_awsize,
  input  logic [1:0] s_axi_awburst,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0] s_axi_wstrb,

  input  logic [SLICES-1:0] fifo_space,
  input  logic response_taken,

  output logic [SLICES-1:0] lane_valid,
  output logic [SLICES-1:0][63:0] lane_entry,
  output logic [1:0] post_valid,
  output logic [1:0] post_slice,
  output logic [7:0] post_block,
  output logic [255:0] post_data,
  output logic end_valid,
  output logic [3:0] end_id,
  output logic [1:0] end_response,
  output logic [2:0] strobe_errors,
  output logic decode_error,
  output logic burst_error
);

  localparam int AW_ENTRIES = 4;
  localparam int BURSTS = 8;

  logic awready;
  logic wready;

  // Register the AW pins
  logic aw_accept;
  logic aw_in_valid;
  logic aw_in_clock;
  logic [3:0] aw_in_id;
  logic [15:0] aw_in_address;
  logic [7:0] aw_in_length;
  logic [2:0] aw_in_size;
  logic [1:0] aw_in_burst;

  assign aw_accept = s_axi_awvalid & awready;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_in_valid <= 1'b0;
    end else begin
      aw_in_valid <= aw_accept;
    end
  end

  stq_clock_gate u_aw_in_gate (
    .clk(clk),
    .enable(aw_accept | rst),
    .test_enable(scan_en),
    .gated_clk(aw_in_clock)
  );

  always_ff @(posedge aw_in_clock) begin
    if (rst) begin
      aw_in_id <= '0;
      aw_in_address <= '0;
      aw_in_length <= '0;
      aw_in_size <= '0;
      aw_in_burst <= '0;
    end else begin
      aw_in_id <= s_axi_awid;
      aw_in_address <= s_axi_awaddr;
      aw_in_length <= s_axi_awlen;
      aw_in_size <= s_axi_awsize;
      aw_in_burst <= s_axi_awburst;
    end
  end

  // Register the W pins
  logic w_accept;
  logic w_in_valid;
  logic w_in_clock;
  logic [255:0] w_in_data;
  logic [31:0] w_in_strobe;

  assign w_accept = s_axi_wvalid & wready;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_in_valid <= 1'b0;
    end else begin
      w_in_valid <= w_accept;
    end
  end

  stq_clock_gate u_w_in_gate (
    .clk(clk),
    .enable(w_accept | rst),
    .test_enable(scan_en),
    .gated_clk(w_in_clock)
  );

  always_ff @(posedge w_in_clock) begin
    if (rst) begin
      w_in_data <= '0;
      w_in_strobe <= '0;
    end else begin
      w_in_data <= s_axi_wdata;
      w_in_strobe <= s_axi_wstrb;
    end
  end

  // Queue AW requests
  logic [AW_ENTRIES-1:0][3:0] queue_id;
  logic [AW_ENTRIES-1:0][15:0] queue_address;
  logic [AW_ENTRIES-1:0][7:0] queue_length;
  logic [AW_ENTRIES-1:0][2:0] queue_size;
  logic [AW_ENTRIES-1:0] queue_supported;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic queue_pop;
  logic aw_in_supported;

  // Only INCR bursts no wider than the data bus are decoded.
  assign aw_in_supported = (aw_in_burst == 2'b01) & (aw_in_size <= 3'd5);

  for (genvar entry = 0; entry < AW_ENTRIES; entry++) begin : g_queue
    logic entry_clock;
    logic entry_load;
    logic [3:0] entry_id;
    logic [15:0] entry_address;
    logic [7:0] entry_length;
    logic [2:0] entry_size;
    logic entry_supported;

    assign entry_load = aw_in_valid & (queue_tail == 2'(entry));

    stq_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry_id <= '0;
        entry_address <= '0;
        entry_length <= '0;
        entry_size <= '0;
        entry_supported <= 1'b0;
      end else begin
        entry_id <= aw_in_id;
        entry_address <= aw_in_address;
        entry_length <= aw_in_length;
        entry_size <= aw_in_size;
        entry_supported <= aw_in_supported;
      end
    end

    assign queue_id[entry] = entry_id;
    assign queue_address[entry] = entry_address;
    assign queue_length[entry] = entry_length;
    assign queue_size[entry] = entry_size;
    assign queue_supported[entry] = entry_supported;
  end

  assign queue_count_next = queue_count + 3'(aw_in_valid) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(aw_in_valid);
      queue_count <= queue_count_next;
    end
  end

  // Track the current burst
  logic burst_valid;
  logic [3:0] burst_id;
  logic [15:0] burst_address;
  logic [2:0] burst_size;
  logic burst_supported;
  logic [7:0] burst_remaining;
  logic burst_decode_error;
  logic burst_slave_error;
  logic burst_last;
  logic burst_free;
  logic [15:0] step;
  logic [15:0] aligned_address;

  assign burst_last = (burst_remaining == 8'd0);
  assign burst_free = ~burst_valid | (w_in_valid & burst_last);
  assign queue_pop = burst_free & (queue_count != 3'd0);

  // Step the beat address by the transfer size
  assign step = 16'd1 << burst_size;
  assign aligned_address = burst_address & ~(step - 16'd1);

  // Decode the beat in the input register
  logic stream_window;
  logic pool_window;
  logic unmapped;
  logic [SLICES-1:0] lane_full;
  logic [SLICES-1:0] lane_empty;
  logic [SLICES-1:0] lane_use;
  logic [SLICES-1:0] lane_bad;
  logic [1:0] half_full;
  logic [1:0] half_empty;
  logic [1:0] half_use;
  logic [1:0] half_bad;
  logic beat_slave_error;
  logic any_decode_error;
  logic any_slave_error;
  logic [2:0] beat_strobe_errors;
  logic two_posts;

  assign stream_window = burst_supported & (burst_address[15:14] == 2'b00);
  assign pool_window = burst_supported & burst_address[15];
  assign unmapped = (burst_address[15:14] == 2'b01);

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane_check
    assign lane_full[lane] = &w_in_strobe[8*lane +: 8];
    assign lane_empty[lane] = ~|w_in_strobe[8*lane +: 8];
  end

  for (genvar half = 0; half < 2; half++) begin : g_half_check
    assign half_full[half] = &w_in_strobe[16*half +: 16];
    assign half_empty[half] = ~|w_in_strobe[16*half +: 16];
  end

  assign lane_use = {SLICES{stream_window}} & lane_full;
  assign lane_bad = {SLICES{stream_window}} & ~lane_full & ~lane_empty;
  assign half_use = {2{pool_window}} & half_full;
  assign half_bad = {2{pool_window}} & ~half_full & ~half_empty;

  assign beat_slave_error = (|lane_bad) | (|half_bad) | ~burst_supported;
  assign any_decode_error = burst_decode_error | unmapped;
  assign any_slave_error = burst_slave_error | beat_slave_error;
  assign beat_strobe_errors = 3'(lane_bad[0]) + 3'(lane_bad[1]) + 3'(lane_bad[2]) + 3'(lane_bad[3]) + 3'(half_bad[0]) + 3'(half_bad[1]);
  assign two_posts = w_in_valid & (&half_use);

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
      burst_id <= '0;
      burst_address <= '0;
      burst_size <= '0;
      burst_supported <= 1'b0;
      burst_remaining <= '0;
      burst_decode_error <= 1'b0;
      burst_slave_error <= 1'b0;
    end else if (queue_pop) begin
      burst_valid <= 1'b1;
      burst_id <= queue_id[queue_head];
      burst_address <= queue_address[queue_head];
      burst_size <= queue_size[queue_head];
      burst_supported <= queue_supported[queue_head];
      burst_remaining <= queue_length[queue_head];
      burst_decode_error <= 1'b0;
      burst_slave_error <= 1'b0;
    end else if (w_in_valid) begin
      burst_valid <= ~burst_last;
      if (burst_supported) begin
        burst_address <= aligned_address + step;
      end
      burst_remaining <= burst_remaining - 8'd1;
      burst_decode_error <= any_decode_error;
      burst_slave_error <= any_slave_error;
    end
  end

  // Load the decode register, control
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      post_valid <= '0;
      end_valid <= 1'b0;
      strobe_errors <= '0;
      decode_error <= 1'b0;
      burst_error <= 1'b0;
    end else begin
      lane_valid <= {SLICES{w_in_valid}} & lane_use;
      post_valid <= {2{w_in_valid}} & half_use;
      end_valid <= w_in_valid & burst_last;
      strobe_errors <= w_in_valid ? beat_strobe_errors : 3'd0;
      decode_error <= w_in_valid & unmapped;
      burst_error <= w_in_valid & burst_last & ~burst_supported;
    end
  end

  // Load the decode register, payload
  logic decode_load;
  logic decode_clock;
  logic data_load;
  logic data_clock;
  logic [255:0] decode_data;
  logic [9:0] decode_address;

  assign decode_load = w_in_valid;
  assign data_load = w_in_valid & ((|lane_use) | (|half_use));

  stq_clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_load | rst),
    .test_enable(scan_en),
    .gated_clk(decode_clock)
  );

  stq_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load | rst),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge decode_clock) begin
    if (rst) begin
      decode_address <= '0;
      end_id <= '0;
      end_response <= RESP_OKAY;
    end else begin
      decode_address <= burst_address[14:5];
      end_id <= burst_id;
      if (any_decode_error) begin
        end_response <= RESP_DECERR;
      end else if (any_slave_error) begin
        end_response <= RESP_SLVERR;
      end else begin
        end_response <= RESP_OKAY;
      end
    end
  end

  always_ff @(posedge data_clock) begin
    if (rst) begin
      decode_data <= '0;
    end else begin
      decode_data <= w_in_data;
    end
  end

  // Build doorbell FIFO entries
  logic entry_kind;

  assign entry_kind = decode_address[8];

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_entry
    logic [SETUP_BITS-1:0] word;

    assign word = entry_kind ? decode_data[64*lane +: SETUP_BITS] : SETUP_BITS'(decode_data[64*lane +: SEQ_BITS]);
    assign lane_entry[lane] = {entry_kind, decode_address[7:0], 4'b0000, word};
  end

  assign post_slice = decode_address[9:8];
  assign post_block = decode_address[7:0];
  assign post_data = decode_data;

  // Count W beats covered by accepted AW
  logic [11:0] beats;
  logic [11:0] beats_next;
  logic [11:0] beats_added;
  logic [3:1] beats_at_least;
  logic [1:0] beats_needed;
  logic beats_ok;

  assign beats_added = aw_in_valid ? (12'(aw_in_length) + 12'd1) : 12'd0;
  assign beats_next = beats + beats_added - 12'(w_in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      beats <= '0;
      beats_at_least <= '0;
    end else begin
      beats <= beats_next;
      beats_at_least[1] <= (beats_next >= 12'd1);
      beats_at_least[2] <= (beats_next >= 12'd2);
      beats_at_least[3] <= (beats_next >= 12'd3);
    end
  end

  // A beat accepted now needs its AW counted, beside the beats in the input
  // register and at the pins. An AW in the pin register counts for at least one beat.
  assign beats_needed = 2'd1 + 2'(w_in_valid) + 2'(wready) - 2'(aw_in_valid);

  assign beats_ok = (beats_needed == 2'd0) | ((beats_needed == 2'd1) & beats_at_least[1]) | ((beats_needed == 2'd2) & beats_at_least[2]) | ((beats_needed == 2'd3) & beats_at_least[3]);

  // Count bursts between AW and the response queue
  logic [3:0] bursts;
  logic [3:0] bursts_next;

  assign bursts_next = bursts + 4'(aw_in_valid) - 4'(response_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      bursts <= '0;
    end else begin
      bursts <= bursts_next;
    end
  end

  // Register the readies
  logic awready_next;
  logic wready_next;

  assign awready_next = core_ready & (bursts_next + 4'(awready) <= 4'(BURSTS - 1)) & (queue_count_next + 3'(awready) <= 3'(AW_ENTRIES - 1));
  assign wready_next = core_ready & beats_ok & (&fifo_space) & ~two_posts;

  always_ff @(posedge clk) begin
    if (rst) begin
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      awready <= awready_next;
      wready <= wready_next;
    end
  end

  assign s_axi_awready = awready;
  assign s_axi_wready = wready;

endmodule
