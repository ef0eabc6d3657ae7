// Mollendo-STQ top
module stq_top
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic [SCAN_BITS-1:0] scan_in,
  output logic [SCAN_BITS-1:0] scan_out,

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
  input  logic s_axi_wlast,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [3:0] s_axi_bid,
  output logic [1:0] s_axi_bresp,

  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [63:0] m_axi_awaddr,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [127:0] m_axi_wdata,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [1:0] m_axi_bresp,

  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  output logic desc0_valid,
  input  logic desc0_ready,
  output logic [DESC_BITS-1:0] desc0_data,
  output logic desc1_valid,
  input  logic desc1_ready,
  output logic [DESC_BITS-1:0] desc1_data,
  output logic desc2_valid,
  input  logic desc2_ready,
  output logic [DESC_BITS-1:0] desc2_data,
  output logic desc3_valid,
  input  logic desc3_ready,
  output logic [DESC_BITS-1:0] desc3_data,

  input  logic cevt_valid,
  output logic cevt_ready,
  input  logic [63:0] cevt_data
);

  // Synchronize the resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_rst;
  logic ring_rst;

  stq_sync_reset u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n(core_rst_sync_n)
  );

  stq_sync_reset u_ring_reset (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n(ring_rst_sync_n)
  );

  assign core_rst = ~core_rst_sync_n;
  assign ring_rst = ~ring_rst_sync_n;

  // Register each slice's resets
  // Each copy is kept apart, because it is placed beside its own slice.
  logic [SLICES-1:0] slice_core_rst_n;
  logic [SLICES-1:0] slice_ring_rst_n;

  for (genvar index = 0; index < SLICES; index++) begin : g_slice_reset
    (* keep *) logic core_copy;
    (* keep *) logic ring_copy;

    always_ff @(posedge core_clk) begin
      core_copy <= core_rst_sync_n;
    end

    always_ff @(posedge ring_clk) begin
      ring_copy <= ring_rst_sync_n;
    end

    assign slice_core_rst_n[index] = core_copy;
    assign slice_ring_rst_n[index] = ring_copy;
  end

  // Connect the slice ports
  logic [SLICES-1:0] db_valid;
  logic [SLICES-1:0] db_ready;
  logic [SLICES-1:0][63:0] db_data;
  logic [SLICES-1:0] post_valid;
  logic [SLICES-1:0] post_ready;
  logic [INDEX_BITS-1:0] post_index;
  logic [DESC_BITS-1:0] post_data;
  logic [SLICES-1:0] post_done;
  logic [SLICES-1:0] crec_valid;
  logic [SLICES-1:0] crec_ready;
  logic [SLICES-1:0][CREC_BITS-1:0] crec_data;
  logic [SLICES:0][RING_BITS-1:0] ring;
  logic [SLICES-1:0] slice_desc_valid;
  logic [SLICES-1:0] slice_desc_ready;
  logic [SLICES-1:0][DESC_BITS-1:0] slice_desc_data;
  logic [SLICES-1:0] event_valid;
  logic [SLICES-1:0] event_ready;
  logic [STATUS_BITS-1:0] event_status;

  // Wait until every slice has finished its counter walk
  logic [SLICES-1:0] walk_done;
  logic core_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      walk_done <= '0;
      core_ready <= 1'b0;
    end else begin
      walk_done <= walk_done | db_ready;
      core_ready <= &walk_done;
    end
  end

  // Decode host writes
  logic [SLICES-1:0] fifo_space;
  logic response_taken;
  logic [SLICES-1:0] lane_valid;
  logic [SLICES-1:0][63:0] lane_entry;
  logic [1:0] decode_post_valid;
  logic [1:0] decode_post_slice;
  logic [7:0] decode_post_block;
  logic [255:0] decode_post_data;
  logic end_valid;
  logic [3:0] end_id;
  logic [1:0] end_response;
  logic [2:0] strobe_errors;
  logic decode_error;
  logic burst_error;

  stq_host_slave u_host_slave (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awid(s_axi_awid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awlen(s_axi_awlen),
    .s_axi_awsize(s_axi_awsize),
    .s_axi_awburst(s_axi_awburst),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .fifo_space(fifo_space),
    .response_taken(response_taken),
    .lane_valid(lane_valid),
    .lane_entry(lane_entry),
    .post_valid(decode_post_valid),
    .post_slice(decode_post_slice),
    .post_block(decode_post_block),
    .post_data(decode_post_data),
    .end_valid(end_valid),
    .end_id(end_id),
    .end_response(end_response),
    .strobe_errors(strobe_errors),
    .decode_error(decode_error),
    .burst_error(burst_error)
  );

  // Buffer doorbells beside each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo
    stq_skid_fifo u_fifo (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .in_valid(lane_valid[slice]),
      .in_data(lane_entry[slice]),
      .space(fifo_space[slice]),
      .db_valid(db_valid[slice]),
      .db_ready(db_ready[slice]),
      .db_data(db_data[slice])
    );
  end

  // Serialize descriptor posts
  stq_post_serializer u_post_serializer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(decode_post_valid),
    .in_slice(decode_post_slice),
    .in_block(decode_post_block),
    .in_data(decode_post_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_index(post_index),
    .post_data(post_data)
  );

  // Return write responses
  stq_write_response u_write_response (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .end_valid(end_valid),
    .end_id(end_id),
    .end_response(end_response),
    .post_valid(decode_post_valid),
    .post_slice(decode_post_slice),
    .post_done(post_done),
    .response_taken(response_taken),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp)
  );

  // Steer completion events
  stq_event_steer u_event_steer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .cevt_valid(cevt_valid),
    .cevt_ready(cevt_ready),
    .cevt_data(cevt_data[STATUS_BITS+1:0]),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_status(event_status)
  );

  // Write completion flags
  logic [63:0] flag_base;
  logic [63:14] flag_base_high_plus_one;
  logic flag_error;

  stq_completion_engine u_completion_engine (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .crec_valid(crec_valid),
    .crec_ready(crec_ready),
    .crec_data(crec_data),
    .flag_base(flag_base),
    .flag_base_high_plus_one(flag_base_high_plus_one),
    .flag_error(flag_error),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp)
  );

  // Attach the register ring node, hop 0
  logic reg_request;
  logic reg_write;
  logic [RING_ADDRESS_BITS-1:0] reg_address;
  logic [63:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic reg_error;

  stq_ring_node #(
    .STAGE_WORDS(3)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in(ring_in),
    .ring_out(ring[0]),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error)
  );

  stq_top_registers u_registers (
    .clk(core_clk),
    .rst(core_rst),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error),
    .strobe_errors(strobe_errors),
    .decode_error(decode_error),
    .burst_error(burst_error),
    .flag_error(flag_error),
    .flag_base(flag_base),
    .flag_base_high_plus_one(flag_base_high_plus_one)
  );

  // Place the slices, north to south
  stq_slice u_slice0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(slice_core_rst_n[0]),
    .ring_rst_n(slice_ring_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: SLICE_CHAINS]),
    .scan_out(scan_out[0 +: SLICE_CHAINS]),
    .db_valid(db_valid[0]),
    .db_ready(db_ready[0]),
    .db_data(db_data[0]),
    .post_valid(post_valid[0]),
    .post_ready(post_ready[0]),
    .post_index(post_index),
    .post_data(post_data),
    .post_done(post_done[0]),
    .crec_valid(crec_valid[0]),
    .crec_ready(crec_ready[0]),
    .crec_data(crec_data[0]),
    .ring_in(ring[0]),
    .ring_out(ring[1]),
    .desc_valid(slice_desc_valid[0]),
    .desc_ready(slice_desc_ready[0]),
    .desc_data(slice_desc_data[0]),
    .cevt_valid(event_valid[0]),
    .cevt_ready(event_ready[0]),
    .cevt_status(event_status)
  );

  stq_slice u_slice1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(slice_core_rst_n[1]),
    .ring_rst_n(slice_ring_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS +: SLICE_CHAINS]),
    .db_valid(db_valid[1]),
    .db_ready(db_ready[1]),
    .db_data(db_data[1]),
    .post_valid(post_valid[1]),
    .post_ready(post_ready[1]),
    .post_index(post_index),
    .post_data(post_data),
    .post_done(post_done[1]),
    .crec_valid(crec_valid[1]),
    .crec_ready(crec_ready[1]),
    .crec_data(crec_data[1]),
    .ring_in(ring[1]),
    .ring_out(ring[2]),
    .desc_valid(slice_desc_valid[1]),
    .desc_ready(slice_desc_ready[1]),
    .desc_data(slice_desc_data[1]),
    .cevt_valid(event_valid[1]),
    .cevt_ready(event_ready[1]),
    .cevt_status(event_status)
  );

  stq_slice u_slice2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(slice_core_rst_n[2]),
    .ring_rst_n(slice_ring_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .db_valid(db_valid[2]),
    .db_ready(db_ready[2]),
    .db_data(db_data[2]),
    .post_valid(post_valid[2]),
    .post_ready(post_ready[2]),
    .post_index(post_index),
    .post_data(post_data),
    .post_done(post_done[2]),
    .crec_valid(crec_valid[2]),
    .crec_ready(crec_ready[2]),
    .crec_data(crec_data[2]),
    .ring_in(ring[2]),
    .ring_out(ring[3]),
    .desc_valid(slice_desc_valid[2]),
    .desc_ready(slice_desc_ready[2]),
    .desc_data(slice_desc_data[2]),
    .cevt_valid(event_valid[2]),
    .cevt_ready(event_ready[2]),
    .cevt_status(event_status)
  );

  stq_slice u_slice3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(slice_core_rst_n[3]),
    .ring_rst_n(slice_ring_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .db_valid(db_valid[3]),
    .db_ready(db_ready[3]),
    .db_data(db_data[3]),
    .post_valid(post_valid[3]),
    .post_ready(post_ready[3]),
    .post_index(post_index),
    .post_data(post_data),
    .post_done(post_done[3]),
    .crec_valid(crec_valid[3]),
    .crec_ready(crec_ready[3]),
    .crec_data(crec_data[3]),
    .ring_in(ring[3]),
    .ring_out(ring[4]),
    .desc_valid(slice_desc_valid[3]),
    .desc_ready(slice_desc_ready[3]),
    .desc_data(slice_desc_data[3]),
    .cevt_valid(event_valid[3]),
    .cevt_ready(event_ready[3]),
    .cevt_status(event_status)
  );

  assign ring_out = ring[SLICES];

  // Retime the descriptor lanes at the east pins
  logic [SLICES-1:0] desc_valid;
  logic [SLICES-1:0] desc_ready;
  logic [SLICES-1:0][DESC_BITS-1:0] desc_data;

  assign desc_ready = {desc3_ready, desc2_ready, desc1_ready, desc0_ready};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_egress
    stq_egress_lane u_lane (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .in_valid(slice_desc_valid[slice]),
      .in_ready(slice_desc_ready[slice]),
      .in_data(slice_desc_data[slice]),
      .out_valid(desc_valid[slice]),
      .out_ready(desc_ready[slice]),
      .out_data(desc_data[slice])
    );
  end

  assign desc0_valid = desc_valid[0];
  assign desc1_valid = desc_valid[1];
  assign desc2_valid = desc_valid[2];
  assign desc3_valid = desc_valid[3];
  assign desc0_data = desc_data[0];
  assign desc1_data = desc_data[1];
  assign desc2_data = desc_data[2];
  assign desc3_data = desc_data[3];

  // Tie the top chains, which are stitched after placement
  assign scan_out[SCAN_BITS-1:SLICES*SLICE_CHAINS] = '0;

  // Leave WLAST, the reserved event bits and the top scan inputs unread.
  // The burst length comes from AWLEN.
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_wlast, cevt_data[63:STATUS_BITS+2], scan_in[SCAN_BITS-1:SLICES*SLICE_CHAINS]};

endmodule
