// Mollendo-STQ top-level testbench
`timescale 1ns / 1ps

module stq_tb;

  import stq_pkg::*;
  import stq_tb_pkg::*;

  // run settings
  string test_name;
  int unsigned seed;
  real core_period;
  real ring_period;
  real watchdog_ns;
  int errors;
  int unsigned cycle;
  int unsigned ring_cycle;
  int bursts_answered;
  int events_taken;
  int flag_writes;
  int ring_accesses;
  bit trace;

  stq_tb_model model;
  stq_tb_random random;

  // clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // scan
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  // host write slave
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [3:0] s_axi_awid;
  logic [15:0] s_axi_awaddr;
  logic [7:0] s_axi_awlen;
  logic [2:0] s_axi_awsize;
  logic [1:0] s_axi_awburst;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [255:0] s_axi_wdata;
  logic [31:0] s_axi_wstrb;
  logic s_axi_wlast;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [3:0] s_axi_bid;
  logic [1:0] s_axi_bresp;

  // flag write master
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp;

  // register ring
  logic [15:0] ring_in;
  logic [15:0] ring_out;

  // descriptor lanes and completion events
  logic [3:0] desc_valid;
  logic [3:0] desc_ready;
  logic [127:0] desc_data[4];
  logic cevt_valid;
  logic cevt_ready;
  logic [63:0] cevt_data;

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

  // reporting

  bit finished;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("summary: %0d bursts, %0d chains released, %0d descriptors, %0d events, %0d flag writes, %0d ring accesses",
             bursts_answered, model.released_chains, model.sent_descriptors, events_taken, flag_writes, ring_accesses);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s %s", $realtime, test_name, message);
  endfunction

  // knobs

  int host_gap_percent;
  int host_aw_delay_max;
  int host_w_first_percent;
  int host_bready_percent;
  int lane_ready_percent[4];
  bit lane_hold[4];
  int event_percent;
  bit event_random_order;
  int event_budget;
  int flag_aw_percent;
  int flag_w_percent;
  bit flag_hold;
  int flag_b_delay_max;
  int flag_error_percent;

  function automatic void calm_knobs();
    host_gap_percent = 0;
    host_aw_delay_max = 0;
    host_w_first_percent = 0;
    host_bready_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      lane_ready_percent[lane] = 100;
      lane_hold[lane] = 0;
    end
    event_percent = 100;
    event_random_order = 0;
    event_budget = -1;
    flag_aw_percent = 100;
    flag_w_percent = 100;
    flag_hold = 0;
    flag_b_delay_max = 0;
    flag_error_percent = 0;
  endfunction

  function automatic void busy_knobs(int lanes, int flags, int events, int host);
    host_gap_percent = 100 - host;
    host_aw_delay_max = 3;
    host_bready_percent = host;
    for (int lane = 0; lane < 4; lane++) lane_ready_percent[lane] = lanes;
    event_percent = events;
    event_random_order = 1;
    flag_aw_percent = flags;
    flag_w_percent = flags;
    flag_b_delay_max = 4;
  endfunction

  // clocks

  initial begin
    core_clk = 0;
    #(0.27);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 0;
    #(1.93);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // host write master

  stq_tb_burst aw_queue[$];
  stq_tb_burst w_queue[$];
  stq_tb_burst b_queue[$];
  int w_beat;
  bit aw_taken;
  bit w_taken;
  logic [31:0] beat_number;
  logic [3:0] next_id;

  function automatic stq_tb_burst make_burst(logic [15:0] start, int beats, logic [2:0] size, logic [1:0] kind);
    stq_tb_burst burst = new();
    burst.shape(start, beats, size, kind);
    return burst;
  endfunction

  function automatic void queue_burst(stq_tb_burst burst);
    burst.id = next_id;
    next_id = next_id + 4'd1 + 4'(random.below(3));
    burst.aw_delay = int'(random.below(host_aw_delay_max + 1));
    burst.w_first = random.percent(host_w_first_percent);
    aw_queue.push_back(burst);
    w_queue.push_back(burst);
  endfunction

  function automatic void drive_aw();
    stq_tb_burst burst;
    if (s_axi_awvalid && aw_taken) begin
      s_axi_awvalid = 0;
      void'(aw_queue.pop_front());
    end
    if (s_axi_awvalid || aw_queue.size() == 0) return;
    burst = aw_queue[0];
    if (burst.w_first && !burst.w_presented) return;
    if (burst.aw_delay > 0) begin
      burst.aw_delay--;
      return;
    end
    s_axi_awvalid = 1;
    s_axi_awid = burst.id;
    s_axi_awaddr = burst.address;
    s_axi_awlen = burst.length;
    s_axi_awsize = burst.size;
    s_axi_awburst = burst.burst_type;
    burst.aw_presented = 1;
  endfunction

  function automatic void drive_w();
    stq_tb_burst burst;
    if (s_axi_wvalid && w_taken) begin
      s_axi_wvalid = 0;
      w_beat++;
      if (w_beat > int'(w_queue[0].length)) begin
        void'(w_queue.pop_front());
        w_beat = 0;
      end
    end
    if (s_axi_wvalid || w_queue.size() == 0) return;
    burst = w_queue[0];
    if (!burst.w_first && !burst.aw_presented) return;
    if (random.percent(host_gap_percent)) return;
    s_axi_wvalid = 1;
    s_axi_wdata = burst.data[w_beat];
    s_axi_wstrb = burst.strobe[w_beat];
    s_axi_wlast = (w_beat == int'(burst.length));
    burst.w_presented = 1;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
    end else begin
      drive_aw();
      drive_w();
      s_axi_bready = random.percent(host_bready_percent);
    end
  end

  // transmit engine model

  int owed[$];
  int forced_events[$];
  int planned_events[$];
  bit cevt_taken;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      desc_ready[lane] = core_rst_n && !lane_hold[lane] && random.percent(lane_ready_percent[lane]);
    end
  end

  function automatic logic [63:0] event_word(int lane);
    logic [63:0] word = random.next();
    word[1:0] = 2'(lane);
    return word;
  endfunction

  function automatic int oldest_owed(int lane);
    foreach (owed[i]) if (owed[i] == lane) return i;
    return -1;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      cevt_valid = 0;
    end else begin
      if (cevt_valid && cevt_taken) cevt_valid = 0;
      if (!cevt_valid) begin
        if (forced_events.size() > 0) begin
          cevt_valid = 1;
          cevt_data = event_word(forced_events.pop_front());
        end else if (planned_events.size() > 0) begin
          int pick;

          // A planned event waits for a descriptor of its lane, so that it is never unexpected.
          pick = oldest_owed(planned_events[0]);
          if (pick >= 0) begin
            cevt_valid = 1;
            cevt_data = event_word(owed[pick]);
            owed.delete(pick);
            void'(planned_events.pop_front());
          end
        end else if (owed.size() > 0 && event_budget != 0 && random.percent(event_percent)) begin
          int pick;
          pick = event_random_order ? int'(random.below(owed.size())) : 0;
          cevt_valid = 1;
          cevt_data = event_word(owed[pick]);
          owed.delete(pick);
          if (event_budget > 0) event_budget--;
        end
      end
    end
  end

  // flag write slave

  logic [63:0] flag_addresses[$];
  logic [127:0] flag_words[$];
  logic [1:0] flag_responses[$];
  int flag_delays[$];
  bit m_b_taken;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      m_axi_awready = 0;
      m_axi_wready = 0;
      m_axi_bvalid = 0;
    end else begin
      m_axi_awready = !flag_hold && random.percent(flag_aw_percent);
      m_axi_wready = !flag_hold && random.percent(flag_w_percent);
      if (m_axi_bvalid && m_b_taken) begin
        m_axi_bvalid = 0;
        void'(flag_responses.pop_front());
        void'(flag_delays.pop_front());
      end
      if (!m_axi_bvalid && flag_responses.size() > 0) begin
        if (flag_delays[0] > 0) begin
          flag_delays[0]--;
        end else begin
          m_axi_bvalid = 1;
          m_axi_bresp = flag_responses[0];
        end
      end
    end
  end

  // core-side monitor and scoreboard

  int core_low_cycles;
  int unsigned core_release_cycle;
  bit last_desc_valid[4];
  bit last_desc_ready[4];
  logic [127:0] last_desc_data[4];
  int unsigned desc_rise_cycle[4];
  bit last_bvalid;
  bit last_bready;
  logic [3:0] last_bid;
  logic [1:0] last_bresp;
  bit last_m_awvalid;
  bit last_m_awready;
  logic [63:0] last_m_awaddr;
  bit last_m_wvalid;
  bit last_m_wready;
  logic [127:0] last_m_wdata;

  // steady-state window of the workload
  int unsigned window_start;
  int unsigned window_end;
  int window_doorbells;
  int window_descriptors;

  function automatic bit core_settled();
    return core_rst_n && core_low_cycles == 0 && cycle - core_release_cycle > 5;
  endfunction

  function automatic void check_reset_outputs();
    if (!core_rst_n && core_low_cycles > 5) begin
      if (desc_valid != 4'b0 || m_axi_awvalid || m_axi_wvalid || s_axi_bvalid) begin
        fail($sformatf("valid output high in core reset: desc %b m_axi aw %b w %b s_axi b %b", desc_valid,
                       m_axi_awvalid, m_axi_wvalid, s_axi_bvalid));
      end
    end
    if ((!core_rst_n && core_low_cycles > 5) || (core_rst_n && cycle - core_release_cycle <= WALK_CYCLES)) begin
      if (s_axi_awready || s_axi_wready || cevt_ready) begin
        fail($sformatf("ready high in core reset or walk (%0d cycles after release): awready %b wready %b cevt_ready %b",
                       cycle - core_release_cycle, s_axi_awready, s_axi_wready, cevt_ready));
      end
    end
    if (core_settled() && m_axi_bready !== 1'b1) fail("m_axi_bready low outside reset");
  endfunction

  function automatic void watch_host();
    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    if (aw_taken) begin
      stq_tb_burst burst = aw_queue[0];
      burst.aw_done = 1;
      b_queue.push_back(burst);
    end
    if (w_taken) begin
      stq_tb_burst burst = w_queue[0];
      logic [1:0] response = model.host_beat(burst, w_beat, beat_number);
      if (trace) $display("TRACE %0d W beat %0d of burst %h size %0d: data %h strobe %h", cycle, w_beat, burst.address, burst.size, s_axi_wdata, s_axi_wstrb);
      if (response == RESP_DECERR || burst.response == RESP_DECERR) burst.response = RESP_DECERR;
      else if (response == RESP_SLVERR) burst.response = RESP_SLVERR;
      if (w_beat == 0) burst.w_cycle = cycle;
      burst.w_done++;
      beat_number++;
      if (cycle >= window_start && cycle < window_end && burst.burst_type == BURST_INCR && burst.address < 16'h2000) begin
        for (int lane = 0; lane < 4; lane++) if (s_axi_wstrb[8*lane +: 8] == 8'hFF) window_doorbells++;
      end
    end

    // B responses in burst order
    if (last_bvalid && !last_bready && core_settled()) begin
      if (!s_axi_bvalid || s_axi_bid != last_bid || s_axi_bresp != last_bresp) begin
        fail("s_axi B response changed before it was taken");
      end
    end
    if (s_axi_bvalid && s_axi_bready) begin
      if (b_queue.size() == 0) begin
        fail($sformatf("s_axi B response (id %0d) with no burst open", s_axi_bid));
      end else begin
        stq_tb_burst burst = b_queue.pop_front();
        bursts_answered++;
        if (burst.w_done != int'(burst.length) + 1) begin
          fail($sformatf("s_axi B for burst at %h before its last beat (%0d of %0d beats)", burst.address,
                         burst.w_done, int'(burst.length) + 1));
        end
        if (s_axi_bid != burst.id || s_axi_bresp != burst.response) begin
          fail($sformatf("s_axi B id %0d resp %0d, expected id %0d resp %0d (burst at %h, %0d beats)", s_axi_bid,
                         s_axi_bresp, burst.id, burst.response, burst.address, int'(burst.length) + 1));
        end
      end
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bid = s_axi_bid;
    last_bresp = s_axi_bresp;
  endfunction

  function automatic void watch_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      if (last_desc_valid[lane] && !last_desc_ready[lane] && core_settled()) begin
        if (!desc_valid[lane] || desc_data[lane] != last_desc_data[lane]) begin
          fail($sformatf("lane %0d descriptor withdrawn or changed while waiting for ready", lane));
        end
      end
      if (desc_valid[lane] && !last_desc_valid[lane]) desc_rise_cycle[lane] = cycle;
      if (desc_valid[lane] && desc_ready[lane]) begin
        string problem;
        if (trace) $display("TRACE %0d lane %0d descriptor %h", cycle, lane, desc_data[lane]);
        problem = model.descriptor(lane, desc_data[lane]);
        if (problem != "") fail(problem);
        if (desc_data[lane][COMPLETION_BIT]) owed.push_back(lane);
        if (cycle >= window_start && cycle < window_end) window_descriptors++;
      end
      last_desc_valid[lane] = desc_valid[lane];
      last_desc_ready[lane] = desc_ready[lane];
      last_desc_data[lane] = desc_data[lane];
    end
  endfunction

  function automatic void watch_events();
    cevt_taken = cevt_valid && cevt_ready;
    if (cevt_taken) begin
      model.event_taken(cevt_data, cycle);
      events_taken++;
    end
  endfunction

  function automatic void watch_flags();
    if (last_m_awvalid && !last_m_awready && core_settled()) begin
      if (!m_axi_awvalid || m_axi_awaddr != last_m_awaddr) fail("m_axi AW withdrawn or changed before it was taken");
    end
    if (last_m_wvalid && !last_m_wready && core_settled()) begin
      if (!m_axi_wvalid || m_axi_wdata != last_m_wdata) fail("m_axi W withdrawn or changed before it was taken");
    end
    if (m_axi_awvalid && m_axi_awready) flag_addresses.push_back(m_axi_awaddr);
    if (m_axi_wvalid && m_axi_wready) flag_words.push_back(m_axi_wdata);
    while (flag_addresses.size() > 0 && flag_words.size() > 0) begin
      string problem = model.flag_write(flag_addresses.pop_front(), flag_words.pop_front(), cycle);
      logic [1:0] response = RESP_OKAY;
      flag_writes++;
      if (problem != "") fail(problem);
      if (random.percent(flag_error_percent)) begin
        case (random.below(3))
          0: response = RESP_SLVERR;
          1: response = RESP_DECERR;
          default: response = 2'b01;
        endcase
      end
      flag_responses.push_back(response);
      flag_delays.push_back(int'(random.below(flag_b_delay_max + 1)));
    end
    m_b_taken = m_axi_bvalid && m_axi_bready;
    if (m_b_taken && m_axi_bresp != RESP_OKAY) model.flag_errors++;
    last_m_awvalid = m_axi_awvalid;
    last_m_awready = m_axi_awready;
    last_m_awaddr = m_axi_awaddr;
    last_m_wvalid = m_axi_wvalid;
    last_m_wready = m_axi_wready;
    last_m_wdata = m_axi_wdata;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) core_low_cycles++;
    else core_low_cycles = 0;
    check_reset_outputs();
    watch_host();
    watch_lanes();
    watch_events();
    watch_flags();
    while (model.problems.size() > 0) fail({"bench scenario: ", model.problems.pop_front()});
  end

  // register ring master and monitor

  bit ring_ready;
  bit ring_outstanding;
  bit ring_busy;
  int ring_low_cycles;

  // words the master sent before the first IDLE, which may come back unchanged
  bit early_words_sent;
  logic [15:0] early_header;
  logic [15:0] early_data;

  typedef struct {
    bit completed;
    bit done;
    bit error;
    int hop;
    logic [15:0] header;
    logic [15:0] data;
  } ring_result_t;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_cycles++;
      ring_ready = 0;
      if (ring_low_cycles > 8 && ring_out !== RING_BUSY) begin
        fail($sformatf("ring_out is %h in ring reset, expected BUSY", ring_out));
      end
    end else begin
      ring_low_cycles = 0;
      if (!ring_ready) begin
        if (ring_out == RING_IDLE) begin
          ring_ready = 1;
        end else if (ring_out != RING_BUSY && !(early_words_sent && (ring_out == early_header || ring_out == early_data))) begin
          fail($sformatf("ring_out is %h before the first IDLE after reset", ring_out));
        end
      end else if (!ring_outstanding && ring_out != RING_IDLE) begin
        fail($sformatf("ring_out is %h with no access open", ring_out));
      end
    end
  end

  task automatic ring_access(input int hop, input int address, input bit write, input logic [15:0] data,
                             output ring_result_t result);
    logic [15:0] header;
    int waited;
    result.completed = 0;
    result.done = 0;
    result.error = 0;
    result.header = '0;
    result.data = '0;
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
    while (!ring_ready) @(posedge ring_clk);
    ring_outstanding = 1;
    header = {1'b1, write, 1'b0, 1'b0, 3'(hop), 9'(address)};

    // send header and data
    @(negedge ring_clk);
    ring_in = header;
    @(negedge ring_clk);
    ring_in = data;
    @(negedge ring_clk);
    ring_in = RING_IDLE;

    // wait for the answer
    waited = 0;
    while (1) begin
      @(posedge ring_clk);
      if (!ring_rst_n) begin
        ring_outstanding = 0;
        ring_busy = 0;
        return;
      end
      if (ring_out[RING_HEADER_BIT]) break;
      if (ring_out != RING_IDLE) fail($sformatf("ring_out is %h while an access is open", ring_out));
      waited++;
      if (waited > 300) begin
        fail($sformatf("ring access hop %0d address %h got no answer", hop, address));
        ring_outstanding = 0;
        ring_busy = 0;
        return;
      end
    end
    result.header = ring_out;
    @(posedge ring_clk);
    result.data = ring_out;

    // close the access after the monitor has seen the data word
    @(negedge ring_clk);
    ring_outstanding = 0;
    ring_busy = 0;
    result.completed = 1;
    ring_accesses++;
    result.done = result.header[RING_DONE_BIT];
    result.error = result.header[RING_ERROR_BIT];
    result.hop = int'(result.header[RING_HOP_LSB +: 3]);
    if (result.header[RING_WRITE_BIT] != write || result.header[8:0] != 9'(address)) begin
      fail($sformatf("ring answer header %h does not match request %h", result.header, header));
    end
  endtask

  // read a register of a node that exists
  task automatic ring_read(input int hop, input int address, output logic [15:0] value, output bit error);
    ring_result_t result;
    ring_access(hop, address, 0, 16'(random.next()), result);
    value = result.data;
    error = result.error;
    if (!result.completed) begin
      error = 1;
      return;
    end
    if (!result.done || result.hop != 0) begin
      fail($sformatf("ring read hop %0d address %h answered with header %h", hop, address, result.header));
    end
    if (result.error && result.data != 16'd0) begin
      fail($sformatf("ring read hop %0d address %h failed but returned %h", hop, address, result.data));
    end
  endtask

  task automatic ring_write(input int hop, input int address, input logic [15:0] data, output bit error);
    ring_result_t result;
    ring_access(hop, address, 1, data, result);
    error = result.error;
    if (!result.completed) begin
      error = 1;
      return;
    end
    if (!result.done || result.hop != 0) begin
      fail($sformatf("ring write hop %0d address %h answered with header %h", hop, address, result.header));
    end
    if (!result.error && result.data != data) begin
      fail($sformatf("ring write hop %0d address %h returned %h, expected the written %h", hop, address,
                     result.data, data));
    end
  endtask

  function automatic string register_name(int hop, int address);
    string names_top[8] = '{"FLAG_BASE0", "FLAG_BASE1", "FLAG_BASE2", "FLAG_BASE3", "STRB_ERRORS", "DECODE_ERRORS",
                            "FLAG_ERRORS", "BURST_ERRORS"};
    string names_slice[8] = '{"CONTROL", "LATE_DROPS", "FULL_DROPS", "DUP_DROPS", "LOST_DROPS", "DISABLED_DROPS",
                              "UNEXPECTED_EVENTS", "PARK_OCCUPANCY"};
    if (hop == 0 && address < 8) return names_top[address];
    if (hop > 0 && address < 8) return $sformatf("slice %0d %s", hop - 1, names_slice[address]);
    if (hop > 0 && address >= 16 && address < 32) return $sformatf("slice %0d LOST%0d", hop - 1, address - 16);
    return $sformatf("hop %0d address %h", hop, address);
  endfunction

  task automatic check_register(int hop, int address);
    logic [15:0] value;
    logic [15:0] expected_value;
    bit error;
    bit expected_error;
    bit known = 1;
    if (hop == 0) known = model.top_register(address, expected_value, expected_error);
    else model.slice_register(hop - 1, address, expected_value, expected_error);
    ring_read(hop, address, value, error);
    if (error != expected_error) begin
      fail($sformatf("%s read error %b, expected %b", register_name(hop, address), error, expected_error));
    end else if (known && value != expected_value) begin
      fail($sformatf("%s reads %0d (%h), expected %0d (%h)", register_name(hop, address), value, value,
                     expected_value, expected_value));
    end
  endtask

  task automatic check_slice_counters(int slice);
    for (int address = 0; address < 8; address++) check_register(slice + 1, address);
  endtask

  task automatic check_counters();
    for (int address = 0; address < 8; address++) check_register(0, address);
    for (int slice = 0; slice < 4; slice++) check_slice_counters(slice);
  endtask

  task automatic check_lost_word(int slice, int local_stream);
    check_register(slice + 1, 16 + local_stream / 16);
  endtask

  task automatic check_lost_words();
    for (int slice = 0; slice < 4; slice++) begin
      for (int word = 0; word < 16; word++) check_register(slice + 1, REG_LOST0 + word);
    end
  endtask

  // write a register that exists, and apply the write to the model
  task automatic write_register(int hop, int address, logic [15:0] data);
    bit error;
    ring_write(hop, address, data, error);
    if (error) begin
      fail($sformatf("%s write failed", register_name(hop, address)));
      return;
    end
    if (hop == 0) model.top_write(address);
    else model.slice_write(hop - 1, address, data);
  endtask

  task automatic write_flag_base(logic [63:0] value);
    bit error;
    int slot;
    for (int word = 0; word < 3; word++) begin
      ring_write(0, word, value[16*word +: 16], error);
      if (error) fail($sformatf("FLAG_BASE%0d write failed", word));
    end
    model.bases.push_back({value, 32'(cycle), NEVER, 32'd0});
    slot = model.bases.size() - 1;
    ring_write(0, 3, value[63:48], error);
    if (error) fail("FLAG_BASE3 write failed");
    model.bases[slot].confirm_cycle = cycle;
    note($sformatf("flag base %h", value));
  endtask

  // resets

  function automatic void reset_interfaces();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    w_beat = 0;
    desc_ready = 4'b0;
    owed.delete();
    forced_events.delete();
    planned_events.delete();
    cevt_valid = 0;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_bvalid = 0;
    flag_addresses.delete();
    flag_words.delete();
    flag_responses.delete();
    flag_delays.delete();
    for (int lane = 0; lane < 4; lane++) last_desc_valid[lane] = 0;
    last_bvalid = 0;
    last_m_awvalid = 0;
    last_m_wvalid = 0;
  endfunction

  task automatic core_reset_assert();
    #(core_period * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    core_rst_n = 0;
    reset_interfaces();
    model.reset_core();
    note("core reset asserted");
  endtask

  task automatic core_reset_release();
    #(core_period * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    core_rst_n = 1;
    core_release_cycle = cycle;
    note("core reset released");
  endtask

  task automatic ring_reset_assert();
    #(ring_period * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    ring_rst_n = 0;
    ring_ready = 0;
    ring_in = RING_IDLE;
    note("ring reset asserted");
  endtask

  task automatic ring_reset_release();
    #(ring_period * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    ring_rst_n = 1;
    note("ring reset released");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the walk takes 128 cycles after the synchronized reset
  task automatic wait_walk();
    while (!core_rst_n || cycle - core_release_cycle < WALK_CYCLES + 32) @(posedge core_clk);
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic wait_ring_ready();
    int waited = 0;
    while (!ring_ready) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100) begin
        fail("ring_out never showed IDLE after ring reset");
        return;
      end
    end
  endtask

  // host commands

  function automatic logic [63:0] doorbell_word(logic [23:0] number);
    logic [63:0] word = random.next();
    word[23:0] = number;
    return word;
  endfunction

  function automatic logic [63:0] setup_word(logic [23:0] expected, int first, int last, int length, bit enable);
    logic [63:0] word = random.next();
    word[23:0] = expected;
    word[32:24] = 9'(first);
    word[41:33] = 9'(last);
    word[49:42] = 8'(length - 1);
    word[50] = enable;
    return word;
  endfunction

  function automatic logic [127:0] descriptor_word(bit completion);
    logic [127:0] word = random.wide();
    word[COMPLETION_BIT] = completion;
    return word;
  endfunction

  function automatic void put_lane(stq_tb_burst burst, int beat, int lane, logic [63:0] word);
    burst.data[beat][64*lane +: 64] = word;
    burst.strobe[beat][8*lane +: 8] = 8'hFF;
  endfunction

  function automatic void put_half(stq_tb_burst burst, int beat, int half, logic [127:0] word);
    burst.data[beat][128*half +: 128] = word;
    burst.strobe[beat][16*half +: 16] = 16'hFFFF;
  endfunction

  function automatic logic [15:0] group_address(int group);
    return 16'(32 * group);
  endfunction

  function automatic logic [15:0] pool_address(int slice, int index);
    return 16'h8000 + 16'(slice * 16'h2000) + 16'(16 * (index & ~1));
  endfunction

  function automatic stq_tb_burst ring_doorbell(int stream, logic [23:0] number);
    stq_tb_burst burst = make_burst(group_address(stream / 4), 1, 3'd5, BURST_INCR);
    put_lane(burst, 0, stream % 4, doorbell_word(number));
    queue_burst(burst);
    return burst;
  endfunction

  function automatic stq_tb_burst setup_stream(int stream, logic [23:0] expected, int first, int last, int length,
                                               bit enable = 1);
    stq_tb_burst burst = make_burst(16'h2000 + group_address(stream / 4), 1, 3'd5, BURST_INCR);
    put_lane(burst, 0, stream % 4, setup_word(expected, first, last, length, enable));
    queue_burst(burst);
    return burst;
  endfunction

  function automatic stq_tb_burst post_descriptor(int slice, int index, logic [127:0] word);
    stq_tb_burst burst = make_burst(pool_address(slice, index), 1, 3'd5, BURST_INCR);
    put_half(burst, 0, index % 2, word);
    queue_burst(burst);
    return burst;
  endfunction

  // one beat that rings the same group on all four slices, or on the lanes given
  function automatic void ring_every_slice(int group, logic [23:0] number, bit [3:0] lanes = 4'b1111);
    stq_tb_burst burst = make_burst(group_address(group), 1, 3'd5, BURST_INCR);
    for (int lane = 0; lane < 4; lane++) if (lanes[lane]) put_lane(burst, 0, lane, doorbell_word(number));
    queue_burst(burst);
  endfunction

  function automatic void setup_every_slice(int group, logic [23:0] expected, int first, int last, int length,
                                            bit enable = 1, bit [3:0] lanes = 4'b1111);
    stq_tb_burst burst = make_burst(16'h2000 + group_address(group), 1, 3'd5, BURST_INCR);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) put_lane(burst, 0, lane, setup_word(expected, first, last, length, enable));
    end
    queue_burst(burst);
  endfunction

  // a beat with no strobes, which leaves a one-entry gap in every slice
  function automatic void empty_beat(int group);
    queue_burst(make_burst(group_address(group), 1, 3'd5, BURST_INCR));
  endfunction

  // post count descriptors from index upwards, two to a beat, in bursts of up to eight beats
  function automatic void post_range(int slice, int index, int count, int completion_percent);
    int d = index;
    while (d < index + count) begin
      int first_beat = d / 2;
      int last_beat = (index + count - 1) / 2;
      stq_tb_burst burst;
      if (last_beat - first_beat > 7) last_beat = first_beat + 7;
      if (last_beat / 128 != first_beat / 128) last_beat = (first_beat / 128) * 128 + 127;
      burst = make_burst(pool_address(slice, 2 * first_beat), last_beat - first_beat + 1, 3'd5, BURST_INCR);
      while (d < index + count && d / 2 <= last_beat) begin
        put_half(burst, d / 2 - first_beat, d % 2, descriptor_word(random.percent(completion_percent)));
        d++;
      end
      queue_burst(burst);
    end
  endfunction

  // waiting

  function automatic bit core_busy();
    if (aw_queue.size() > 0 || w_queue.size() > 0 || b_queue.size() > 0) return 1;
    if (model.waiting_chains(0) > 0 || desc_valid != 4'b0) return 1;
    if (owed.size() > 0 || forced_events.size() > 0 || planned_events.size() > 0 || cevt_valid) return 1;
    if (model.flags_waiting > 0 || flag_responses.size() > 0 || m_axi_bvalid) return 1;
    return 0;
  endfunction

  function automatic string busy_reason();
    return $sformatf("aw %0d w %0d b %0d chains %0d desc_valid %b owed %0d planned %0d cevt %b flags %0d m_axi B %0d",
                     aw_queue.size(), w_queue.size(), b_queue.size(), model.waiting_chains(0), desc_valid,
                     owed.size(), planned_events.size(), cevt_valid, model.flags_waiting, flag_responses.size());
  endfunction

  task automatic wait_quiet(int limit = 8000);
    int waited = 0;
    int calm = 0;
    while (calm < 64) begin
      @(posedge core_clk);
      if (core_busy()) calm = 0;
      else calm++;
      waited++;
      if (waited > limit) begin
        fail({"traffic did not drain: ", busy_reason(), model.waiting_summary()});
        break;
      end
    end
    model.drop_optional();
  endtask

  task automatic wait_queue_below(int count);
    while (aw_queue.size() >= count) @(posedge core_clk);
  endtask

  task automatic wait_burst_done(stq_tb_burst burst);
    int waited = 0;
    while (burst.w_done <= int'(burst.length) || !burst.aw_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("burst at %h was never taken", burst.address));
        return;
      end
    end
  endtask

  // start of every run

  task automatic start_run();
    calm_knobs();
    ring_in = RING_IDLE;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    ring_rst_n = 0;
    reset_interfaces();
    repeat (16) @(posedge ring_clk);
    ring_reset_release();
    repeat (24) @(posedge core_clk);
    core_reset_release();
    wait_walk();
    wait_ring_ready();
  endtask

  // mixed traffic generator

  int traffic_groups[$];
  int region_size;
  logic [23:0] next_number[4][256];
  int plans[4][256][$];
  bit window_open[4][256];
  int open_windows[4];
  bit traffic_stop;

  function automatic int region_first(int group_slot);
    return region_size * group_slot;
  endfunction

  function automatic logic [23:0] random_start();
    case (random.below(4))
      0: return 24'hFF_FFFF - 24'(random.below(4));
      1: return 24'(random.below(16));
      default: return 24'(random.next());
    endcase
  endfunction

  // set up every traffic stream with a ring inside its own region
  function automatic void traffic_setup_group(int slot, bit [3:0] lanes);
    int group = traffic_groups[slot];
    stq_tb_burst burst = make_burst(16'h2000 + group_address(group), 1, 3'd5, BURST_INCR);
    for (int lane = 0; lane < 4; lane++) begin
      int first;
      int last;
      int length;
      logic [23:0] start;
      if (!lanes[lane]) continue;
      first = region_first(slot) + int'(random.below(3));
      last = region_first(slot) + region_size - 1 - int'(random.below(3));
      length = int'(random.range(1, 4));
      start = random_start();
      put_lane(burst, 0, lane, setup_word(start, first, last, length, 1));
      next_number[lane][group] = start;
      plans[lane][group].delete();
      if (window_open[lane][group]) begin
        window_open[lane][group] = 0;
        open_windows[lane]--;
      end
    end
    queue_burst(burst);
  endfunction

  task automatic traffic_init(int groups, int size);
    int base;
    traffic_groups.delete();
    region_size = size;
    base = int'(random.below(128 - groups));
    for (int slot = 0; slot < groups; slot++) traffic_groups.push_back(base + slot);
    for (int slice = 0; slice < 4; slice++) begin
      open_windows[slice] = 0;
      for (int local_stream = 0; local_stream < 256; local_stream++) begin
        window_open[slice][local_stream] = 0;
        plans[slice][local_stream].delete();
      end
      post_range(slice, 0, groups * size, 30);
    end
    for (int slot = 0; slot < groups; slot++) traffic_setup_group(slot, 4'b1111);
    note($sformatf("traffic on groups %0d to %0d", base, base + groups - 1));
  endtask

  function automatic void plan_stream(int slice, int group);
    logic [23:0] number = next_number[slice][group];
    int choice = int'(random.below(100));
    if (choice < 55) begin
      plans[slice][group].push_back(int'(number));
      next_number[slice][group] = number + 24'd1;
    end else if (choice < 75 && open_windows[slice] < 3) begin
      int size = int'(random.range(2, 3));
      int order[$];
      for (int k = 0; k < size; k++) order.push_back(k);
      order.shuffle();
      if (order[0] == 0) begin
        order[0] = order[size - 1];
        order[size - 1] = 0;
      end
      foreach (order[k]) plans[slice][group].push_back(int'(number + 24'(order[k])));
      next_number[slice][group] = number + 24'(size);
      window_open[slice][group] = 1;
      open_windows[slice]++;
    end else if (choice < 83 && open_windows[slice] < 3) begin
      plans[slice][group].push_back(int'(number + 24'd1));
      plans[slice][group].push_back(int'(number + 24'd1));
      plans[slice][group].push_back(int'(number));
      next_number[slice][group] = number + 24'd2;
      window_open[slice][group] = 1;
      open_windows[slice]++;
    end else if (choice < 90) begin
      plans[slice][group].push_back(int'(number - 24'(random.range(1, 3))));
    end else begin
      for (int k = 0; k < 4; k++) plans[slice][group].push_back(int'(number + 24'(k)));
      next_number[slice][group] = number + 24'd4;
    end
  endfunction

  function automatic logic [23:0] take_plan(int slice, int group);
    logic [23:0] number = 24'(plans[slice][group].pop_front());
    if (plans[slice][group].size() == 0 && window_open[slice][group]) begin
      window_open[slice][group] = 0;
      open_windows[slice]--;
    end
    return number;
  endfunction

  function automatic void traffic_doorbells(int slot, int beats, int lane_percent);
    stq_tb_burst burst;
    if (slot + beats > traffic_groups.size()) beats = traffic_groups.size() - slot;
    if ((traffic_groups[slot] % 128) + beats > 128) beats = 128 - traffic_groups[slot] % 128;
    burst = make_burst(group_address(traffic_groups[slot]), beats, 3'd5, BURST_INCR);
    for (int beat = 0; beat < beats; beat++) begin
      int group = traffic_groups[slot + beat];
      for (int lane = 0; lane < 4; lane++) begin
        if (!random.percent(lane_percent)) continue;
        if (plans[lane][group].size() == 0) plan_stream(lane, group);
        put_lane(burst, beat, lane, doorbell_word(take_plan(lane, group)));
      end
    end
    queue_burst(burst);
  endfunction

  // eight-byte beats, one lane each, as a narrow master sends them
  function automatic void traffic_narrow(int slot, int lane);
    int group = traffic_groups[slot];
    int beats = 4 - lane;
    stq_tb_burst burst = make_burst(group_address(group) + 16'(8 * lane), beats, 3'd3, BURST_INCR);
    for (int beat = 0; beat < beats; beat++) begin
      int target = lane + beat;
      if (plans[target][group].size() == 0) plan_stream(target, group);
      burst.data[beat][64*target +: 64] = doorbell_word(take_plan(target, group));
      burst.strobe[beat][8*target +: 8] = 8'hFF;
    end
    queue_burst(burst);
  endfunction

  function automatic void traffic_setup_then_doorbell(int slot);
    int group = traffic_groups[slot];
    bit [3:0] lanes = '0;
    stq_tb_burst burst;
    for (int lane = 0; lane < 4; lane++) begin
      if (plans[lane][group].size() == 0 && random.percent(70)) lanes[lane] = 1;
    end
    if (lanes == 0) return;
    traffic_setup_group(slot, lanes);
    burst = make_burst(group_address(group), 1, 3'd5, BURST_INCR);
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) continue;
      put_lane(burst, 0, lane, doorbell_word(next_number[lane][group]));
      next_number[lane][group] = next_number[lane][group] + 24'd1;
    end
    queue_burst(burst);
  endfunction

  function automatic void traffic_post(int slot);
    int slice = int'(random.below(4));
    int index = region_first(slot) + int'(random.below(region_size));
    if (random.percent(50) && (index % 2) == 0 && index + 1 < region_first(slot) + region_size) post_range(slice, index, 2, 30);
    else post_range(slice, index, 1, 30);
  endfunction

  task automatic traffic_run(int bursts);
    traffic_stop = 0;
    for (int count = 0; count < bursts && !traffic_stop; count++) begin
      int slot = int'(random.below(traffic_groups.size()));
      int choice = int'(random.below(100));
      wait_queue_below(6);
      if (traffic_stop) break;
      if (choice < 55) begin
        traffic_doorbells(slot, int'(random.range(1, 4)), 75);
      end else if (choice < 65) begin
        for (int k = 0; k < 6; k++) traffic_doorbells(slot, 1, 100);
      end else if (choice < 72) begin
        traffic_narrow(slot, int'(random.below(4)));
      end else if (choice < 82) begin
        traffic_setup_then_doorbell(slot);
      end else begin
        traffic_post(slot);
      end
    end
  endtask

  // peak pattern

  // Every beat rings four streams, and exactly one of the four descriptors it releases asks for a
  // completion, so that completions arrive at one per cycle and the tracking FIFOs never fill.

  logic [23:0] peak_number[4][256];
  int peak_groups;

  task automatic peak_init(int groups);
    peak_groups = groups;
    for (int slot = 0; slot < groups; slot += 8) begin
      stq_tb_burst burst = make_burst(16'h2000 + group_address(slot), 8, 3'd5, BURST_INCR);
      for (int beat = 0; beat < 8; beat++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [23:0] start = random_start();
          put_lane(burst, beat, lane, setup_word(start, 2 * (slot + beat), 2 * (slot + beat) + 1, 1, 1));
          peak_number[lane][slot + beat] = start;
        end
      end
      queue_burst(burst);
    end

    // slice i holds the completion requests of groups i, i+4, i+8 and so on
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 2 * groups; index += 16) begin
        stq_tb_burst burst = make_burst(pool_address(slice, index), 8, 3'd5, BURST_INCR);
        for (int d = 0; d < 16; d++) begin
          put_half(burst, d / 2, d % 2, descriptor_word(((index + d) / 2) % 4 == slice));
        end
        queue_burst(burst);
      end
    end
  endtask

  function automatic void peak_burst(int beats);
    int start = int'(random.below(peak_groups - beats + 1));
    stq_tb_burst burst = make_burst(group_address(start), beats, 3'd5, BURST_INCR);
    for (int beat = 0; beat < beats; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        put_lane(burst, beat, lane, doorbell_word(peak_number[lane][start + beat]));
        peak_number[lane][start + beat] = peak_number[lane][start + beat] + 24'd1;
      end
    end
    queue_burst(burst);
  endfunction

  task automatic peak_run(int bursts);
    traffic_stop = 0;
    for (int count = 0; count < bursts && !traffic_stop; count++) begin
      wait_queue_below(4);
      if (traffic_stop) break;
      peak_burst(16);
    end
  endtask

  // runs

  task automatic run_workload();
    real doorbells_per_cycle;
    real descriptors_per_cycle;
    logic [31:0] phase_start;
    write_flag_base(random.next());
    peak_init(64);
    wait_quiet();
    note("peak doorbells start");
    phase_start = beat_number;
    fork
      peak_run(150);
      begin
        while (beat_number - phase_start < 96) @(posedge core_clk);
        window_start = cycle + 1;
        window_end = window_start + 2048;
        $display("FIGURE window_start_ns %0.3f", $realtime);
        while (cycle < window_end) @(posedge core_clk);
        $display("FIGURE window_end_ns %0.3f", $realtime);
      end
    join
    wait_quiet();
    doorbells_per_cycle = real'(window_doorbells) / real'(window_end - window_start);
    descriptors_per_cycle = real'(window_descriptors) / real'(window_end - window_start);
    $display("FIGURE doorbells_per_cycle %0.3f", doorbells_per_cycle);
    $display("FIGURE descriptors_per_cycle %0.3f", descriptors_per_cycle);
    if (doorbells_per_cycle < 4.0) fail($sformatf("doorbells per cycle %0.3f below 4.0", doorbells_per_cycle));
    if (descriptors_per_cycle < 4.0) fail($sformatf("descriptors per cycle %0.3f below 4.0", descriptors_per_cycle));
    check_counters();
  endtask

  task automatic run_latency();
    int worst = 0;
    logic [23:0] number[4][64];
    write_flag_base(random.next());

    // set up 16 groups with one-descriptor rings
    for (int group = 0; group < 16; group++) begin
      stq_tb_burst burst = make_burst(16'h2000 + group_address(group), 1, 3'd5, BURST_INCR);
      for (int lane = 0; lane < 4; lane++) begin
        number[lane][group] = random_start();
        put_lane(burst, 0, lane, setup_word(number[lane][group], 4 * group, 4 * group + 3, 1, 1));
      end
      queue_burst(burst);
    end
    for (int slice = 0; slice < 4; slice++) post_range(slice, 0, 64, 50);
    wait_quiet();

    for (int trial = 0; trial < 32; trial++) begin
      int group = int'(random.below(16));
      bit [3:0] lanes = (trial % 4 == 3) ? 4'b1111 : 4'(1 << (trial % 4));
      stq_tb_burst burst = make_burst(group_address(group), 1, 3'd5, BURST_INCR);
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane]) continue;
        put_lane(burst, 0, lane, doorbell_word(number[lane][group]));
        number[lane][group] = number[lane][group] + 24'd1;
        desc_rise_cycle[lane] = 0;
      end
      host_w_first_percent = (trial % 8 == 5) ? 100 : 0;
      host_aw_delay_max = (trial % 8 == 5) ? 2 : 0;
      queue_burst(burst);
      wait_quiet();
      for (int lane = 0; lane < 4; lane++) begin
        int latency;
        if (!lanes[lane]) continue;
        latency = int'(desc_rise_cycle[lane] - burst.w_cycle);
        if (desc_rise_cycle[lane] == 0) begin
          fail($sformatf("no descriptor seen on lane %0d for latency trial %0d", lane, trial));
          continue;
        end
        if (latency > worst) worst = latency;
        if (latency > 12) fail($sformatf("lane %0d latency %0d cycles, above 12", lane, latency));
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    check_counters();
  endtask

  // parking overflow, purges and lost streams
  task automatic run_overflow();
    int slice = 1;
    int stream_a = 4 * 10 + slice;
    int stream_b = 4 * 11 + slice;
    int filler = 4 * 12 + slice;
    int lost_streams[3] = '{4 * 3 + slice, 4 * 77 + slice, 4 * 255 + slice};
    write_flag_base(random.next());
    post_range(slice, 0, 64, 0);
    void'(setup_stream(stream_a, 24'd5, 0, 7, 1));
    void'(setup_stream(stream_b, 24'd100, 8, 15, 2));
    void'(setup_stream(filler, 24'd1, 16, 23, 1));
    foreach (lost_streams[k]) void'(setup_stream(lost_streams[k], 24'd1, 24 + 8 * k, 31 + 8 * k, 1));
    wait_quiet();

    // stream A fills the parking buffer, then overflows
    note("stream A overflows the parking buffer");
    for (int number = 6; number < 6 + PARK_ENTRIES; number++) void'(ring_doorbell(stream_a, 24'(number)));
    wait_quiet();
    check_register(slice + 1, REG_PARK_OCCUPANCY);
    void'(ring_doorbell(stream_a, 24'(6 + PARK_ENTRIES)));
    void'(ring_doorbell(stream_a, 24'd5));
    void'(ring_doorbell(stream_a, 24'(7 + PARK_ENTRIES)));
    wait_quiet();
    if (model.full_drops[slice] != 1 || !model.lost[slice][stream_a / 4]) fail("bench scenario: stream A did not overflow");
    check_slice_counters(slice);
    check_lost_word(slice, stream_a / 4);

    // stream B out of order afterwards
    note("stream B out of order");
    void'(ring_doorbell(stream_b, 24'd102));
    void'(ring_doorbell(stream_b, 24'd101));
    void'(ring_doorbell(stream_b, 24'd103));
    void'(ring_doorbell(stream_b, 24'd101));
    void'(ring_doorbell(stream_b, 24'd100));
    void'(ring_doorbell(stream_b, 24'd99));
    wait_quiet();
    check_slice_counters(slice);

    // a setup purges the parked entries of its stream
    void'(ring_doorbell(stream_b, 24'd106));
    void'(ring_doorbell(stream_b, 24'd107));
    wait_quiet();
    check_register(slice + 1, REG_PARK_OCCUPANCY);
    void'(setup_stream(stream_b, 24'd100, 8, 15, 2));
    wait_quiet();
    check_register(slice + 1, REG_PARK_OCCUPANCY);
    for (int number = 100; number <= 108; number++) void'(ring_doorbell(stream_b, 24'(number)));
    wait_quiet();
    check_slice_counters(slice);

    // a setup clears the lost stream
    void'(setup_stream(stream_a, 24'd30, 0, 7, 1));
    void'(ring_doorbell(stream_a, 24'd30));
    void'(ring_doorbell(stream_a, 24'd31));
    wait_quiet();
    check_lost_word(slice, stream_a / 4);
    check_slice_counters(slice);

    // fill the buffer, then three streams lose doorbells in consecutive beats
    note("three streams lost at once");
    for (int number = 2; number < 2 + PARK_ENTRIES; number++) void'(ring_doorbell(filler, 24'(number)));
    foreach (lost_streams[k]) void'(ring_doorbell(lost_streams[k], 24'd3));
    wait_quiet();
    if (model.full_drops[slice] != 4) fail("bench scenario: the three streams were not lost");
    check_slice_counters(slice);
    foreach (lost_streams[k]) check_lost_word(slice, lost_streams[k] / 4);
    foreach (lost_streams[k]) void'(ring_doorbell(lost_streams[k], 24'd1));
    void'(ring_doorbell(filler, 24'd1));
    wait_quiet();
    check_slice_counters(slice);

    // each setup clears its own stream only
    foreach (lost_streams[k]) begin
      void'(setup_stream(lost_streams[k], 24'd7, 24 + 8 * k, 31 + 8 * k, 1));
      wait_quiet();
      foreach (lost_streams[j]) check_lost_word(slice, lost_streams[j] / 4);
      void'(ring_doorbell(lost_streams[k], 24'd7));
    end
    wait_quiet();

    // the same on another slice, with duplicates
    slice = 3;
    post_range(slice, 100, 16, 0);
    void'(setup_stream(4 * 200 + slice, 24'hFF_FFFE, 100, 115, 3));
    for (int number = 13; number >= 0; number--) void'(ring_doorbell(4 * 200 + slice, 24'(number)));
    void'(ring_doorbell(4 * 200 + slice, 24'd3));
    wait_quiet();
    check_slice_counters(slice);
    void'(ring_doorbell(4 * 200 + slice, 24'hFF_FFFE));
    void'(ring_doorbell(4 * 200 + slice, 24'hFF_FFFF));
    void'(ring_doorbell(4 * 200 + slice, 24'd16));
    void'(ring_doorbell(4 * 200 + slice, 24'd17));
    void'(ring_doorbell(4 * 200 + slice, 24'd14));
    void'(ring_doorbell(4 * 200 + slice, 24'd15));
    void'(ring_doorbell(4 * 200 + slice, 24'd3));
    wait_quiet();
    check_lost_word(slice, 200);
    check_counters();

    // set up all 1024 streams, which purges every parked entry and clears every lost bit
    note("every stream set up");
    for (int half = 0; half < 2; half++) begin
      stq_tb_burst burst = make_burst(16'h2000 + 16'(half) * 16'h1000, 128, 3'd5, BURST_INCR);
      for (int beat = 0; beat < 128; beat++) begin
        for (int lane = 0; lane < 4; lane++) put_lane(burst, beat, lane, setup_word(24'(random.next()), 0, 0, 1, 0));
      end
      queue_burst(burst);
    end
    wait_quiet();
    check_lost_words();

    // fill the parking buffer of every slice
    note("every parking buffer full");
    for (int lane = 0; lane < 4; lane++) post_range(lane, 464, 16, 20);
    setup_every_slice(120, 24'd100, 464, 467, 1);
    setup_every_slice(121, 24'd50, 468, 471, 1);
    setup_every_slice(122, 24'd60, 472, 475, 1);
    wait_quiet();
    for (int number = 101; number <= 100 + PARK_ENTRIES; number++) ring_every_slice(120, 24'(number));
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) check_register(lane + 1, REG_PARK_OCCUPANCY);

    // overflow every slice, and give each counter a count
    ring_every_slice(121, 24'd52);
    ring_every_slice(121, 24'd50);
    ring_every_slice(120, 24'd101);
    ring_every_slice(120, 24'd99);
    ring_every_slice(123, 24'd0);
    for (int lane = 0; lane < 4; lane++) forced_events.push_back(lane);
    wait_quiet();
    check_counters();
    check_lost_words();

    // clear each counter by a write, then count again
    note("counters cleared on every slice");
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = REG_LATE_DROPS; address <= REG_UNEXPECTED_EVENTS; address++) begin
        write_register(lane + 1, address, 16'(random.next()));
      end
    end
    check_counters();
    ring_every_slice(122, 24'd61);
    ring_every_slice(121, 24'd51);
    ring_every_slice(120, 24'd102);
    ring_every_slice(120, 24'd98);
    ring_every_slice(123, 24'd1);
    for (int lane = 0; lane < 4; lane++) forced_events.push_back(lane);
    wait_quiet();
    check_counters();
    check_lost_words();

    // a setup clears one lost stream, then every parked entry leaves
    setup_every_slice(121, 24'd50, 468, 471, 1);
    wait_quiet();
    check_lost_words();
    ring_every_slice(120, 24'd100);
    ring_every_slice(121, 24'd50);
    wait_quiet();
    check_counters();
  endtask

  // posts racing doorbells, and partial strobes
  task automatic run_post_race();
    int slice = 0;
    logic [23:0] number[16];
    write_flag_base(random.next());

    // sixteen streams, each with a one-descriptor ring on an even index
    for (int k = 0; k < 16; k++) begin
      number[k] = 24'(random.below(1000));
      void'(setup_stream(4 * (20 + k) + slice, number[k], 2 * k, 2 * k, 1));
    end
    post_range(slice, 0, 32, 0);
    wait_quiet();

    for (int round = 0; round < 6; round++) begin
      int target = int'(random.below(16));
      note($sformatf("even-bank backlog, then post and doorbell of stream %0d", 4 * (20 + target) + slice));
      lane_hold[slice] = 1;
      for (int k = 0; k < 40; k++) begin
        int pick = int'(random.below(16));
        void'(ring_doorbell(4 * (20 + pick) + slice, number[pick]));
        number[pick] = number[pick] + 24'd1;
      end
      wait_cycles(60);
      lane_hold[slice] = 0;
      wait_cycles(int'(random.below(12)));
      void'(post_descriptor(slice, 2 * target, descriptor_word(0)));
      void'(ring_doorbell(4 * (20 + target) + slice, number[target]));
      number[target] = number[target] + 24'd1;
      wait_quiet();
    end

    // post and doorbell back to back without backlog, both beat orders of AW and W
    for (int round = 0; round < 8; round++) begin
      int target = int'(random.below(16));
      host_w_first_percent = round % 2 ? 100 : 0;
      void'(post_descriptor(slice, 2 * target, descriptor_word(0)));
      void'(ring_doorbell(4 * (20 + target) + slice, number[target]));
      number[target] = number[target] + 24'd1;
      wait_quiet();
    end
    host_w_first_percent = 0;

    // posts to alternating banks behind a long chain, then the doorbell of D
    slice = 2;
    note("posts A to D behind a long chain");
    post_range(slice, 200, 200, 0);
    post_range(slice, 420, 4, 0);
    void'(setup_stream(4 * 50 + slice, 24'd1, 200, 399, 200));
    void'(setup_stream(4 * 51 + slice, 24'd1, 423, 423, 1));
    void'(setup_stream(4 * 52 + slice, 24'd1, 420, 420, 1));
    void'(setup_stream(4 * 53 + slice, 24'd1, 421, 421, 1));
    void'(setup_stream(4 * 54 + slice, 24'd1, 422, 422, 1));
    wait_quiet();
    lane_ready_percent[slice] = 70;
    void'(ring_doorbell(4 * 50 + slice, 24'd1));
    begin
      stq_tb_burst burst = make_burst(pool_address(slice, 420), 2, 3'd5, BURST_INCR);
      for (int d = 0; d < 4; d++) put_half(burst, d / 2, d % 2, descriptor_word(0));
      queue_burst(burst);
    end
    void'(ring_doorbell(4 * 51 + slice, 24'd1));
    void'(ring_doorbell(4 * 52 + slice, 24'd1));
    void'(ring_doorbell(4 * 53 + slice, 24'd1));
    void'(ring_doorbell(4 * 54 + slice, 24'd1));
    wait_quiet();
    lane_ready_percent[slice] = 100;

    // partial and sparse strobes on posts
    note("partial and sparse strobes");
    for (int round = 0; round < 4; round++) begin
      stq_tb_burst burst = make_burst(pool_address(slice, 420), 2, 3'd5, BURST_INCR);
      burst.data[0] = {descriptor_word(0), descriptor_word(0)};
      burst.data[1] = {descriptor_word(0), descriptor_word(0)};
      case (round)
        0: burst.strobe[0] = 32'h00FF_FFFF;
        1: burst.strobe[0] = 32'hFFFF_5555;
        2: burst.strobe[0] = 32'h0000_FFFF;
        default: burst.strobe[0] = 32'h8000_0001;
      endcase
      burst.strobe[1] = (round == 2) ? 32'hFFFF_0000 : 32'hFFFF_FFFF;
      queue_burst(burst);
      for (int k = 0; k < 4; k++) void'(ring_doorbell(4 * (51 + k) + slice, 24'(2 + round)));
      wait_quiet();
    end

    // partial strobes on trigger and table lanes
    begin
      stq_tb_burst burst = make_burst(group_address(51), 1, 3'd5, BURST_INCR);
      burst.data[0] = {4{doorbell_word(24'd6)}};
      burst.strobe[0] = 32'h0F00_FF00;
      queue_burst(burst);
      burst = make_burst(16'h2000 + group_address(52), 1, 3'd5, BURST_INCR);
      burst.data[0] = {4{setup_word(24'd1, 0, 0, 1, 1)}};
      burst.strobe[0] = 32'h0000_7F00;
      queue_burst(burst);
    end
    wait_quiet();
    check_counters();
  endtask

  // parking reuse, ring wraps, setups after re-injection, one stream every cycle
  task automatic run_parking();
    int slice = 2;
    logic [23:0] number;
    write_flag_base(random.next());
    post_range(slice, 0, 128, 20);
    for (int k = 0; k < 8; k++) void'(setup_stream(4 * (60 + k) + slice, 24'd1000 * 24'(k), 8 * k, 8 * k + 7, 1));
    wait_quiet();

    // more out-of-order pairs than parking entries, resolved one at a time
    note($sformatf("%0d out-of-order pairs", PARK_ENTRIES + 8));
    for (int pair = 0; pair < PARK_ENTRIES + 8; pair++) begin
      int k = pair % 8;
      number = 24'd1000 * 24'(k) + 24'(2 * (pair / 8));
      void'(ring_doorbell(4 * (60 + k) + slice, number + 24'd1));
      wait_cycles(20);
      void'(ring_doorbell(4 * (60 + k) + slice, number));
      wait_quiet();
    end
    check_slice_counters(slice);

    // ring 16 to 21 with chains of four
    note("chain across the end of its ring");
    void'(setup_stream(4 * 70 + slice, 24'd1, 16, 21, 4));
    for (int k = 1; k <= 6; k++) void'(ring_doorbell(4 * 70 + slice, 24'(k)));
    wait_quiet();

    // rings that wrap through index 511 and rings given as last before first
    post_range(slice, 504, 8, 20);
    void'(setup_stream(4 * 71 + slice, 24'd1, 506, 3, 5));
    void'(setup_stream(4 * 72 + slice, 24'd1, 40, 35, 3));
    for (int k = 1; k <= 4; k++) begin
      void'(ring_doorbell(4 * 71 + slice, 24'(k)));
      void'(ring_doorbell(4 * 72 + slice, 24'(k)));
    end
    wait_quiet();

    // doorbell 1 and a setup back to back while 2 is parked
    for (int round = 0; round < 4; round++) begin
      int stream = 4 * 73 + slice;
      int new_start = round < 2 ? 1 : 2;
      note($sformatf("doorbell and setup back to back, new run starts at %0d", new_start));
      void'(setup_stream(stream, 24'd1, 48, 51, 1));
      void'(ring_doorbell(stream, 24'd2));
      wait_quiet();
      host_w_first_percent = round % 2 ? 100 : 0;
      void'(ring_doorbell(stream, 24'd1));
      void'(setup_stream(stream, 24'(new_start), 56, 59, 2));
      host_w_first_percent = 0;
      wait_quiet();
      void'(ring_doorbell(stream, 24'(new_start)));
      void'(ring_doorbell(stream, 24'(new_start + 1)));
      wait_quiet();
      check_slice_counters(slice);
    end

    // one stream every cycle on all four slices, in and out of order
    note("one stream every cycle");
    for (int lane = 0; lane < 4; lane++) begin
      post_range(lane, 200, 16, 25);
      void'(setup_stream(4 * 90 + lane, 24'hFF_FFF0, 200, 215, 1));
    end
    wait_quiet();
    for (int round = 0; round < 2; round++) begin
      for (int beat = 0; beat < 32; beat++) begin
        stq_tb_burst burst = make_burst(group_address(90), 1, 3'd5, BURST_INCR);
        int offset = round == 0 ? beat : (beat ^ 1);
        for (int lane = 0; lane < 4; lane++) begin
          put_lane(burst, 0, lane, doorbell_word(24'hFF_FFF0 + 24'(32 * round + offset)));
        end
        queue_burst(burst);
      end
      wait_quiet();
    end

    // a setup followed at once by a doorbell, every other beat
    for (int beat = 0; beat < 16; beat++) begin
      stq_tb_burst burst = make_burst(16'h2000 + group_address(90), 1, 3'd5, BURST_INCR);
      for (int lane = 0; lane < 4; lane++) put_lane(burst, 0, lane, setup_word(24'(beat * 3), 200 + beat % 8, 215, 2, 1));
      queue_burst(burst);
      burst = make_burst(group_address(90), 1, 3'd5, BURST_INCR);
      for (int lane = 0; lane < 4; lane++) put_lane(burst, 0, lane, doorbell_word(24'(beat * 3)));
      queue_burst(burst);
    end
    wait_quiet();
    check_counters();

    // chains longer than their ring are capped at the ring size
    note("chains longer than their ring");
    void'(setup_stream(4 * 74 + slice, 24'd1, 100, 102, 5));
    void'(setup_stream(4 * 75 + slice, 24'd1, 110, 110, 3));
    for (int k = 1; k <= 3; k++) begin
      void'(ring_doorbell(4 * 74 + slice, 24'(k)));
      void'(ring_doorbell(4 * 75 + slice, 24'(k)));
    end
    wait_quiet();
    check_slice_counters(slice);

    // A setup followed at once by its doorbells, so that the ring size and distance pass from
    // one entry to the next. Rings of 16 to 63 entries, with chains that cross their end.
    note("back-to-back chains across the end of rings of 16 to 63 entries");
    for (int lane = 0; lane < 4; lane++) post_range(lane, 300, 200, 20);
    wait_quiet();
    begin
      int first[4] = '{300, 360, 400, 450};
      int last[4] = '{351, 379, 447, 494};
      int length[4] = '{52, 7, 13, 10};
      int doorbells[4] = '{4, 8, 8, 10};
      for (int ring = 0; ring < 4; ring++) begin
        logic [23:0] start = random_start();
        setup_every_slice(91, start, first[ring], last[ring], length[ring]);
        for (int k = 0; k < doorbells[ring]; k++) ring_every_slice(91, start + 24'(k));
        wait_quiet();
      end
    end
    check_counters();

    // a doorbell one entry behind the setup that disabled its stream
    note("doorbells one entry behind a disabling setup");
    setup_every_slice(92, 24'd0, 300, 303, 1);
    setup_every_slice(93, 24'd0, 304, 307, 1);
    wait_quiet();
    for (int round = 0; round < 2; round++) begin
      setup_every_slice(92, 24'd1, 300, 303, 1, 0);
      if (round == 0) empty_beat(93);
      else ring_every_slice(93, 24'd0);
      ring_every_slice(92, 24'd1);
      wait_quiet();
      setup_every_slice(92, 24'd0, 300, 303, 1);
      wait_quiet();
    end
    check_counters();

    // An early doorbell, the doorbell before it and a setup, back to back. The early one lands
    // in each parking slot in turn, behind one more parked entry of another stream each round.
    note("setup right behind an early doorbell and a release, in every parking slot");
    setup_every_slice(94, 24'd10, 308, 311, 1);
    setup_every_slice(95, 24'd0, 312, 315, 1);
    wait_quiet();
    number = 24'd10;
    for (int slot = 0; slot < PARK_ENTRIES; slot++) begin
      ring_every_slice(94, number + 24'd5);
      ring_every_slice(94, number);
      setup_every_slice(94, number + 24'd5, 308, 311, 1);
      wait_quiet();
      ring_every_slice(94, number + 24'd5);
      if (slot < PARK_ENTRIES - 1) ring_every_slice(95, 24'(slot + 1));
      number = number + 24'd6;
      wait_quiet();
    end
    check_counters();
    ring_every_slice(95, 24'd0);
    wait_quiet();
    check_counters();
  endtask

  // errors, disabled streams, slice enable and unexpected events
  task automatic run_errors();
    bit error;
    ring_result_t result;
    write_flag_base(random.next());
    traffic_init(8, 16);
    wait_quiet();

    // the unmapped window answers DECERR and writes nothing
    note("unmapped and non-INCR bursts");
    for (int k = 0; k < 3; k++) begin
      stq_tb_burst burst = make_burst(16'h4000 + 16'(random.below(512)) * 32, k + 1, 3'd5, BURST_INCR);
      for (int beat = 0; beat <= k; beat++) begin
        burst.data[beat] = {random.wide(), random.wide()};
        burst.strobe[beat] = 32'hFFFF_FFFF;
      end
      queue_burst(burst);
    end

    // FIXED and WRAP bursts are consumed and change nothing
    begin
      stq_tb_burst burst = make_burst(group_address(traffic_groups[0]), 2, 3'd5, BURST_FIXED);
      for (int lane = 0; lane < 4; lane++) begin
        put_lane(burst, 0, lane, doorbell_word(next_number[lane][traffic_groups[0]]));
        put_lane(burst, 1, lane, doorbell_word(next_number[lane][traffic_groups[0]]));
      end
      queue_burst(burst);
      burst = make_burst(pool_address(1, 0), 4, 3'd5, BURST_WRAP);
      for (int beat = 0; beat < 4; beat++) begin
        put_half(burst, beat, 0, descriptor_word(0));
        put_half(burst, beat, 1, descriptor_word(0));
      end
      queue_burst(burst);
      burst = make_burst(16'h2000 + group_address(traffic_groups[1]), 2, 3'd5, BURST_WRAP);
      for (int lane = 0; lane < 4; lane++) begin
        put_lane(burst, 0, lane, setup_word(24'd0, 0, 0, 1, 0));
        put_lane(burst, 1, lane, setup_word(24'd0, 0, 0, 1, 0));
      end
      queue_burst(burst);
    end
    wait_quiet();
    traffic_run(40);
    wait_quiet();
    check_counters();

    // streams never set up, or set up disabled
    note("disabled streams");
    for (int k = 0; k < 4; k++) void'(ring_doorbell(4 * 250 + k, 24'd0));
    void'(setup_stream(4 * 251 + 1, 24'd9, 0, 3, 1, 0));
    void'(ring_doorbell(4 * 251 + 1, 24'd9));
    void'(ring_doorbell(4 * 251 + 1, 24'd10));
    wait_quiet();
    check_counters();

    // slice 2 disabled drops doorbells but still takes setups
    note("slice 2 disabled");
    write_register(3, REG_CONTROL, 16'hFFFE);
    check_register(3, REG_CONTROL);
    traffic_run(30);
    wait_quiet();
    check_slice_counters(2);
    for (int slot = 0; slot < traffic_groups.size(); slot++) traffic_setup_group(slot, 4'b0100);
    wait_quiet();
    write_register(3, REG_CONTROL, 16'hFFFF);
    check_register(3, REG_CONTROL);
    traffic_run(30);
    wait_quiet();

    // ENABLE of every slice cleared and set again
    note("ENABLE on every slice");
    for (int slice = 0; slice < 4; slice++) begin
      write_register(slice + 1, REG_CONTROL, 16'h0000);
      check_register(slice + 1, REG_CONTROL);
    end
    traffic_run(10);
    wait_quiet();
    for (int slice = 0; slice < 4; slice++) begin
      write_register(slice + 1, REG_CONTROL, 16'h0001);
      check_register(slice + 1, REG_CONTROL);
    end
    for (int slot = 0; slot < traffic_groups.size(); slot++) traffic_setup_group(slot, 4'b1111);
    wait_quiet();
    check_counters();

    // unexpected completion events
    note("unexpected events");
    forced_events.push_back(3);
    forced_events.push_back(0);
    forced_events.push_back(3);
    wait_quiet();
    check_counters();

    // m_axi error responses
    note("flag write errors");
    flag_error_percent = 40;
    flag_b_delay_max = 3;
    traffic_run(60);
    wait_quiet();
    flag_error_percent = 0;
    check_register(0, REG_FLAG_ERRORS);

    // counters clear on any write
    write_register(0, REG_STRB_ERRORS, 16'h1234);
    write_register(0, REG_DECODE_ERRORS, 16'h0000);
    write_register(0, REG_FLAG_ERRORS, 16'hFFFF);
    write_register(0, REG_BURST_ERRORS, 16'h0001);
    for (int slice = 0; slice < 4; slice++) begin
      for (int address = 1; address <= 6; address++) write_register(slice + 1, address, 16'(random.next()));
    end
    check_counters();

    // unknown and read-only registers, headers that name no node
    note("ring errors");
    ring_write(0, 8, 16'h00AA, error);
    if (!error) fail("write to top address 8 did not fail");
    check_register(0, 8);
    check_register(0, 9'h1FF);
    for (int slice = 0; slice < 4; slice++) begin
      check_register(slice + 1, 8);
      check_register(slice + 1, 9'h00F);
      check_register(slice + 1, 9'h020);
      check_register(slice + 1, 9'h1FF);
      ring_write(slice + 1, REG_PARK_OCCUPANCY, 16'h0005, error);
      if (!error) fail($sformatf("write to slice %0d PARK_OCCUPANCY did not fail", slice));
      ring_write(slice + 1, REG_LOST0 + 3, 16'hFFFF, error);
      if (!error) fail($sformatf("write to slice %0d LOST3 did not fail", slice));
    end
    for (int hop = 5; hop <= 7; hop++) begin
      logic [15:0] data = 16'(random.next());
      ring_access(hop, 9'h003, hop == 6, data, result);
      if (!result.completed || result.done || result.error || result.hop != hop - 5 || result.data != data) begin
        fail($sformatf("header with hop %0d came back as %h %h", hop, result.header, result.data));
      end
    end
    check_counters();
  endtask

  // core reset in a burst and in mid-traffic
  task automatic run_core_reset();
    stq_tb_burst burst;
    logic [15:0] value;
    bit error;
    int slice_groups = 4;
    write_flag_base(random.next());

    // completion requests on every lane, with a few events let through
    post_range(0, 0, 16, 100);
    post_range(1, 0, 16, 100);
    post_range(2, 0, 16, 100);
    post_range(3, 0, 16, 100);
    for (int group = 0; group < slice_groups; group++) begin
      burst = make_burst(16'h2000 + group_address(group), 1, 3'd5, BURST_INCR);
      for (int lane = 0; lane < 4; lane++) put_lane(burst, 0, lane, setup_word(24'd1, 4 * group, 4 * group + 3, 1, 1));
      queue_burst(burst);
    end
    wait_quiet();
    note("completions outstanding on every lane, m_axi held off");
    flag_hold = 1;
    event_budget = 5;
    for (int group = 0; group < slice_groups; group++) begin
      burst = make_burst(group_address(group), 1, 3'd5, BURST_INCR);
      for (int lane = 0; lane < 4; lane++) put_lane(burst, 0, lane, doorbell_word(24'd1));
      queue_burst(burst);
    end
    while (model.waiting_chains(0) > 0 || aw_queue.size() > 0 || event_budget != 0 || cevt_valid) @(posedge core_clk);
    wait_cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      if (model.tracking[lane].size() == 0) fail($sformatf("no completion outstanding on lane %0d", lane));
    end

    // a four-beat burst, reset after its second beat
    burst = make_burst(group_address(8), 4, 3'd5, BURST_INCR);
    for (int beat = 0; beat < 4; beat++) for (int lane = 0; lane < 4; lane++) put_lane(burst, beat, lane, doorbell_word(24'd0));
    queue_burst(burst);
    while (burst.w_done < 2) @(posedge core_clk);
    core_reset_assert();
    event_budget = -1;
    flag_hold = 0;
    repeat (20) @(posedge ring_clk);

    // core registers of every node answer with an error while the core is in reset
    for (int hop = 0; hop <= 4; hop++) begin
      ring_read(hop, hop == 0 ? REG_FLAG_BASE0 : REG_LATE_DROPS, value, error);
      if (!error) fail($sformatf("%s read during core reset did not fail", register_name(hop, hop == 0 ? 0 : 1)));
    end
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(hop, REG_CONTROL, 16'h0000, error);
      if (!error) fail($sformatf("%s write during core reset did not fail", register_name(hop, REG_CONTROL)));
    end

    // the first access waits at the pins for the end of the walk
    for (int slice = 0; slice < 4; slice++) post_range(slice, 0, 16, 50);
    for (int group = 0; group < slice_groups; group++) begin
      burst = make_burst(16'h2000 + group_address(group), 1, 3'd5, BURST_INCR);
      for (int lane = 0; lane < 4; lane++) put_lane(burst, 0, lane, setup_word(24'd1, 4 * group, 4 * group + 3, 2, 1));
      queue_burst(burst);
    end
    burst = make_burst(group_address(0), slice_groups, 3'd5, BURST_INCR);
    for (int beat = 0; beat < slice_groups; beat++) for (int lane = 0; lane < 4; lane++) put_lane(burst, beat, lane, doorbell_word(24'd1));
    queue_burst(burst);
    event_percent = 0;
    core_reset_release();
    begin
      stq_tb_burst first = aw_queue[0];
      int waited = 0;
      while (!first.aw_done) begin
        @(posedge core_clk);
        waited++;
        if (waited > WALK_CYCLES + 64) begin
          fail("first access after core reset not taken");
          break;
        end
      end
      note($sformatf("first access taken %0d cycles after release", cycle - core_release_cycle));
    end
    wait_walk();
    write_flag_base(random.next());
    event_percent = 100;
    wait_quiet();
    check_counters();

    // core reset alone in mid-traffic, with ring accesses running
    note("core reset in mid-traffic");
    busy_knobs(80, 80, 80, 85);
    traffic_init(8, 16);
    fork
      traffic_run(100000);
      begin
        wait_cycles(300 + int'(random.below(200)));
        traffic_stop = 1;

        // the reset may cut a ring access short, which then fails
        fork
          ring_read(2, REG_DUP_DROPS, value, error);
          begin
            repeat (int'(random.below(4))) @(posedge ring_clk);
            core_reset_assert();
          end
        join
      end
    join
    repeat (6) @(posedge ring_clk);
    reset_interfaces();
    wait_cycles(12);
    ring_read(4, REG_CONTROL, value, error);
    if (!error) fail("slice register read during core reset did not fail");

    // first access again at the end of the walk, events held until the flag base is set
    event_percent = 0;
    traffic_init(8, 16);
    core_reset_release();
    wait_walk();
    write_flag_base(random.next());
    event_percent = 80;
    fork
      traffic_run(150);
      for (int k = 0; k < 4; k++) begin
        ring_read(0, REG_FLAG_BASE0 + k, value, error);
        if (error) fail("FLAG_BASE read after core reset failed");
      end
    join
    wait_quiet();
    check_counters();
  endtask

  // flag base updates and ring resets under full-rate completions
  task automatic run_ring();
    logic [63:0] old_base;
    logic [63:0] new_base;
    logic [15:0] value;
    bit error;
    ring_result_t result;
    old_base = random.next();
    write_flag_base(old_base);
    busy_knobs(100, 100, 100, 100);
    host_gap_percent = 0;
    peak_init(32);
    wait_quiet();

    // flag base rewritten during full-rate completions
    fork
      peak_run(30);
      begin
        wait_cycles(150);
        note("flag base rewritten under traffic");
        new_base = random.next();
        write_flag_base(new_base);
        for (int k = 0; k < 4; k++) check_register(0, k);
      end
    join
    wait_quiet();

    // a commit alone reuses the staged low words
    fork
      peak_run(20);
      begin
        logic [63:0] staged = {16'h5A5A, new_base[47:0]};
        wait_cycles(100);
        model.bases.push_back({staged, 32'(cycle), NEVER, 32'd0});
        ring_write(0, 3, 16'h5A5A, error);
        if (error) fail("FLAG_BASE3 write failed");
        model.bases[model.bases.size() - 1].confirm_cycle = cycle;
        new_base = staged;
        for (int k = 0; k < 4; k++) check_register(0, k);
      end
    join
    wait_quiet();

    // ring reset alone under traffic, then the first access after IDLE
    fork
      peak_run(40);
      begin
        wait_cycles(100);
        ring_reset_assert();
        repeat (12 + int'(random.below(8))) @(posedge ring_clk);
        ring_reset_release();
        ring_read(0, REG_FLAG_BASE0, value, error);
        if (error || value != new_base[15:0]) begin
          fail($sformatf("first access after ring reset: error %b value %h", error, value));
        end
        for (int k = 1; k < 4; k++) check_register(0, k);
      end
    join
    wait_quiet();
    check_counters();

    // a ring reset during the commit leaves the base wholly old or wholly new
    note("ring reset during a flag base commit");
    old_base = new_base;
    new_base = random.next();
    fork
      peak_run(30);
      begin
        wait_cycles(80);
        for (int word = 0; word < 3; word++) begin
          ring_write(0, word, new_base[16*word +: 16], error);
          if (error) fail("FLAG_BASE staging write failed");
        end
        model.bases.push_back({new_base, 32'(cycle), NEVER, 32'd0});
        fork
          ring_access(0, 3, 1, new_base[63:48], result);
          begin
            repeat (int'(random.below(6))) @(posedge ring_clk);
            ring_reset_assert();
          end
        join
        repeat (10) @(posedge ring_clk);
        ring_reset_release();
      end
    join
    wait_quiet();
    begin
      logic [63:0] seen;
      for (int k = 0; k < 4; k++) begin
        ring_read(0, k, value, error);
        seen[16*k +: 16] = value;
      end
      if (seen == new_base) begin
        model.bases[model.bases.size() - 1].confirm_cycle = cycle;
        note("commit went through");
      end else if (seen == old_base) begin
        if (model.bases[model.bases.size() - 1].uses != 0) begin
          fail($sformatf("%0d flag writes used base %h, which was never committed",
                         model.bases[model.bases.size() - 1].uses, new_base));
        end
        model.bases.delete(model.bases.size() - 1);
        note("commit was abandoned");
      end else begin
        fail($sformatf("flag base reads %h after an interrupted commit, expected %h or %h", seen, old_base, new_base));
      end
    end
    peak_run(20);
    wait_quiet();
    check_counters();

    // A master that sends an access before the first IDLE after a ring reset. No node has
    // seen IDLE, so the header and its DATA word, itself shaped like a header, pass unchanged.
    note("access sent before the first IDLE after a ring reset");
    early_header = {1'b1, 1'b1, 1'b0, 1'b0, 3'd0, REG_CONTROL};
    early_data = {1'b1, 1'b0, 1'b0, 1'b0, 3'd0, REG_CONTROL};
    for (int lead = 0; lead < 8; lead++) begin
      @(negedge ring_clk);
      ring_rst_n = 0;
      ring_ready = 0;
      early_words_sent = 1;
      ring_in = RING_BUSY;
      repeat (12) @(negedge ring_clk);
      ring_rst_n = 1;

      // send BUSY for a few cycles, then the header and its data
      repeat (lead) @(negedge ring_clk);
      ring_in = early_header;
      @(negedge ring_clk);
      ring_in = early_data;
      @(negedge ring_clk);
      ring_in = RING_IDLE;
      wait_ring_ready();
      early_words_sent = 0;
    end
    for (int slice = 0; slice < 4; slice++) check_register(slice + 1, REG_CONTROL);
    check_register(0, REG_STRB_ERRORS);
  endtask

  // mixed traffic with stalls everywhere
  task automatic run_random(int bursts);
    write_flag_base(random.next());
    traffic_init(12, 16);
    wait_quiet();
    traffic_run(bursts);
    wait_quiet();
    check_counters();
  endtask

  task automatic run_backpressure();
    write_flag_base(random.next());
    busy_knobs(30, 30, 30, 60);
    traffic_init(12, 16);
    fork
      traffic_run(260);
      begin
        // hold each lane, then completions, then flag writes, long enough to fill the queues behind them
        for (int lane = 0; lane < 4; lane++) begin
          wait_cycles(150);
          lane_hold[lane] = 1;
          wait_cycles(250);
          lane_hold[lane] = 0;
        end
        event_percent = 0;
        wait_cycles(300);
        event_percent = 100;
        flag_hold = 1;
        wait_cycles(300);
        flag_hold = 0;
      end
    join
    wait_quiet(40000);
    check_counters();
  endtask

  // completion events in runs of four per lane

  localparam bit [3:0] EVENT_RUN_LANES = 4'b0011;
  localparam int EVENT_RUN_GROUPS = 8;
  localparam int EVENT_RUN_DOORBELLS = 3 * TRACK_ENTRIES;
  localparam int EVENT_RUN_LENGTH = 4;

  // wait for full tracking FIFOs and an idle host
  task automatic wait_tracking_full(int limit = 4000);
    int waited = 0;
    bit full = 0;
    while (!full) begin
      @(posedge core_clk);
      full = aw_queue.size() == 0 && w_queue.size() == 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (EVENT_RUN_LANES[lane] && model.tracking[lane].size() < TRACK_ENTRIES) full = 0;
      end
      waited++;
      if (waited > limit) begin
        fail({"tracking FIFOs never filled: ", busy_reason()});
        return;
      end
    end
  endtask

  // One event a cycle gives one record and one flag write a cycle, and with m_axi always ready
  // nothing else may lower cevt_ready. The flag window opens at the first flag write and closes at
  // the last, which leaves out the pipeline's fill and drain.
  task automatic measure_completion_run(int events);
    int event_cycles = 0;
    int taken = 0;
    int ready_low = 0;
    int starved = 0;
    int unsigned first_flag = 0;
    int unsigned last_flag = 0;
    int written = 0;
    int apart = 0;
    int window;
    int waited = 0;
    real flags_per_cycle;
    while (taken < events || written < events) begin
      @(posedge core_clk);
      waited++;
      if (waited > 8 * events + 200) begin
        fail($sformatf("completion run stuck after %0d of %0d events and %0d flag writes", taken, events, written));
        return;
      end

      // count the event handshakes
      if (cevt_valid) begin
        event_cycles++;
        if (cevt_ready) taken++;
        else ready_low++;
      end else if (event_cycles > 0 && taken < events) begin
        starved++;
      end

      // count the flag writes by their AW, whose W must be taken with it
      if (m_axi_awvalid && m_axi_awready) begin
        if (written == 0) first_flag = cycle;
        last_flag = cycle;
        written++;
        if (!(m_axi_wvalid && m_axi_wready)) apart++;
      end

      // report progress
      if (waited % 64 == 0) begin
        note($sformatf("%0d events taken, cevt_ready low in %0d of %0d cycles, %0d flag writes", taken, ready_low,
                       event_cycles, written));
      end
    end

    window = int'(last_flag - first_flag) + 1;
    flags_per_cycle = real'(written) / real'(window);
    note($sformatf("%0d events in %0d cycles, cevt_ready low in %0d", taken, event_cycles, ready_low));
    note($sformatf("%0d flag writes in %0d cycles, %0.3f a cycle", written, window, flags_per_cycle));
    if (starved > 0) begin
      fail($sformatf("no event offered in %0d cycles of the run, for want of a descriptor of its lane", starved));
    end
    if (ready_low > 0) begin
      fail($sformatf("cevt_ready low in %0d of %0d cycles of back-to-back events with m_axi always ready", ready_low,
                     event_cycles));
    end
    if (written != window) begin
      fail($sformatf("%0.3f flag writes a cycle during back-to-back events, expected 1.000 (%0d cycles without one)",
                     flags_per_cycle, window - written));
    end
    if (apart > 0) begin
      fail($sformatf("AW and W of %0d flag writes taken in different cycles with m_axi always ready", apart));
    end
  endtask

  task automatic run_completion_runs();
    logic [23:0] number[EVENT_RUN_GROUPS];
    int events = 0;
    write_flag_base(random.next());

    // set up one-descriptor chains that each request a completion
    for (int lane = 0; lane < 4; lane++) if (EVENT_RUN_LANES[lane]) post_range(lane, 0, EVENT_RUN_GROUPS, 100);
    for (int group = 0; group < EVENT_RUN_GROUPS; group++) begin
      number[group] = random_start();
      setup_every_slice(group, number[group], group, group, 1, 1, EVENT_RUN_LANES);
    end
    wait_quiet();

    // Hold the events and ring three times the tracking depth, so that each lane keeps
    // descriptors owed through the run while the rest wait behind its full tracking FIFO.
    note($sformatf("%0d doorbells on each of lanes %b, events held", EVENT_RUN_DOORBELLS, EVENT_RUN_LANES));
    event_percent = 0;
    for (int k = 0; k < EVENT_RUN_DOORBELLS; k++) begin
      ring_every_slice(k % EVENT_RUN_GROUPS, number[k % EVENT_RUN_GROUPS], EVENT_RUN_LANES);
      number[k % EVENT_RUN_GROUPS] = number[k % EVENT_RUN_GROUPS] + 24'd1;
    end
    wait_tracking_full();
    wait_cycles(16);
    note($sformatf("tracking full, %0d descriptors owed, %0d chains waiting", owed.size(), model.waiting_chains(0)));

    // plan one event a cycle in runs of four per lane
    for (int k = 0; k < EVENT_RUN_DOORBELLS / EVENT_RUN_LENGTH; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!EVENT_RUN_LANES[lane]) continue;
        for (int n = 0; n < EVENT_RUN_LENGTH; n++) planned_events.push_back(lane);
        events += EVENT_RUN_LENGTH;
      end
    end
    measure_completion_run(events);
    event_percent = 100;
    wait_quiet();
    check_counters();
  endtask

  // main

  // Every bench variable is set here, because gate-level runs start them at random values.
  function automatic void initialize();
    errors = 0;
    finished = 0;
    cycle = 0;
    ring_cycle = 0;
    bursts_answered = 0;
    events_taken = 0;
    flag_writes = 0;
    ring_accesses = 0;
    beat_number = 0;
    next_id = 0;
    aw_taken = 0;
    w_taken = 0;
    cevt_taken = 0;
    m_b_taken = 0;
    core_low_cycles = 0;
    core_release_cycle = 0;
    ring_low_cycles = 0;
    ring_busy = 0;
    ring_outstanding = 0;
    ring_ready = 0;
    early_words_sent = 0;
    early_header = '0;
    early_data = '0;
    window_start = 32'hFFFF_FFFF;
    window_end = 32'hFFFF_FFFF;
    window_doorbells = 0;
    window_descriptors = 0;
    traffic_stop = 0;
    for (int lane = 0; lane < 4; lane++) begin
      last_desc_valid[lane] = 0;
      last_desc_ready[lane] = 0;
      last_desc_data[lane] = '0;
      desc_rise_cycle[lane] = 0;
      open_windows[lane] = 0;
    end
    last_bvalid = 0;
    last_bready = 0;
    last_bid = '0;
    last_bresp = '0;
    last_m_awvalid = 0;
    last_m_awready = 0;
    last_m_awaddr = '0;
    last_m_wvalid = 0;
    last_m_wready = 0;
    last_m_wdata = '0;
    s_axi_awid = '0;
    s_axi_awaddr = '0;
    s_axi_awlen = '0;
    s_axi_awsize = '0;
    s_axi_awburst = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wlast = 0;
    cevt_data = '0;
    m_axi_bresp = '0;
    calm_knobs();
    reset_interfaces();
  endfunction

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired at %0.1f ns", watchdog_ns));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    ring_period = 4.0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 120000.0;
    begin
      int unsigned mixed;
      mixed = seed ^ 32'(test_name.len() * 7919);
      random = new(mixed);
    end
    model = new();
    initialize();
    note($sformatf("seed %0d, core period %0.3f ns", seed, core_period));
    start_run();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "overflow": run_overflow();
      "post_race": run_post_race();
      "parking": run_parking();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "ring": run_ring();
      "random": begin
        busy_knobs(80, 75, 85, 85);
        if (seed % 2 == 0) begin
          host_w_first_percent = 40;
          flag_error_percent = 10;
          busy_knobs(60, 60, 50, 90);
        end
        run_random(420);
      end
      "backpressure": run_backpressure();
      "completion_runs": run_completion_runs();
      default: fail({"unknown test ", test_name});
    endcase
    note("done");
    finish_run();
  end

endmodule
