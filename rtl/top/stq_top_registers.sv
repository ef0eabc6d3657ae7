// Top core registers
module stq_top_registers
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic reg_request,
  input  logic reg_write,
  input  logic [RING_ADDRESS_BITS-1:0] reg_address,
  input  logic [63:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic reg_error,

  input  logic [2:0] strobe_errors,
  input  logic decode_error,
  input  logic burst_error,
  input  logic flag_error,

  output logic [63:0] flag_base,
  output logic [63:14] flag_base_high_plus_one
);

  // Decode the address
  logic flag_base_word;
  logic counter_word;
  logic write_access;

  assign flag_base_word = (reg_address <= REG_FLAG_BASE3);
  assign counter_word = (reg_address >= REG_STRB_ERRORS) & (reg_address <= REG_BURST_ERRORS);
  assign write_access = reg_request & reg_write;

  // Commit the staged base in one write. The upper part plus one is kept
  // beside it, so that the flag address add after the SRAM spans ten bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_base <= '0;
      flag_base_high_plus_one <= 50'd1;
    end else if (write_access & (reg_address == REG_FLAG_BASE3)) begin
      flag_base <= reg_write_data;
      flag_base_high_plus_one <= reg_write_data[63:14] + 50'd1;
    end
  end

  // Count errors, saturating, cleared by any write
  logic [3:0][15:0] counters;
  logic [3:0][2:0] increments;

  assign increments[0] = strobe_errors;
  assign increments[1] = 3'(decode_error);
  assign increments[2] = 3'(flag_error);
  assign increments[3] = 3'(burst_error);

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic clear;
    logic [16:0] sum;

    assign clear = write_access & (reg_address == REG_STRB_ERRORS + 9'(counter));
    assign sum = {1'b0, counters[counter]} + 17'(increments[counter]);

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        counters[counter] <= '0;
      end else if (sum[16]) begin
        counters[counter] <= 16'hFFFF;
      end else begin
        counters[counter] <= sum[15:0];
      end
    end
  end

  // Return read data in the request cycle
  logic [1:0] word;
  logic [15:0] flag_base_read;

  assign word = reg_address[1:0];
  assign flag_base_read = flag_base[16*word +: 16];
  assign reg_read_data = flag_base_word ? flag_base_read : (counter_word ? counters[word] : 16'd0);

  assign reg_error = ~(flag_base_word | counter_word);

endmodule
