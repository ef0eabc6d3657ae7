// Four-state reset bench
`timescale 1ns / 1ps

module xstate_tb;

  import stq_pkg::*;

  localparam real CORE_HALF = 0.5555;
  localparam real RING_HALF = 2.0;
  localparam int RESET_CYCLES = 40;
  localparam int WALK_LIMIT = 1000;
  localparam int RESPONSE_LIMIT = 200;
  localparam int DESCRIPTOR_LIMIT = 100;
  localparam int RING_LIMIT = 200;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [3:0] s_axi_awid = '0;
  logic [15:0] s_axi_awaddr = '0;
  logic [7:0] s_axi_awlen = '0;
  logic [2:0] s_axi_awsize = 3'd5;
  logic [1:0] s_axi_awburst = 2'b01;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [255:0] s_axi_wdata = '0;
  logic [31:0] s_axi_wstrb = '0;
  logic s_axi_wlast = 1'b0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [3:0] s_axi_bid;
  logic [1:0] s_axi_bresp;

  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp = '0;

  logic [RING_BITS-1:0] ring_in = RING_IDLE;
  logic [RING_BITS-1:0] ring_out;

  logic [SLICES-1:0] desc_valid;
  logic [SLICES-1:0] desc_ready = '0;
  logic [DESC_BITS-1:0] desc_data [SLICES];

  logic cevt_valid = 1'b0;
  logic cevt_ready;
  logic [63:0] cevt_data = '0;

  stq_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .s_axi_wlast(s_axi_wlast),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .desc0_valid(desc_valid[0]),
    .desc0_ready(desc_ready[0]),
    .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_ready(desc_ready[1]),
    .desc1_data(desc_data[1]),
    .desc2_valid(desc_valid[2]),
    .desc2_ready(desc_ready[2]),
    .desc2_data(desc_data[2]),
    .desc3_valid(desc_valid[3]),
    .desc3_ready(desc_ready[3]),
    .desc3_data(desc_data[3]),
    .cevt_valid(cevt_valid),
    .cevt_ready(cevt_ready),
    .cevt_data(cevt_data)
  );

  // run both clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // check the control outputs at every falling core edge once the pins are released
  logic checking = 1'b0;
  int unknown_count = 0;

  task automatic check_output(string name, logic [RING_BITS-1:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("xstate: %t: %s has unknown bits", $realtime, name);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_output("s_axi_awready", 16'(s_axi_awready));
      check_output("s_axi_wready", 16'(s_axi_wready));
      check_output("s_axi_bvalid", 16'(s_axi_bvalid));
      check_output("s_axi_bresp", 16'(s_axi_bresp));
      check_output("m_axi_awvalid", 16'(m_axi_awvalid));
      check_output("m_axi_wvalid", 16'(m_axi_wvalid));
      check_output("m_axi_bready", 16'(m_axi_bready));
      check_output("cevt_ready", 16'(cevt_ready));
      check_output("ring_out", ring_out);
      check_output("scan_out[15:0]", scan_out[15:0]);
      check_output("scan_out[31:16]", scan_out[31:16]);
      check_output("scan_out[43:32]", 16'(scan_out[43:32]));
      for (int lane = 0; lane < SLICES; lane++) begin
        check_output($sformatf("desc%0d_valid", lane), 16'(desc_valid[lane]));
      end
    end
  end

  // write one single-beat burst and wait for its response
  task automatic host_write(input logic [15:0] address, input logic [255:0] data, input logic [31:0] strobes);
    int waited;
    logic address_open;
    logic data_open;
    @(posedge core_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_awlen <= 8'd0;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobes;
    s_axi_wlast <= 1'b1;
    s_axi_bready <= 1'b1;
    address_open = 1'b1;
    data_open = 1'b1;

    // Sample each handshake at the falling edge, because a ready read right after the
    // rising edge may already hold the next cycle's value.
    waited = 0;
    while (address_open || data_open) begin
      @(negedge core_clk);
      if (s_axi_awready) address_open = 1'b0;
      if (s_axi_wready) data_open = 1'b0;
      @(posedge core_clk);
      if (!address_open) s_axi_awvalid <= 1'b0;
      if (!data_open) s_axi_wvalid <= 1'b0;
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        $display("xstate: the host write to 0x%h was not taken", address);
        $display("XSTATE FAIL");
        $finish;
      end
    end

    waited = 0;
    @(negedge core_clk);
    while (!s_axi_bvalid) begin
      @(negedge core_clk);
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        $display("xstate: no response to the host write to 0x%h", address);
        $display("XSTATE FAIL");
        $finish;
      end
    end
    $display("xstate: %t: host write to 0x%h answered with response %0d", $realtime, address, s_axi_bresp);
    @(posedge core_clk);
  endtask

  // snapshot every signal into the dump
  task automatic snapshot(string label);
    $display("xstate: %t: snapshot %s", $realtime, label);
    $dumpon;
    #0.001;
    $dumpoff;
  endtask

  initial begin
    int waited;
    logic [255:0] data;
    string dump_path;

    // hold both resets with the clocks running
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("dump=%s", dump_path)) dump_path = "xstate.vcd";
    $dumpfile(dump_path);
    $display("xstate: both resets low for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);

    // release them and start checking the outputs
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xstate: %t: resets released", $realtime);
    #0.001;
    checking = 1'b1;
    $dumpvars(0, dut);
    #0.001;
    $dumpoff;
    $display("xstate: %t: snapshot release", $realtime);

    // wait for the counter walk, with every far side stalled
    waited = 0;
    while (!s_axi_awready) begin
      @(posedge core_clk);
      waited++;
      if (waited > WALK_LIMIT) begin
        $display("xstate: s_axi_awready did not rise within %0d cycles", WALK_LIMIT);
        $display("XSTATE FAIL");
        $finish;
      end
    end
    $display("xstate: %t: counter walk done after %0d cycles", $realtime, waited);
    repeat (4) @(negedge core_clk);
    snapshot("walk");

    // open the far sides
    desc_ready = '1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;

    // post descriptor 0 of slice 0, set up stream 0 and ring its doorbell
    data = '0;
    data[127:0] = 128'h0000_0000_0000_0001_0000_0000_0000_0000;
    host_write(POOL_BASE, data, 32'h0000_ffff);
    data = '0;
    data[SEQ_LSB +: SEQ_BITS] = 24'd5;
    data[FIRST_LSB +: INDEX_BITS] = 9'd0;
    data[LAST_LSB +: INDEX_BITS] = 9'd3;
    data[LENGTH_LSB +: LENGTH_BITS] = 8'd0;
    data[ENABLE_BIT] = 1'b1;
    host_write(TABLE_BASE, data, 32'h0000_00ff);
    data = '0;
    data[SEQ_LSB +: SEQ_BITS] = 24'd5;
    host_write(TRIGGER_BASE, data, 32'h0000_00ff);

    // wait for the descriptor on lane 0
    waited = 0;
    while (desc_valid[0] !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > DESCRIPTOR_LIMIT) begin
        $display("xstate: no descriptor on lane 0");
        $display("XSTATE FAIL");
        $finish;
      end
    end
    $display("xstate: %t: descriptor on lane 0", $realtime);

    // read slice 0's control register over the ring
    @(posedge ring_clk);
    ring_in <= 16'h8000 | (16'd1 << RING_HOP_LSB) | 16'(REG_CONTROL);
    @(posedge ring_clk);
    ring_in <= 16'h0000;
    @(posedge ring_clk);
    ring_in <= RING_IDLE;
    waited = 0;
    while (!(ring_out[RING_HEADER_BIT] === 1'b1 && ring_out[RING_DONE_BIT] === 1'b1)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_LIMIT) begin
        $display("xstate: the ring access did not return");
        $display("XSTATE FAIL");
        $finish;
      end
    end
    $display("xstate: %t: ring access returned header 0x%h", $realtime, ring_out);
    repeat (20) @(negedge core_clk);
    snapshot("end");

    $display("xstate: %0d unknown control outputs seen", unknown_count);
    if (unknown_count == 0) begin
      $display("XSTATE BENCH PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

endmodule
