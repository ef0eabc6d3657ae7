// Slice register block
module stq_slice_regs
  import stq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,

  input  logic reg_request,
  input  logic reg_write,
  input  logic [RING_ADDRESS_BITS-1:0] reg_address,
  input  logic reg_write_bit,
  output logic [15:0] reg_read_data,
  output logic reg_error,

  output logic slice_enable,

  input  logic late_drop,
  input  logic full_drop,
  input  logic duplicate_drop,
  input  logic lost_drop,
  input  logic disabled_drop,
  input  logic unexpected_event,

  input  logic lost_set,
  input  logic lost_clear,
  input  logic [LOCAL_BITS-1:0] lost_stream,

  input  logic [7:0] occupancy
);

  localparam int COUNTERS = 6;

  logic write_access;

  assign write_access = reg_request & reg_write;

  // hold the enable bit
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slice_enable <= 1'b1;
    end else if (write_access && reg_address == REG_CONTROL) begin
      slice_enable <= reg_write_bit;
    end
  end

  // Saturating counters at addresses 1 to 6. A write clears the counter and wins over an
  // event in the same cycle.
  logic [COUNTERS-1:0] count_event;
  logic [15:0] counter [COUNTERS];

  assign count_event = {unexpected_event, disabled_drop, lost_drop, duplicate_drop, full_drop, late_drop};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic clear;

    assign clear = write_access && reg_address == REG_LATE_DROPS + 9'(index);

    always_ff @(posedge core_clk) begin
      if (core_rst || clear) begin
        counter[index] <= '0;
      end else if (count_event[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // mark lost streams
  logic [LOCAL_STREAMS-1:0] lost;

  for (genvar index = 0; index < LOCAL_STREAMS; index++) begin : g_lost
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        lost[index] <= 1'b0;
      end else if (lost_stream == 8'(index)) begin
        if (lost_set) begin
          lost[index] <= 1'b1;
        end else if (lost_clear) begin
          lost[index] <= 1'b0;
        end
      end
    end
  end

  // answer reads and errors
  logic [4:0] lost_word;

  assign lost_word = reg_address[8:4];

  always_comb begin
    reg_read_data = '0;
    reg_error = 1'b0;
    if (reg_address == REG_CONTROL) begin
      reg_read_data = {15'd0, slice_enable};
    end else if (reg_address >= REG_LATE_DROPS && reg_address <= REG_UNEXPECTED_EVENTS) begin
      reg_read_data = counter[reg_address[2:0] - 3'd1];
    end else if (reg_address == REG_PARK_OCCUPANCY) begin
      reg_read_data = {8'd0, occupancy};
      reg_error = reg_write;
    end else if (lost_word == REG_LOST0[8:4]) begin
      reg_read_data = lost[reg_address[3:0] * 16 +: 16];
      reg_error = reg_write;
    end else begin
      reg_error = 1'b1;
    end
  end

endmodule
