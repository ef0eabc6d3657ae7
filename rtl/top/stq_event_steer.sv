// Completion event steering
module stq_event_steer
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic core_ready,

  input  logic cevt_valid,
  output logic cevt_ready,
  input  logic [STATUS_BITS+1:0] cevt_data,

  output logic [SLICES-1:0] event_valid,
  input  logic [SLICES-1:0] event_ready,
  output logic [STATUS_BITS-1:0] event_status
);

  localparam int ENTRIES = 4;
  localparam int EVENT_BITS = STATUS_BITS + 2;

  logic ready;

  // Register the event pins
  logic accept;
  logic in_valid;
  logic in_clock;
  logic [EVENT_BITS-1:0] in_data;

  assign accept = cevt_valid & ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  stq_clock_gate u_in_gate (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(scan_en),
    .gated_clk(in_clock)
  );

  always_ff @(posedge in_clock) begin
    if (rst) begin
      in_data <= '0;
    end else begin
      in_data <= cevt_data;
    end
  end

  // Hand events to the slices
  logic out_any;
  logic out_free;
  logic load;
  logic [2:0] count;
  logic from_queue;
  logic push;
  logic pop;

  assign out_any = |event_valid;
  assign out_free = ~|(event_valid & ~event_ready);
  assign from_queue = (count != 3'd0);
  assign load = out_free & (from_queue | in_valid);
  assign pop = load & from_queue;
  assign push = in_valid & ~(load & ~from_queue);

  // Queue events
  logic [ENTRIES-1:0][EVENT_BITS-1:0] queue_data;
  logic [1:0] head;
  logic [1:0] tail;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_queue
    logic entry_load;
    logic entry_clock;
    logic [EVENT_BITS-1:0] entry_data;

    assign entry_load = push & (tail == 2'(entry));

    stq_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry_data <= '0;
      end else begin
        entry_data <= in_data;
      end
    end

    assign queue_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Load the output register, one valid per slice
  logic [EVENT_BITS-1:0] next_event;
  logic out_clock;

  assign next_event = from_queue ? queue_data[head] : in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
    end else if (load) begin
      event_valid <= SLICES'(1) << next_event[1:0];
    end else if (out_free) begin
      event_valid <= '0;
    end
  end

  stq_clock_gate u_out_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      event_status <= '0;
    end else begin
      event_status <= next_event[EVENT_BITS-1:2];
    end
  end

  // Keep room for the event in the pin register, the pin cycle and the next one
  logic [2:0] held;

  assign held = count + 3'(out_any) + 3'(in_valid) + 3'(ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready & (held <= 3'(ENTRIES));
    end
  end

  assign cevt_ready = ready;

endmodule
