// Register ring node
module stq_ring_node #(
  parameter int STAGE_WORDS = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_ready,
  // verilator lint_off UNUSEDSIGNAL
  // The node has no clock gate, so the scan enable is not read.
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_request,
  output logic        reg_write,
  output logic [8:0]  reg_address,
  output logic [63:0] reg_write_data,
  input  logic [15:0] reg_read_data,
  input  logic        reg_error
);

  localparam logic [15:0] RING_IDLE = stq_pkg::RING_IDLE;
  localparam logic [15:0] RING_BUSY = stq_pkg::RING_BUSY;
  localparam int HEADER_BIT = stq_pkg::RING_HEADER_BIT;
  localparam int DONE_BIT = stq_pkg::RING_DONE_BIT;
  localparam int HOP_LSB = stq_pkg::RING_HOP_LSB;
  localparam int ADDRESS_BITS = stq_pkg::RING_ADDRESS_BITS;

  localparam logic [2:0] STATE_PASS = 3'd0;
  localparam logic [2:0] STATE_TAKE = 3'd1;
  localparam logic [2:0] STATE_OPEN = 3'd2;
  localparam logic [2:0] STATE_REQUEST = 3'd3;
  localparam logic [2:0] STATE_DATA = 3'd4;

  // Ring-domain state
  logic [2:0] state;
  logic seen_idle;
  logic data_next;
  logic request;
  logic access_write;
  logic [ADDRESS_BITS-1:0] access_address;
  logic [15:0] access_data;
  logic [15:0] ring_next;

  // Core-domain state
  logic request_core;
  logic ring_rst_core;
  logic take_core;
  logic acknowledge;
  logic [15:0] read_hold;
  logic read_error_hold;

  // Synchronize core signals into the ring domain
  logic core_ready_ring;
  logic acknowledge_ring;

  stq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_ready_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(core_ready),
    .sync_out(core_ready_ring)
  );

  // Reset to 1 so that after a ring reset no request is raised before a
  // real low acknowledge has come through both stages.
  stq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(acknowledge),
    .sync_out(acknowledge_ring)
  );

  // Classify the incoming word
  logic header_in;
  logic pending_in;
  logic local_in;

  assign header_in = seen_idle && !data_next && ring_in[HEADER_BIT];
  assign pending_in = header_in && !ring_in[DONE_BIT];
  assign local_in = pending_in && (ring_in[HOP_LSB +: 3] == 3'd0);

  // Staging registers
  localparam int WRITE_BITS = 16 * (STAGE_WORDS + 1);

  logic staged;
  logic [WRITE_BITS-1:0] write_data;

  if (STAGE_WORDS > 0) begin : g_stage
    logic [15:0] stage [STAGE_WORDS];
    logic commit;

    assign staged = access_write && (access_address < ADDRESS_BITS'(STAGE_WORDS));
    assign commit = access_address == ADDRESS_BITS'(STAGE_WORDS);

    always_ff @(posedge ring_clk) begin
      for (int word = 0; word < STAGE_WORDS; word++) begin
        if (ring_rst) begin
          stage[word] <= '0;
        end else if (state == STATE_TAKE && staged && access_address == ADDRESS_BITS'(word)) begin
          stage[word] <= ring_in;
        end
      end
    end

    // Place the staged words below the committing word
    always_comb begin
      write_data = WRITE_BITS'(access_data);
      if (commit) begin
        write_data[WRITE_BITS-1 -: 16] = access_data;
        for (int word = 0; word < STAGE_WORDS; word++) begin
          write_data[16 * word +: 16] = stage[word];
        end
      end
    end
  end else begin : g_no_stage
    assign staged = 1'b0;
    assign write_data = access_data;
  end

  // Decide how an access ends
  logic finish;
  logic finish_error;

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    case (state)
      STATE_TAKE: begin
        finish = staged || !core_ready_ring;
        finish_error = !staged && !core_ready_ring;
      end
      STATE_OPEN: begin
        finish = !core_ready_ring;
        finish_error = 1'b1;
      end
      STATE_REQUEST: begin
        finish = !core_ready_ring || acknowledge_ring;
        finish_error = !core_ready_ring || read_error_hold;
      end
      default: begin
        finish = 1'b0;
        finish_error = 1'b0;
      end
    endcase
  end

  // Step the ring-side access
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= STATE_PASS;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_PASS: begin
          if (local_in) begin
            state <= STATE_TAKE;
          end
        end
        STATE_TAKE: begin
          if (finish) begin
            state <= STATE_DATA;
          end else begin
            state <= STATE_OPEN;
          end
        end
        STATE_OPEN: begin
          if (finish) begin
            state <= STATE_DATA;
          end else if (!acknowledge_ring) begin
            state <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (finish) begin
            state <= STATE_DATA;
            request <= 1'b0;
          end
        end
        default: begin
          state <= STATE_PASS;
        end
      endcase
    end
  end

  // Track the word alignment
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      seen_idle <= 1'b0;
      data_next <= 1'b0;
    end else begin
      if (ring_in == RING_IDLE) begin
        seen_idle <= 1'b1;
      end
      data_next <= state == STATE_PASS && header_in && !local_in;
    end
  end

  // Hold the access payload
  always_ff @(posedge ring_clk) begin
    if (state == STATE_PASS && local_in) begin
      access_write <= ring_in[stq_pkg::RING_WRITE_BIT];
      access_address <= ring_in[ADDRESS_BITS-1:0];
    end
  end

  // Reads return zero unless the core answers without error.
  always_ff @(posedge ring_clk) begin
    if (state == STATE_TAKE) begin
      access_data <= access_write ? ring_in : 16'h0000;
    end else if (state == STATE_REQUEST && core_ready_ring && acknowledge_ring && !access_write) begin
      access_data <= read_error_hold ? 16'h0000 : read_hold;
    end
  end

  // Select the outgoing word
  always_comb begin
    ring_next = RING_IDLE;
    case (state)
      STATE_PASS: begin
        if (local_in) begin
          ring_next = RING_IDLE;
        end else if (pending_in) begin
          ring_next = ring_in;
          ring_next[HOP_LSB +: 3] = ring_in[HOP_LSB +: 3] - 3'd1;
        end else begin
          ring_next = ring_in;
        end
      end
      STATE_DATA: begin
        ring_next = access_data;
      end
      default: begin
        if (finish) begin
          ring_next = {1'b1, access_write, 1'b1, finish_error, 3'd0, access_address};
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out <= RING_BUSY;
    end else begin
      ring_out <= ring_next;
    end
  end

  // Synchronize ring signals into the core domain
  stq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .async_in(request),
    .sync_out(request_core)
  );

  // A reset value of 0 is safe, because core reset also clears the request
  // synchronizer, so no request is taken before this one holds real samples.
  stq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ring_rst_sync (
    .clk(core_clk),
    .rst(core_rst),
    .async_in(ring_rst),
    .sync_out(ring_rst_core)
  );

  // Take a new request
  assign take_core = request_core && !acknowledge && !reg_request && core_ready && !ring_rst_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_request <= 1'b0;
    end else begin
      reg_request <= take_core;
    end
  end

  // Capture the held payload
  logic [WRITE_BITS-1:0] write_hold;

  always_ff @(posedge core_clk) begin
    if (take_core) begin
      reg_write <= access_write;
      reg_address <= access_address;
      write_hold <= write_data;
    end
  end

  assign reg_write_data = 64'(write_hold);

  // Hold the answer for the ring side
  always_ff @(posedge core_clk) begin
    if (reg_request) begin
      read_hold <= reg_read_data;
      read_error_hold <= reg_error;
    end
  end

  // Acknowledge until the request drops
  always_ff @(posedge core_clk) begin
    if (core_rst || ring_rst_core) begin
      acknowledge <= 1'b0;
    end else if (reg_request) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
