// Testbench reference model
package stq_tb_pkg;

  import stq_pkg::*;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // A re-injected doorbell is in flight for at most this many later entries of its slice.
  localparam int REINJECT_WINDOW = 8;

  localparam logic [31:0] NEVER = 32'hFFFF_FFFF;

  typedef struct packed {
    logic [7:0] local_stream;
    logic [23:0] sequence_number;
    logic [31:0] beat;
  } parked_t;

  typedef struct packed {
    logic [31:0] beat;
    logic [127:0] value;
  } post_t;

  typedef struct packed {
    logic [7:0] local_stream;
    logic [23:0] sequence_number;
  } tracked_t;

  typedef struct packed {
    logic [63:0] record;
    logic [31:0] cycle;
  } flag_t;

  typedef struct packed {
    logic [63:0] value;
    logic [31:0] appear_cycle;
    logic [31:0] confirm_cycle;
    logic [31:0] uses;
  } base_t;

  // xorshift generator, so that a seed gives the same run on every simulator
  class stq_tb_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0) state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit == 0) return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  class stq_tb_chain;
    int slice;
    int local_stream;
    logic [23:0] sequence_number;
    bit floating;
    bit optional_release;
    int unsigned entry;
    logic [31:0] visible_beat;
    int index[$];
  endclass

  class stq_tb_burst;
    logic [3:0] id;
    logic [15:0] address;
    logic [7:0] length;
    logic [2:0] size;
    logic [1:0] burst_type;
    logic [255:0] data[$];
    logic [31:0] strobe[$];
    int aw_delay;
    bit w_first;
    bit aw_presented;
    bit w_presented;
    bit aw_done;
    int w_done;
    logic [1:0] response;
    int unsigned w_cycle;

    // Set the shape here and not in new(), because release 5.046 of Verilator miscompiles function
    // calls in constructor arguments.
    function void shape(logic [15:0] start, int beats, logic [2:0] beat_size, logic [1:0] kind);
      address = start;
      length = 8'(beats - 1);
      size = beat_size;
      burst_type = kind;
      for (int i = 0; i < beats; i++) begin
        data.push_back('0);
        strobe.push_back('0);
      end
      response = RESP_OKAY;
    endfunction
  endclass

  class stq_tb_model;

    // stream table
    logic [23:0] expected[4][256];
    int first[4][256];
    int last[4][256];
    int length[4][256];
    int pointer[4][256];
    bit enabled[4][256];
    bit lost[4][256];
    bit slice_enable[4];

    // parking and re-injection bookkeeping
    parked_t parking[4][$];
    int unsigned entries[4];
    int unsigned reinjections[4][$];

    // counters
    int late_drops[4];
    int full_drops[4];
    int dup_drops[4];
    int lost_drops[4];
    int disabled_drops[4];
    int unexpected_events[4];
    int strobe_errors;
    int decode_errors;
    int flag_errors;
    int burst_errors;

    // pool contents with the beat that posted them
    post_t pool[4][512][$];

    // released chains per lane
    stq_tb_chain pending[4][$];
    stq_tb_chain current[4];
    int position[4];
    int released_chains;
    int sent_descriptors;

    // completion tracking and flag writes
    tracked_t tracking[4][$];
    flag_t flags[1024][$];
    int flags_waiting;
    base_t bases[$];

    // scenario faults found by the model itself
    string problems[$];

    function new();
      reset_core();
    endfunction

    function void reset_core();
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 256; l++) begin
          expected[s][l] = '0;
          first[s][l] = 0;
          last[s][l] = 0;
          length[s][l] = 1;
          pointer[s][l] = 0;
          enabled[s][l] = 0;
          lost[s][l] = 0;
        end
        for (int d = 0; d < 512; d++) pool[s][d].delete();
        slice_enable[s] = 1;
        parking[s].delete();
        reinjections[s].delete();
        entries[s] = 0;
        late_drops[s] = 0;
        full_drops[s] = 0;
        dup_drops[s] = 0;
        lost_drops[s] = 0;
        disabled_drops[s] = 0;
        unexpected_events[s] = 0;
        pending[s].delete();
        current[s] = null;
        position[s] = 0;
        tracking[s].delete();
      end
      for (int f = 0; f < 1024; f++) flags[f].delete();
      flags_waiting = 0;
      bases.delete();
      strobe_errors = 0;
      decode_errors = 0;
      flag_errors = 0;
      burst_errors = 0;
    endfunction

    function int next_index(int slice, int local_stream, int index);
      if (((index + 1) % 512) == ((last[slice][local_stream] + 1) % 512)) return first[slice][local_stream];
      return (index + 1) % 512;
    endfunction

    // count re-injections of this slice that may still be in flight
    function int recent_reinjections(int slice);
      int count = 0;
      foreach (reinjections[slice][i]) begin
        if (entries[slice] - reinjections[slice][i] <= REINJECT_WINDOW) count++;
      end
      return count;
    endfunction

    function void purge(int slice, int local_stream);
      parked_t kept[$];
      foreach (parking[slice][i]) begin
        if (parking[slice][i].local_stream != 8'(local_stream)) kept.push_back(parking[slice][i]);
      end
      parking[slice] = kept;
    endfunction

    function void release_chain(int slice, int local_stream, logic [23:0] number, logic [31:0] beat,
                                bit reinjected);
      stq_tb_chain chain = new();
      int index = pointer[slice][local_stream];
      chain.slice = slice;
      chain.local_stream = local_stream;
      chain.sequence_number = number;
      chain.floating = reinjected;
      chain.optional_release = 0;
      chain.entry = entries[slice];
      chain.visible_beat = beat;
      for (int k = 0; k < length[slice][local_stream]; k++) begin
        bit posted = 0;
        foreach (pool[slice][index][i]) if (pool[slice][index][i].beat < beat) posted = 1;
        if (!posted) begin
          problems.push_back($sformatf("slice %0d stream %0d sequence %0d releases descriptor %0d, which was never posted",
                                       slice, local_stream, number, index));
        end
        chain.index.push_back(index);
        index = next_index(slice, local_stream, index);
      end
      pointer[slice][local_stream] = index;
      pending[slice].push_back(chain);
      released_chains++;
    endfunction

    function void doorbell(int slice, int local_stream, logic [23:0] number, logic [31:0] beat, bit reinjected);
      logic [23:0] distance;
      int found;
      if (!enabled[slice][local_stream] || !slice_enable[slice]) begin
        disabled_drops[slice]++;
        return;
      end
      if (lost[slice][local_stream]) begin
        lost_drops[slice]++;
        return;
      end
      distance = number - expected[slice][local_stream];
      if (distance == 0) begin
        release_chain(slice, local_stream, number, beat, reinjected);
        expected[slice][local_stream] = expected[slice][local_stream] + 24'd1;
        found = -1;
        foreach (parking[slice][i]) begin
          if (parking[slice][i].local_stream == 8'(local_stream) &&
              parking[slice][i].sequence_number == expected[slice][local_stream]) found = i;
        end
        if (found >= 0) begin
          parked_t entry = parking[slice][found];
          parking[slice].delete(found);
          reinjections[slice].push_back(entries[slice]);
          doorbell(slice, local_stream, entry.sequence_number, entry.beat, 1);
        end
      end else if (distance < 24'h80_0000) begin
        found = 0;
        foreach (parking[slice][i]) begin
          if (parking[slice][i].local_stream == 8'(local_stream) && parking[slice][i].sequence_number == number) found = 1;
        end
        if (found) begin
          dup_drops[slice]++;
        end else begin
          if (parking[slice].size() + recent_reinjections(slice) >= PARK_ENTRIES &&
              recent_reinjections(slice) > 0) begin
            problems.push_back($sformatf("slice %0d: parking decision for stream %0d sequence %0d depends on re-injection timing",
                                         slice, local_stream, number));
          end
          if (parking[slice].size() >= PARK_ENTRIES) begin
            full_drops[slice]++;
            lost[slice][local_stream] = 1;
            purge(slice, local_stream);
          end else begin
            parking[slice].push_back({8'(local_stream), number, beat});
          end
        end
      end else begin
        late_drops[slice]++;
      end
    endfunction

    function void setup(int slice, int local_stream, logic [63:0] word);
      int ring_size;
      expected[slice][local_stream] = word[23:0];
      first[slice][local_stream] = int'(word[32:24]);
      last[slice][local_stream] = int'(word[41:33]);
      length[slice][local_stream] = int'(word[49:42]) + 1;

      // cap a chain at its ring size (0 stands for 512)
      ring_size = (int'(word[41:33]) - int'(word[32:24]) + 1) & 511;
      if (ring_size != 0 && length[slice][local_stream] > ring_size) begin
        length[slice][local_stream] = ring_size;
      end
      enabled[slice][local_stream] = word[50];
      pointer[slice][local_stream] = int'(word[32:24]);
      lost[slice][local_stream] = 0;
      purge(slice, local_stream);

      // a doorbell of this stream taken out for re-injection just before may be cancelled
      foreach (pending[slice][i]) begin
        if (pending[slice][i].local_stream == local_stream && pending[slice][i].floating &&
            entries[slice] - pending[slice][i].entry <= REINJECT_WINDOW) begin
          pending[slice][i].optional_release = 1;
        end
      end
    endfunction

    function void entry(int slice, bit is_setup, int local_stream, logic [63:0] word, logic [31:0] beat);
      entries[slice]++;
      while (reinjections[slice].size() > 0 && entries[slice] - reinjections[slice][0] > REINJECT_WINDOW) begin
        void'(reinjections[slice].pop_front());
      end
      if (is_setup) setup(slice, local_stream, word);
      else doorbell(slice, local_stream, word[23:0], beat, 0);
    endfunction

    // one accepted W beat and its share of the burst response
    function logic [1:0] host_beat(stq_tb_burst burst, int beat_index, logic [31:0] beat);
      logic [15:0] step;
      logic [15:0] address;
      logic [15:0] base;
      logic [255:0] data;
      logic [31:0] strobe;
      logic [1:0] response;
      response = RESP_OKAY;
      data = burst.data[beat_index];
      strobe = burst.strobe[beat_index];
      if (burst.burst_type != BURST_INCR) begin
        if (beat_index == 0) burst_errors++;
        return RESP_SLVERR;
      end
      step = 16'(1) << burst.size;
      address = (burst.address & ~(step - 16'd1)) + 16'(beat_index) * step;
      base = address & ~16'd31;
      if (base >= 16'h4000 && base < 16'h8000) begin
        decode_errors++;
        return RESP_DECERR;
      end
      if (base < 16'h4000) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [7:0] lane_strobe = strobe[8*lane +: 8];
          if (lane_strobe == 8'hFF) begin
            entry(lane, base >= 16'h2000, int'(base[12:5]), data[64*lane +: 64], beat);
          end else if (lane_strobe != 8'h00) begin
            strobe_errors++;
            response = RESP_SLVERR;
          end
        end
      end else begin
        int slice = int'(base[14:13]);
        for (int half = 0; half < 2; half++) begin
          logic [15:0] half_strobe = strobe[16*half +: 16];
          int index = int'((base - 16'h8000 - 16'h2000 * 16'(slice)) / 16) + half;
          if (half_strobe == 16'hFFFF) begin
            pool[slice][index].push_back({beat, data[128*half +: 128]});
          end else if (half_strobe != 16'h0000) begin
            strobe_errors++;
            response = RESP_SLVERR;
          end
        end
      end
      return response;
    endfunction

    function bit allowed(stq_tb_chain chain, int k, logic [127:0] data, output logic [127:0] expected_value);
      int index = chain.index[k];
      int start = 0;
      expected_value = 'x;
      foreach (pool[chain.slice][index][i]) begin
        if (pool[chain.slice][index][i].beat < chain.visible_beat) start = i;
      end
      if (pool[chain.slice][index].size() > 0) expected_value = pool[chain.slice][index][start].value;
      for (int i = start; i < pool[chain.slice][index].size(); i++) begin
        if (pool[chain.slice][index][i].value == data) return 1;
      end
      return 0;
    endfunction

    function string describe(stq_tb_chain chain);
      string text = $sformatf("stream %0d sequence %0d (%0d descriptors from %0d", chain.local_stream * 4 + chain.slice,
                              chain.sequence_number, chain.index.size(), chain.index[0]);
      if (chain.floating) text = {text, ", re-injected"};
      if (chain.optional_release) text = {text, ", may be cancelled"};
      return {text, ")"};
    endfunction

    // one descriptor taken on a lane
    function string descriptor(int lane, logic [127:0] data);
      stq_tb_chain chain;
      logic [127:0] expected_value;
      if (current[lane] == null) begin
        int choice = -1;
        for (int i = 0; i < pending[lane].size(); i++) begin
          stq_tb_chain candidate = pending[lane][i];
          bit eligible = 1;
          for (int j = 0; j < i; j++) begin
            if (pending[lane][j].local_stream == candidate.local_stream &&
                (!pending[lane][j].optional_release || candidate.optional_release)) eligible = 0;
          end
          if (eligible && allowed(candidate, 0, data, expected_value)) begin
            choice = i;
            break;
          end
          if (!candidate.floating) break;
        end
        if (choice < 0) begin
          if (pending[lane].size() == 0) return $sformatf("lane %0d sent %h with no chain released", lane, data);
          void'(allowed(pending[lane][0], 0, data, expected_value));
          return $sformatf("lane %0d sent %h, expected first descriptor %h of %s", lane, data, expected_value,
                           describe(pending[lane][0]));
        end
        chain = pending[lane][choice];
        begin
          stq_tb_chain kept[$];
          foreach (pending[lane][j]) begin
            if (j == choice) continue;
            if (j < choice && pending[lane][j].local_stream == chain.local_stream) continue;
            kept.push_back(pending[lane][j]);
          end
          pending[lane] = kept;
        end
        current[lane] = chain;
        position[lane] = 0;
      end else begin
        chain = current[lane];
        if (!allowed(chain, position[lane], data, expected_value)) begin
          return $sformatf("lane %0d sent %h, expected %h as descriptor %0d (index %0d) of %s", lane, data,
                           expected_value, position[lane], chain.index[position[lane]], describe(chain));
        end
      end
      sent_descriptors++;
      position[lane]++;
      if (position[lane] == chain.index.size()) current[lane] = null;
      if (data[COMPLETION_BIT]) begin
        if (tracking[lane].size() >= TRACK_ENTRIES) begin
          return $sformatf("lane %0d sent a completion request with %0d completions already tracked", lane,
                           tracking[lane].size());
        end
        tracking[lane].push_back({8'(chain.local_stream), chain.sequence_number});
      end
      return "";
    endfunction

    function int waiting_chains(bit include_optional);
      int count = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (current[lane] != null) count++;
        foreach (pending[lane][i]) if (include_optional || !pending[lane][i].optional_release) count++;
      end
      return count;
    endfunction

    function string waiting_summary();
      string text = "";
      for (int lane = 0; lane < 4; lane++) begin
        if (current[lane] != null) text = {text, $sformatf(" lane %0d inside %s;", lane, describe(current[lane]))};
        if (pending[lane].size() > 0) begin
          text = {text, $sformatf(" lane %0d waits for %0d chains from %s;", lane, pending[lane].size(),
                                  describe(pending[lane][0]))};
        end
      end
      return text;
    endfunction

    function void drop_optional();
      for (int lane = 0; lane < 4; lane++) begin
        stq_tb_chain kept[$];
        foreach (pending[lane][i]) if (!pending[lane][i].optional_release) kept.push_back(pending[lane][i]);
        pending[lane] = kept;
      end
    endfunction

    // one completion event taken at the pins
    function void event_taken(logic [63:0] data, int unsigned cycle);
      int lane = int'(data[1:0]);
      tracked_t entry;
      logic [9:0] stream;
      if (tracking[lane].size() == 0) begin
        unexpected_events[lane]++;
        return;
      end
      entry = tracking[lane].pop_front();
      stream = {entry.local_stream, 2'(lane)};
      flags[stream].push_back({data[31:2], stream, entry.sequence_number, 32'(cycle)});
      flags_waiting++;
    endfunction

    function int confirmed_base(int unsigned cycle);
      int found = -1;
      foreach (bases[i]) if (bases[i].confirm_cycle != NEVER && bases[i].confirm_cycle <= cycle) found = i;
      return found;
    endfunction

    // one flag write seen on m_axi
    function string flag_write(logic [63:0] address, logic [127:0] data, int unsigned cycle);
      logic [63:0] record = data[127:64];
      int stream = int'(record[33:24]);
      flag_t head;
      int known;
      bit address_ok = 0;
      string choices = "";
      if (flags[stream].size() == 0) begin
        return $sformatf("flag write to %h with data %h for stream %0d, which has no completion waiting", address,
                         data, stream);
      end
      head = flags[stream].pop_front();
      flags_waiting--;
      if (record != head.record || data[63:0] != {40'b0, head.record[23:0]}) begin
        return $sformatf("flag write of stream %0d carries %h, expected %h", stream, data,
                         {head.record, 40'b0, head.record[23:0]});
      end
      known = confirmed_base(head.cycle);
      if (known < 0) begin
        problems.push_back($sformatf("flag write of stream %0d with no flag base programmed", stream));
        return "";
      end
      for (int i = known; i < bases.size(); i++) begin
        if (i == known || bases[i].appear_cycle <= cycle) begin
          if (address == bases[i].value + 64'(stream) * 64'd16) begin
            address_ok = 1;
            bases[i].uses++;
          end
          choices = {choices, $sformatf(" %h", bases[i].value + 64'(stream) * 64'd16)};
        end
      end
      if (!address_ok) return $sformatf("flag write of stream %0d to %h, expected one of%s", stream, address, choices);
      return "";
    endfunction

    function int saturate(int count);
      return count > 65535 ? 65535 : count;
    endfunction

    function void slice_register(int slice, int address, output logic [15:0] value, output bit error);
      value = 16'd0;
      error = 0;
      case (address)
        0: value = {15'd0, slice_enable[slice]};
        1: value = 16'(saturate(late_drops[slice]));
        2: value = 16'(saturate(full_drops[slice]));
        3: value = 16'(saturate(dup_drops[slice]));
        4: value = 16'(saturate(lost_drops[slice]));
        5: value = 16'(saturate(disabled_drops[slice]));
        6: value = 16'(saturate(unexpected_events[slice]));
        7: value = 16'(parking[slice].size());
        default: begin
          if (address >= 16 && address < 32) begin
            for (int b = 0; b < 16; b++) value[b] = lost[slice][16 * (address - 16) + b];
          end else begin
            error = 1;
          end
        end
      endcase
    endfunction

    // returns 0 when the value is not known to the bench
    function bit top_register(int address, output logic [15:0] value, output bit error);
      int known = confirmed_base(NEVER - 1);
      value = 16'd0;
      error = 0;
      case (address)
        0, 1, 2, 3: begin
          if (known < 0) return 0;
          value = bases[known].value[16*address +: 16];
        end
        4: value = 16'(saturate(strobe_errors));
        5: value = 16'(saturate(decode_errors));
        6: value = 16'(saturate(flag_errors));
        7: value = 16'(saturate(burst_errors));
        default: error = 1;
      endcase
      return 1;
    endfunction

    function bit slice_writable(int address);
      return address >= 0 && address <= 6;
    endfunction

    function void slice_write(int slice, int address, logic [15:0] data);
      case (address)
        0: slice_enable[slice] = data[0];
        1: late_drops[slice] = 0;
        2: full_drops[slice] = 0;
        3: dup_drops[slice] = 0;
        4: lost_drops[slice] = 0;
        5: disabled_drops[slice] = 0;
        6: unexpected_events[slice] = 0;
        default: ;
      endcase
    endfunction

    function void top_write(int address);
      case (address)
        4: strobe_errors = 0;
        5: decode_errors = 0;
        6: flag_errors = 0;
        7: burst_errors = 0;
        default: ;
      endcase
    endfunction

  endclass

endpackage
