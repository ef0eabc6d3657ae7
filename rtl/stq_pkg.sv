// Mollendo-STQ shared definitions
package stq_pkg;

  // sizes
  localparam int SLICES = 4;
  localparam int LOCAL_STREAMS = 256;
  localparam int DESCRIPTORS = 512;
  localparam int SEQ_BITS = 24;
  localparam int INDEX_BITS = 9;
  localparam int LOCAL_BITS = 8;
  localparam int STREAM_BITS = 10;
  localparam int LENGTH_BITS = 8;
  localparam int STATUS_BITS = 30;
  localparam int DESC_BITS = 128;
  localparam int RING_BITS = 16;
  localparam int SLICE_CHAINS = 9;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_BITS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // host window
  localparam logic [15:0] TRIGGER_BASE = 16'h0000;
  localparam logic [15:0] TABLE_BASE = 16'h2000;
  localparam logic [15:0] POOL_BASE = 16'h8000;

  // host word and doorbell entry fields
  localparam int SEQ_LSB = 0;
  localparam int FIRST_LSB = 24;
  localparam int LAST_LSB = 33;
  localparam int LENGTH_LSB = 42;
  localparam int ENABLE_BIT = 50;
  localparam int LOST_BIT = 51;
  localparam int POINTER_LSB = 52;
  localparam int SETUP_BITS = 51;
  localparam int KIND_BIT = 63;
  localparam int STREAM_LSB = 55;

  // descriptor fields
  localparam int COMPLETION_BIT = 127;

  // completion record on crec_data: {status, local stream, sequence}
  localparam int CREC_BITS = STATUS_BITS + LOCAL_BITS + SEQ_BITS;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // register ring words
  localparam logic [15:0] RING_IDLE = 16'h0000;
  localparam logic [15:0] RING_BUSY = 16'h0001;
  localparam int RING_HEADER_BIT = 15;
  localparam int RING_WRITE_BIT = 14;
  localparam int RING_DONE_BIT = 13;
  localparam int RING_ERROR_BIT = 12;
  localparam int RING_HOP_LSB = 9;
  localparam int RING_ADDRESS_BITS = 9;

  // top node registers
  localparam logic [8:0] REG_FLAG_BASE0 = 9'h000;
  localparam logic [8:0] REG_FLAG_BASE3 = 9'h003;
  localparam logic [8:0] REG_STRB_ERRORS = 9'h004;
  localparam logic [8:0] REG_DECODE_ERRORS = 9'h005;
  localparam logic [8:0] REG_FLAG_ERRORS = 9'h006;
  localparam logic [8:0] REG_BURST_ERRORS = 9'h007;

  // slice node registers
  localparam logic [8:0] REG_CONTROL = 9'h000;
  localparam logic [8:0] REG_LATE_DROPS = 9'h001;
  localparam logic [8:0] REG_FULL_DROPS = 9'h002;
  localparam logic [8:0] REG_DUP_DROPS = 9'h003;
  localparam logic [8:0] REG_LOST_DROPS = 9'h004;
  localparam logic [8:0] REG_DISABLED_DROPS = 9'h005;
  localparam logic [8:0] REG_UNEXPECTED_EVENTS = 9'h006;
  localparam logic [8:0] REG_PARK_OCCUPANCY = 9'h007;
  localparam logic [8:0] REG_LOST0 = 9'h010;

  // counter initialization walk
  localparam int WALK_CYCLES = 128;

  // parking buffer depth, the slice's sizing parameter (8 to 24)
  localparam int PARK_ENTRIES = 24;

  // completion tracking and release queue depths
  localparam int TRACK_ENTRIES = 32;
  localparam int RELEASE_ENTRIES = 8;

endpackage
