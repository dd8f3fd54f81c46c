// ============================================================================
// cf_bench_pkg.sv    Bench records, CRC and reference model
// ============================================================================

package cf_bench_pkg;

  import crowfoot_pkg::NUM_TAGS;

  typedef bit [127:0] word_t;
  typedef bit [255:0] beat_t;

  // ==========================================================================
  // Run state
  // ==========================================================================

  localparam int  MAX_HELD       = 64;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  REPLAY_LEAD    = 16;   // new responses tolerated between a replay request and its first re-sent response
  localparam int  REORDER_SPAN   = 6;    // cycles within which a read and a commit may reach a channel in either order
  localparam int  ACK_RACE       = 16;   // cycles after an acknowledge in which the released response may still be re-sent
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  CORE_RESET_MIN = 512;
  localparam int  RING_RESET_MIN = 8;
  localparam int  READY_RELEASE  = 8;    // clk_core edge after the rise of rst_core_n that first sees fab_req_ready
  localparam int  READY_LIMIT    = 10;
  localparam int  RING_FALL_SEEN = 4;    // ring cycles after the fall of rst_core_n from which frames get status 0x01
  localparam int  RING_RISE_SEEN = 8;    // ring cycles after the rise from which frames are served
  localparam int  PICK_MARGIN    = 3;    // cycles by which a read's last media beat must lead for its pick to be certain
  localparam int  ACK_REACH      = 191;  // furthest an acknowledge may lie behind the newest response received
  localparam int  ACK_REPLAY     = 'h100; // flag in link_ack_requests: a replay request in the acknowledge's cycle
  localparam int  ACK_PROBE      = 'h200; // flag in link_ack_requests: an acknowledge sent with nothing held

  string           test_name          = "basic";
  int              seed               = 1;
  real             deadline_ns        = 200000.0;
  bit              trace              = 0;

  bit              core_reset_pin     = 0;
  bit              ring_reset_pin     = 0;
  event            core_edge;
  event            core_fall;
  event            ring_edge;

  longint unsigned cycle              = 0;
  int              error_count        = 0;
  real             period_ns          = 1.0395;
  bit              link_idle          = 1;

  bit              core_in_reset      = 1;
  realtime         core_reset_edge_ns = 0.0;
  realtime         core_fall_ns       = 0.0;
  realtime         core_rise_ns       = 0.0;
  int              core_reset_count   = 0;
  int              release_count      = 0;

  // A private xorshift stream keeps every run repeatable from +seed alone.
  bit [63:0]       rng_state          = 64'h9E37_79B9_7F4A_7C15;

  // ==========================================================================
  // Records
  // ==========================================================================

  class cf_request;
    int         id         = 0;
    bit [7:0]   opcode     = '0;
    bit [11:0]  rtag       = '0;
    bit [3:0]   len        = '0;
    bit [3:0]   key_index  = '0;
    bit [31:0]  key        = '0;
    bit [35:0]  addr       = '0;
    word_t      payload[$];
    word_t      words[$];
    int         beat_count = 0;
    int         gap_before[$];

    bit         bad_ecrc  = 0;
    bit         framing   = 0;
    bit         late_last = 0;

    bit [7:0]   status_mask   = '0;
    bit         good_path     = 0;
    bit         key_uncertain = 0;
    bit         double_error  = 0;

    bit         queued          = 0;
    bit         header_accepted = 0;
    bit         ended           = 0;
    longint     accept_cycle    = 0;
    longint     end_cycle       = 0;
    longint     first_cmd_cycle = 0;
    int         hub_tag         = 0;
    int         commands_open   = 0;
    int         commands_total  = 0;
    int         wdata_open      = 0;
    word_t      read_data[16];
    bit         read_known[16];
    bit         read_error[16];
    bit         media_error     = 0;
    bit         measure_latency = 0;
    longint     media_done_cycle = -1;
    int         response_index   = -1;

    function new();
      hub_tag         = -1;
      first_cmd_cycle = -1;
      for (int i = 0; i < 16; i++) begin
        read_known[i] = 0;
        read_error[i] = 0;
      end
    endfunction

    function automatic bit is_read();
      return opcode == 8'h01;
    endfunction

    function automatic bit is_write();
      return opcode == 8'h02;
    endfunction

    function automatic int expected_beats();
      if (is_read()) begin
        return 1;
      end
      return (int'(len) + 4) / 2;
    endfunction

    function automatic string name();
      return $sformatf("rtag 0x%03h (op 0x%02h len %0d addr 0x%09h key %0d)", rtag, opcode, len, addr, key_index);
    endfunction
  endclass

  // Expected media command of one request on one channel
  class cf_command;
    cf_request request;
    int        channel     = 0;
    bit        write       = 0;
    bit [35:0] addr        = '0;
    int        count       = 0;
    int        offset      = 0;
    longint    event_cycle = 0;
    bit        optional    = 0;
    bit        taken       = 0;
    int        tag         = 0;
    int        data_beats  = 0;
  endclass

  class cf_response;
    bit [7:0]  seq  = '0;
    bit [11:0] rtag = '0;
    beat_t     beats[$];
    bit        released      = 0;
    longint    release_cycle = 0;
  endclass

  class cf_frame;
    bit [7:0]  bytes[8];
    bit [7:0]  returned[8];
    bit        done                 = 0;
    bit        lost                 = 0;
    bit        sent                 = 0;
    realtime   start_ns             = 0.0;
    realtime   arrival_ns           = 0.0;
    int        core_resets_at_start = 0;
    bit        check_data           = 0;
    bit [31:0] expect_data          = '0;
    bit [31:0] data_mask            = '0;
    int        expect_status        = 0;
    bit        errors_check         = 0;
    int        ecrc_count           = 0;
    int        key_low              = 0;
    int        key_high             = 0;
    bit [31:0] read_value           = '0;

    function new();
      expect_status = -1;
      data_mask     = '1;
    endfunction
  endclass

  // ==========================================================================
  // Knobs
  // ==========================================================================

  int rsp_ready_pct    = 100;
  int cmd_ready_pct    = 100;
  int wdata_ready_pct  = 100;
  int latency_low      = 8;
  int latency_high     = 40;
  int latency_long_pct = 0;
  int media_error_pct  = 0;
  bit media_error_first = 0;     // error on the first beat of every read of two or more words
  int media_gap_pct    = 0;
  bit media_in_order   = 0;
  int ack_mode         = 1;       // 0 withheld, 1 prompt, 2 random
  int replay_pct_x10   = 0;       // chance per response, in tenths of a percent, of a replay request
  int stale_ack_pct    = 0;
  bit [7:0] cmd_hold   = '0;       // channels whose controller keeps cmd_ready low
  bit [7:0] wdata_hold = '0;       // channels whose controller keeps wdata_ready low

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  cf_request  inflight[int];               // by rtag
  bit         rtag_busy[4096];
  int         request_count   = 0;
  int         response_count  = 0;
  int         replayed_count  = 0;
  int         next_rtag       = 0;

  cf_command  expected_commands[8][$];
  cf_request  hub_owner[NUM_TAGS];

  cf_response held[$];
  bit [7:0]   next_seq        = 0;
  int         replay_state    = 0;          // 0 idle, 1 requested, 2 re-sending
  int         replay_pointer  = 0;
  int         replay_lead     = 0;
  int         replays_done    = 0;
  bit         received_any    = 0;          // a response has arrived since the last core reset

  bit [31:0]  key_value[16];
  bit         key_valid[16];
  bit         key_open[16];                 // the entry may hold either variant
  bit [31:0]  key_alt_value[16];
  bit         key_alt_valid[16];
  int         key_busy[16];

  int         errors_ecrc     = 0;
  int         errors_key      = 0;
  int         errors_double   = 0;

  int         latency_max     = 0;
  int         latency_count   = 0;

  // Accepted write commands of one channel still waiting for their first data beat
  int         write_wait_limit = NUM_TAGS;  // +write_wait_limit=N
  int         write_wait_now[8];
  int         write_wait_peak[8];

  bit         tag_read_seen[64];
  bit         tag_write_seen[64];

  cf_request  tx_queue[$];
  cf_frame    ring_queue[$];

  int         link_ack_requests[$];          // explicit acknowledges, -1 for a replay request, -2 for a quiet cycle
  int         rx_partial      = 0;           // beats of a response packet received so far
  int         tx_beats_taken  = 0;           // beats of the current request packet taken so far

  // Egress measurement
  bit         measure_on            = 0;
  longint     measure_cycles        = 0;
  longint     measure_payload_words = 0;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Every routine is a static method, because Verilator inlines package functions at each call.
  class cf_ref;

    // ========================================================================
    // Messages
    // ========================================================================

    static function automatic void fail(string text);
      error_count++;
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    endfunction

    static function automatic void note(string text);
      $display("[%0.3f ns] %s", $realtime, text);
    endfunction

    // ========================================================================
    // Random numbers
    // ========================================================================

    static function automatic void rng_seed(longint unsigned seed);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (rng_state == 0) begin
        rng_state = 1;
      end
    endfunction

    static function automatic bit [63:0] rand64();
      rng_state = rng_state ^ (rng_state >> 12);
      rng_state = rng_state ^ (rng_state << 25);
      rng_state = rng_state ^ (rng_state >> 27);
      return rng_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function automatic int unsigned rand_below(int unsigned n);
      if (n == 0) begin
        return 0;
      end
      return int'(rand64() % n);
    endfunction

    static function automatic int rand_range(int low, int high);
      return low + int'(rand_below(high - low + 1));
    endfunction

    static function automatic bit chance(int percent);
      return rand_below(100) < percent;
    endfunction

    static function automatic word_t rand_word();
      return {rand64(), rand64()};
    endfunction

    // Payload words with long runs of zeros and ones now and then
    static function automatic word_t payload_word();
      case (rand_below(10))
        0:       return '0;
        1:       return '1;
        2:       return {64'h0, rand64()};
        3:       return {16{8'hA5}};
        default: return rand_word();
      endcase
    endfunction

    static function automatic bit [63:0] mix64(bit [63:0] value);
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    // Media contents before the first write, a fixed function of the address
    static function automatic word_t media_initial_word(bit [35:0] address);
      return {mix64({28'h5A5_0001, address}), mix64({28'h0C3_0002, address})};
    endfunction

    // ========================================================================
    // ECRC
    // ========================================================================

    static function automatic bit [31:0] crc_byte(bit [31:0] state, bit [7:0] data);
      state = state ^ {24'h0, data};
      for (int i = 0; i < 8; i++) begin
        state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
      end
      return state;
    endfunction

    static function automatic bit [31:0] crc_word(bit [31:0] state, word_t word);
      for (int b = 0; b < 16; b++) begin
        state = crc_byte(state, word[8*b +: 8]);
      end
      return state;
    endfunction

    static function automatic bit [31:0] ecrc_of(word_t words[$], int count);
      bit [31:0] state = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++) begin
        state = crc_word(state, words[i]);
      end
      return ~state;
    endfunction

    static function automatic bit crc_selftest();
      bit [31:0] state = 32'hFFFF_FFFF;
      string text = "123456789";
      for (int i = 0; i < text.len(); i++) begin
        state = crc_byte(state, text[i]);
      end
      return ~state == 32'hCBF4_3926;
    endfunction

    // ========================================================================
    // Addresses and pieces
    // ========================================================================

    // Granule pieces of a request: channel, first word address, word count, payload offset
    static function automatic void pieces_of(bit [35:0] addr, int words, ref int channel[$], ref bit [35:0] first[$],
                                      ref int count[$], ref int offset[$]);
      bit [35:0] word_address = '0;
      channel.delete();
      first.delete();
      count.delete();
      offset.delete();
      for (int i = 0; i < words; i++) begin
        word_address = addr + 36'(i);
        if (i == 0 || word_address[1:0] == 2'd0) begin
          channel.push_back(int'(word_address[4:2]));
          first.push_back(word_address);
          count.push_back(1);
          offset.push_back(i);
        end else begin
          count[count.size() - 1] = count[count.size() - 1] + 1;
        end
      end
    endfunction

    // ========================================================================
    // Request construction
    // ========================================================================

    static function automatic int take_rtag();
      for (int i = 0; i < 4096; i++) begin
        int candidate = (next_rtag + i) % 4096;
        if (!rtag_busy[candidate]) begin
          rtag_busy[candidate] = 1;
          next_rtag = (candidate + 1) % 4096;
          return candidate;
        end
      end
      fail("bench ran out of rtags");
      return 0;
    endfunction

    static function automatic word_t header_word(bit [7:0] opcode, bit [11:0] rtag, bit [3:0] len, bit [3:0] key_index,
                                          bit [31:0] key, bit [35:0] addr);
      word_t word = '0;
      word[7:0]   = opcode;
      word[19:8]  = rtag;
      word[23:20] = len;
      word[27:24] = key_index;
      word[63:32] = key;
      word[99:64] = addr;
      return word;
    endfunction

    // Words, beats and gaps from the fields; the ECRC word carries junk above bit 31
    static function automatic void pack(cf_request r, int gap_percent, int gap_max);
      word_t all[$];
      bit [31:0] crc = '0;
      word_t ecrc;
      r.words.delete();
      all.push_back(header_word(r.opcode, r.rtag, r.len, r.key_index, r.key, r.addr));
      foreach (r.payload[i]) begin
        all.push_back(r.payload[i]);
      end
      crc  = ecrc_of(all, all.size());
      ecrc = {rand64(), rand64()};
      ecrc[31:0] = crc;
      if (chance(50)) begin
        ecrc[127:32] = '0;
      end
      all.push_back(ecrc);
      r.words = all;
      r.beat_count = (r.words.size() + 1) / 2;
      r.gap_before.delete();
      for (int b = 0; b < 64; b++) begin
        r.gap_before.push_back(chance(gap_percent) ? rand_range(1, gap_max) : 0);
      end
    endfunction

    static function automatic cf_request make_request(bit [7:0] opcode, bit [35:0] addr, int words, int key_index);
      cf_request r = new();
      r.id        = request_count++;
      r.opcode    = opcode;
      r.rtag      = 12'(take_rtag());
      r.len       = 4'(words - 1);
      r.key_index = 4'(key_index);
      r.key       = key_value[key_index];
      r.addr      = addr;
      if (opcode == 8'h02) begin
        for (int i = 0; i < words; i++) begin
          r.payload.push_back(payload_word());
        end
      end
      pack(r, 0, 1);
      return r;
    endfunction

    static function automatic cf_request make_read(bit [35:0] addr, int words, int key_index = 0);
      return make_request(8'h01, addr, words, key_index);
    endfunction

    static function automatic cf_request make_write(bit [35:0] addr, int words, int key_index = 0);
      return make_request(8'h02, addr, words, key_index);
    endfunction

    static function automatic void set_gaps(cf_request r, int gap_percent, int gap_max);
      r.gap_before.delete();
      for (int b = 0; b < 64; b++) begin
        r.gap_before.push_back(chance(gap_percent) ? rand_range(1, gap_max) : 0);
      end
    endfunction

    // Beat count as sent, against the count that the header implies
    static function automatic void set_beats(cf_request r, int beats);
      while (r.words.size() > 2 * beats) begin
        void'(r.words.pop_back());
      end
      while (r.words.size() < 2 * beats - 1) begin
        r.words.push_back(rand_word());
      end
      r.beat_count = beats;
      r.framing    = (r.is_read() || r.is_write()) && beats != r.expected_beats();
      r.late_last  = r.framing && beats > r.expected_beats();
    endfunction

    // Flip one ECRC bit, or one payload bit behind the CRC's back
    static function automatic void spoil_ecrc(cf_request r);
      int position  = 0;
      int bit_index = 0;
      r.bad_ecrc = 1;
      if (r.is_write() && chance(50) && r.words.size() > int'(r.len) + 2) begin
        position  = 1 + rand_range(0, int'(r.len));
        bit_index = rand_below(128);
      end else begin
        position  = r.words.size() - 1;
        bit_index = rand_below(32);
      end
      flip_bit(r, position, bit_index);
    endfunction

    static function automatic void flip_bit(cf_request r, int position, int bit_index);
      word_t word = r.words[position];
      word[bit_index] = ~word[bit_index];
      r.words[position] = word;
    endfunction

    // ========================================================================
    // Keys
    // ========================================================================

    static function automatic bit key_matches(int index, bit [31:0] key, bit alternate);
      if (alternate) begin
        return key_alt_valid[index] && key_alt_value[index] == key;
      end
      return key_valid[index] && key_value[index] == key;
    endfunction

    // 0 mismatch, 1 match, 2 either
    static function automatic int key_verdict(int index, bit [31:0] key);
      bit now = key_matches(index, key, 0);
      if ((key_busy[index] > 0 || key_open[index]) && key_matches(index, key, 1) != now) begin
        return 2;
      end
      return now ? 1 : 0;
    endfunction

    static function automatic void model_clear();
      for (int i = 0; i < 4096; i++) begin
        rtag_busy[i] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        key_busy[i] = 0;
      end
      keys_clear();
    endfunction

    static function automatic void keys_clear();
      for (int i = 0; i < 16; i++) begin
        key_value[i]     = '0;
        key_valid[i]     = 0;
        key_open[i]      = 0;
        key_alt_value[i] = '0;
        key_alt_valid[i] = 0;
      end
    endfunction

    // A ring write in flight: the alternative variant is the new value
    static function automatic void key_write_started(bit [6:0] address, bit [31:0] value);
      if (address < 7'h10) begin
        key_busy[address]      = key_busy[address] + 1;
        key_alt_value[address] = value;
        key_alt_valid[address] = key_valid[address];
      end else if (address == 7'h10) begin
        for (int i = 0; i < 16; i++) begin
          if (value[i] != key_valid[i]) begin
            key_busy[i]      = key_busy[i] + 1;
            key_alt_value[i] = key_value[i];
            key_alt_valid[i] = value[i];
          end
        end
      end
    endfunction

    static function automatic void key_write_finished(bit [6:0] address, bit [31:0] value, int outcome);
      // outcome: 0 not done, 1 done, 2 unknown
      for (int i = 0; i < 16; i++) begin
        bit touched = (address < 7'h10 && int'(address) == i) || (address == 7'h10 && value[i] != key_valid[i]);
        bit [31:0] new_value = (address < 7'h10) ? value : key_value[i];
        bit        new_valid = (address < 7'h10) ? key_valid[i] : value[i];
        if (!touched) begin
          continue;
        end
        if (address == 7'h10 && key_busy[i] == 0) begin
          continue;
        end
        if (key_busy[i] > 0) begin
          key_busy[i] = key_busy[i] - 1;
        end
        if (outcome == 1) begin
          key_value[i] = new_value;
          key_valid[i] = new_valid;
          key_open[i]  = 0;
        end else if (outcome == 2) begin
          key_alt_value[i] = new_value;
          key_alt_valid[i] = new_valid;
          key_open[i]      = (key_alt_value[i] != key_value[i]) || (key_alt_valid[i] != key_valid[i]);
        end else if (!key_open[i]) begin
          key_alt_value[i] = key_value[i];
          key_alt_valid[i] = key_valid[i];
        end
      end
    endfunction

    // A response settles an open entry
    static function automatic void key_settle(int index, bit [31:0] key, bit matched);
      if (!key_open[index] || key_busy[index] > 0) begin
        return;
      end
      if (key_matches(index, key, 1) == matched && key_matches(index, key, 0) != matched) begin
        key_value[index] = key_alt_value[index];
        key_valid[index] = key_alt_valid[index];
      end
      key_open[index] = 0;
    endfunction

    // ========================================================================
    // Request beats accepted
    // ========================================================================

    static function automatic void push_commands(cf_request r, bit write, bit optional);
      int channel[$];
      bit [35:0] first[$];
      int count[$];
      int offset[$];
      pieces_of(r.addr, int'(r.len) + 1, channel, first, count, offset);
      foreach (channel[i]) begin
        cf_command c = new();
        c.request     = r;
        c.channel     = channel[i];
        c.write       = write;
        c.addr        = first[i];
        c.count       = count[i];
        c.offset      = offset[i];
        c.event_cycle = longint'(cycle);
        c.optional    = optional;
        expected_commands[channel[i]].push_back(c);
        r.commands_open++;
        r.commands_total++;
        if (write) begin
          r.wdata_open++;
        end
      end
    endfunction

    static function automatic void decide_status(cf_request r);
      bit ecrc_bad = r.bad_ecrc || r.framing;
      bit supported = r.is_read() || r.is_write();
      int verdict = key_verdict(int'(r.key_index), r.key);
      r.key_uncertain = 0;
      r.double_error  = 0;
      r.good_path     = 0;
      // Unknown opcodes define no length, so their ECRC is never checked
      if (!supported) begin
        r.status_mask = 8'b0001_0000;
      end else if (ecrc_bad) begin
        r.status_mask  = 8'b0000_0010;
        r.double_error = verdict == 0;
      end else if (verdict == 1) begin
        r.status_mask = 8'b0000_0001;
        r.good_path   = 1;
      end else if (verdict == 0) begin
        r.status_mask = 8'b0000_0100;
      end else begin
        r.status_mask   = 8'b0000_0101;
        r.good_path     = 1;
        r.key_uncertain = 1;
      end
    endfunction

    static function automatic void on_request_beat(cf_request r, int index, bit last);
      if (index == 0) begin
        r.header_accepted = 1;
        r.accept_cycle    = longint'(cycle);
        if (inflight.exists(int'(r.rtag))) begin
          fail($sformatf("bench sent rtag 0x%03h twice", r.rtag));
        end
        inflight[int'(r.rtag)] = r;
        decide_status(r);
        if (r.good_path && r.is_read()) begin
          push_commands(r, 0, r.key_uncertain);
        end
      end
      if (last) begin
        r.ended     = 1;
        r.end_cycle = longint'(cycle);
        if (r.is_write() && r.good_path) begin
          // The verdict of a write is taken at its ECRC word, so look at the entry again
          if (!r.key_uncertain && key_verdict(int'(r.key_index), r.key) != 1) begin
            r.key_uncertain = 1;
            r.status_mask   = 8'b0000_0101;
          end
          push_commands(r, 1, r.key_uncertain);
        end
      end
    endfunction

    // ========================================================================
    // Media commands
    // ========================================================================

    static function automatic cf_command match_command(int channel, bit write, bit [35:0] addr, int count, int tag,
                                                longint valid_since);
      cf_command c;
      int found = -1;
      for (int i = 0; i < expected_commands[channel].size(); i++) begin
        cf_command e = expected_commands[channel][i];
        if (e.write == write && e.addr == addr && e.count == count) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        string expected = ", none expected";
        if (expected_commands[channel].size() > 0) begin
          cf_command head = expected_commands[channel][0];
          expected = $sformatf(", expected %s addr 0x%09h len %0d of %s", head.write ? "write" : "read", head.addr,
                               head.count - 1, head.request.name());
        end
        fail($sformatf("mc%0d: unexpected %s command addr 0x%09h len %0d tag %0d%s", channel, write ? "write" : "read",
                       addr, count - 1, tag, expected));
        return null;
      end
      c = expected_commands[channel][found];
      for (int i = 0; i < found; i++) begin
        cf_command e     = expected_commands[channel][i];
        longint distance = c.event_cycle - e.event_cycle;
        if (e.optional) begin
          continue;
        end
        if (e.write == c.write || distance > REORDER_SPAN || distance < -REORDER_SPAN) begin
          fail($sformatf("mc%0d: %s command for %s overtook %s command for %s", channel, write ? "write" : "read",
                         c.request.name(), e.write ? "write" : "read", e.request.name()));
          break;
        end
      end
      expected_commands[channel].delete(found);
      c.taken = 1;
      c.tag   = tag;
      if (write) begin
        tag_write_seen[tag] = 1;
      end else begin
        tag_read_seen[tag] = 1;
      end
      c.request.commands_open--;
      if (c.request.hub_tag < 0) begin
        if (tag >= NUM_TAGS) begin
          fail($sformatf("mc%0d: tag %0d is not below NUM_TAGS", channel, tag));
        end else if (hub_owner[tag] != null && hub_owner[tag] != c.request) begin
          fail($sformatf("mc%0d: tag %0d of %s is still held by %s", channel, tag, c.request.name(),
                         hub_owner[tag].name()));
        end else begin
          hub_owner[tag] = c.request;
        end
        c.request.hub_tag = tag;
      end else if (c.request.hub_tag != tag) begin
        fail($sformatf("mc%0d: %s carries tag %0d on one channel and %0d on another", channel, c.request.name(),
                       c.request.hub_tag, tag));
      end
      if (c.request.first_cmd_cycle < 0 || valid_since < c.request.first_cmd_cycle) begin
        c.request.first_cmd_cycle = valid_since;
      end
      return c;
    endfunction

    static function automatic bit [63:0] expected_wdata(cf_command c, int beat);
      word_t word = c.request.payload[c.offset + beat / 2];
      return (beat % 2) ? word[127:64] : word[63:0];
    endfunction

    static function automatic void write_piece_done(cf_command c);
      c.request.wdata_open--;
      media_piece_done(c);
    endfunction

    // Edge at which the last media beat of a piece is taken, latest over the pieces
    static function automatic void media_piece_done(cf_command c);
      if (longint'(cycle) > c.request.media_done_cycle) begin
        c.request.media_done_cycle = longint'(cycle);
      end
    endfunction

    static function automatic void read_piece_data(cf_command c, int index, word_t data, bit error);
      int position = c.offset + index;
      c.request.read_data[position]  = data;
      c.request.read_known[position] = 1;
      c.request.read_error[position] = error;
      if (error) begin
        c.request.media_error = 1;
      end
    endfunction

    // ========================================================================
    // Responses
    // ========================================================================

    static function automatic int held_open();
      int open = 0;
      foreach (held[i]) begin
        if (!held[i].released) begin
          open++;
        end
      end
      return open;
    endfunction

    static function automatic void prune_held();
      while (held.size() > 0 && held[0].released && longint'(cycle) - held[0].release_cycle > ACK_RACE &&
             replay_state == 0) begin
        void'(held.pop_front());
      end
    endfunction

    static function automatic bit rest_released(int from);
      for (int i = from; i < held.size(); i++) begin
        if (!held[i].released) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function automatic void check_new_response(beat_t beats[$], word_t words[$]);
      word_t     header        = words[0];
      bit [7:0]  opcode        = header[7:0];
      bit [11:0] rtag          = header[19:8];
      bit [3:0]  len           = header[23:20];
      bit [2:0]  status        = header[26:24];
      bit [7:0]  seq           = header[39:32];
      cf_request r;
      bit [7:0]  mask          = '0;
      int        payload_words = 0;
      int        total_words   = 0;
      cf_response kept;

      if (replay_state == 2) begin
        if (rest_released(replay_pointer)) begin
          replay_state = 0;
          replays_done++;
        end else begin
          fail($sformatf("new response seq %0d while held seq %0d still waits for its replay", seq,
                         held[replay_pointer].seq));
        end
      end else if (replay_state == 1) begin
        replay_lead++;
        if (replay_lead > REPLAY_LEAD) begin
          fail($sformatf("%0d new responses after a replay request and no replay", replay_lead));
        end
      end

      if (!inflight.exists(int'(rtag))) begin
        fail($sformatf("response seq %0d for rtag 0x%03h, which has no request in flight", seq, rtag));
        return;
      end
      r = inflight[int'(rtag)];
      if (!r.ended && !r.late_last) begin
        fail($sformatf("response for %s before the request's last beat", r.name()));
      end
      if (opcode != (r.opcode | 8'h80)) begin
        fail($sformatf("response for %s has opcode 0x%02h", r.name(), opcode));
      end
      if (len != r.len) begin
        fail($sformatf("response for %s has len %0d", r.name(), len));
      end
      if (header[31:27] != 0 || header[127:40] != 0) begin
        fail($sformatf("response for %s has nonzero reserved header bits 0x%032h", r.name(), header));
      end

      mask = r.status_mask;
      if (r.media_error && mask[0]) begin
        mask[0] = 0;
        mask[3] = 1;
      end
      if (!mask[status]) begin
        fail($sformatf("response for %s has status %0d, expected one of mask 0b%08b", r.name(), status, mask));
      end

      payload_words = (r.is_read() && (status == 0 || status == 3)) ? int'(len) + 1 : 0;
      total_words   = payload_words + 2;
      if (beats.size() != (total_words + 1) / 2) begin
        fail($sformatf("response for %s status %0d has %0d beats, expected %0d", r.name(), status, beats.size(),
                       (total_words + 1) / 2));
      end else begin
        if (total_words % 2 == 1 && words[total_words] != 0) begin
          fail($sformatf("response for %s has a nonzero unused word", r.name()));
        end
        if (words[total_words - 1][31:0] != ecrc_of(words, total_words - 1)) begin
          fail($sformatf("response for %s has ECRC 0x%08h, expected 0x%08h", r.name(), words[total_words - 1][31:0],
                         ecrc_of(words, total_words - 1)));
        end
        if (words[total_words - 1][127:32] != 0) begin
          fail($sformatf("response for %s has nonzero bits above the CRC in its ECRC word", r.name()));
        end
        for (int i = 0; i < payload_words; i++) begin
          if (!r.read_known[i]) begin
            fail($sformatf("response for %s carries word %0d before media returned it", r.name(), i));
          end else if (!r.read_error[i] && words[1 + i] != r.read_data[i]) begin
            fail($sformatf("response for %s word %0d (addr 0x%09h) is 0x%032h, expected 0x%032h", r.name(), i,
                           r.addr + 36'(i), words[1 + i], r.read_data[i]));
          end
        end
      end

      if (r.key_uncertain) begin
        key_settle(int'(r.key_index), r.key, status == 0 || status == 3);
        if (status == 2) begin
          for (int k = 0; k < 8; k++) begin
            for (int i = expected_commands[k].size() - 1; i >= 0; i--) begin
              if (expected_commands[k][i].request == r) begin
                expected_commands[k].delete(i);
                r.commands_open--;
                if (r.is_write()) begin
                  r.wdata_open--;
                end
              end
            end
          end
        end
      end
      if ((status == 0 || status == 3) && r.commands_open != 0) begin
        fail($sformatf("response for %s before all its media commands left (%0d open)", r.name(), r.commands_open));
      end
      if (r.is_write() && status == 0 && r.wdata_open != 0) begin
        fail($sformatf("write response for %s before its media write data was taken", r.name()));
      end
      if (status != 0 && status != 3 && r.hub_tag >= 0) begin
        fail($sformatf("response for %s has status %0d although media commands were sent", r.name(), status));
      end

      if (status == 1) begin
        errors_ecrc++;
      end
      if (status == 2) begin
        errors_key++;
      end
      if (r.double_error) begin
        errors_double++;
      end

      if (r.hub_tag >= 0 && r.hub_tag < NUM_TAGS) begin
        hub_owner[r.hub_tag] = null;
      end
      if (r.measure_latency && r.first_cmd_cycle >= 0) begin
        int latency = int'(r.first_cmd_cycle - r.accept_cycle);
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
      inflight.delete(int'(rtag));
      rtag_busy[rtag] = 0;
      response_count++;

      if (held_open() >= MAX_HELD) begin
        fail($sformatf("response seq %0d leaves with %0d responses already held", seq, held_open()));
      end
      foreach (held[i]) begin
        if (!held[i].released && held[i].seq == seq) begin
          fail($sformatf("response seq %0d reuses the number of a response still held", seq));
          break;
        end
      end
      r.response_index = response_count - 1;
      received_any     = 1;
      kept = new();
      kept.seq   = seq;
      kept.rtag  = rtag;
      kept.beats = beats;
      held.push_back(kept);
      next_seq = next_seq + 8'd1;
    endfunction

    static function automatic void check_replayed_response(beat_t beats[$], bit [7:0] seq);
      int found = -1;
      cf_response original;
      if (replay_state == 0) begin
        fail($sformatf("response seq %0d out of order, expected %0d, and no replay was requested", seq, next_seq));
        return;
      end
      for (int i = replay_pointer; i < held.size(); i++) begin
        if (held[i].seq == seq) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("replayed response seq %0d is not among the held responses still to be re-sent", seq));
        return;
      end
      for (int i = replay_pointer; i < found; i++) begin
        if (!held[i].released) begin
          fail($sformatf("replay skipped held response seq %0d", held[i].seq));
        end
      end
      original = held[found];
      if (original.released && longint'(cycle) - original.release_cycle > 3 * ACK_RACE) begin
        fail($sformatf("replay re-sent seq %0d, acknowledged %0d cycles earlier", seq,
                       longint'(cycle) - original.release_cycle));
      end
      if (original.beats.size() != beats.size()) begin
        fail($sformatf("replayed seq %0d has %0d beats, the original %0d", seq, beats.size(), original.beats.size()));
      end else begin
        foreach (beats[i]) begin
          if (beats[i] != original.beats[i]) begin
            fail($sformatf("replayed seq %0d differs from the original in beat %0d", seq, i));
            break;
          end
        end
      end
      replayed_count++;
      replay_state   = 2;
      replay_pointer = found + 1;
      if (replay_pointer >= held.size()) begin
        replay_state = 0;
        replays_done++;
      end
    endfunction

    static function automatic void check_response(beat_t beats[$]);
      word_t words[$];
      bit [7:0] seq = '0;
      foreach (beats[i]) begin
        words.push_back(beats[i][127:0]);
        words.push_back(beats[i][255:128]);
      end
      seq = words[0][39:32];
      if (seq == next_seq) begin
        check_new_response(beats, words);
      end else begin
        check_replayed_response(beats, seq);
      end
      prune_held();
    endfunction

    // ========================================================================
    // Acknowledge and replay
    // ========================================================================

    static function automatic void on_ack(bit [7:0] seq);
      int oldest = -1;
      int target = -1;
      for (int i = 0; i < held.size(); i++) begin
        if (!held[i].released) begin
          oldest = i;
          break;
        end
      end
      if (oldest < 0) begin
        return;
      end
      for (int i = oldest; i < held.size(); i++) begin
        if (held[i].seq == seq) begin
          target = i;
          break;
        end
      end
      if (target < 0) begin
        return;
      end
      for (int i = oldest; i <= target; i++) begin
        held[i].released      = 1;
        held[i].release_cycle = longint'(cycle);
      end
    endfunction

    static function automatic void on_replay_request();
      if (replay_state != 0) begin
        return;
      end
      replay_state   = 1;
      replay_lead    = 0;
      replay_pointer = 0;
      while (replay_pointer < held.size() && held[replay_pointer].released) begin
        replay_pointer++;
      end
    endfunction

    // Acknowledges are cumulative, so the newest held response is open whenever any is
    static function automatic bit newest_seq(output bit [7:0] seq);
      seq = 0;
      if (held_open() == 0) begin
        return 0;
      end
      seq = held[held.size() - 1].seq;
      return 1;
    endfunction

    // An acknowledge must not reach more than ACK_REACH behind the newest response received,
    // and one that acknowledges nothing received is sent only while nothing is held.
    static function automatic void check_ack_reach(bit [7:0] seq, bit probe);
      bit [7:0] behind = next_seq - 8'd1 - seq;
      if (probe || !received_any) begin
        if (held_open() != 0) begin
          fail($sformatf("link model acknowledges seq %0d outside what it received, with %0d held", seq, held_open()));
        end
      end else if (int'(behind) > ACK_REACH) begin
        fail($sformatf("link model acknowledges seq %0d, %0d behind the newest received seq %0d", seq, behind,
                       next_seq - 8'd1));
      end
    endfunction

    static function automatic bit [7:0] oldest_open_seq();
      foreach (held[i]) begin
        if (!held[i].released) begin
          return held[i].seq;
        end
      end
      return next_seq;
    endfunction

    static function automatic bit replay_settled();
      if (replay_state == 0) begin
        return 1;
      end
      return rest_released(replay_pointer);
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    // The link layer shares rst_core_n, so everything in flight is forgotten
    static function automatic void core_reset();
      foreach (inflight[rtag]) begin
        rtag_busy[rtag] = 0;
      end
      inflight.delete();
      for (int k = 0; k < 8; k++) begin
        expected_commands[k].delete();
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        hub_owner[t] = null;
      end
      held.delete();
      next_seq       = 0;
      received_any   = 0;
      replay_state   = 0;
      replay_pointer = 0;
      errors_ecrc    = 0;
      errors_key     = 0;
      errors_double  = 0;
      link_ack_requests.delete();
      keys_clear();
    endfunction

    // ========================================================================
    // Ring frames
    // ========================================================================

    static function automatic cf_frame make_frame(bit [7:0] hop, bit write, bit [6:0] address, bit [31:0] data);
      cf_frame f = new();
      f.bytes[0] = hop;
      f.bytes[1] = {write, address};
      f.bytes[2] = data[7:0];
      f.bytes[3] = data[15:8];
      f.bytes[4] = data[23:16];
      f.bytes[5] = data[31:24];
      f.bytes[6] = 8'h00;
      f.bytes[7] = 8'h00;
      return f;
    endfunction

    static function automatic void frame_started(cf_frame f);
      f.start_ns             = $realtime;
      f.core_resets_at_start = core_reset_count;
      if (trace) begin
        note($sformatf("ring frame %02h %02h %02h%02h%02h%02h sent", f.bytes[0], f.bytes[1], f.bytes[5], f.bytes[4],
                       f.bytes[3], f.bytes[2]));
      end
      if (f.bytes[0] == 8'h00 && f.bytes[1][7]) begin
        key_write_started(f.bytes[1][6:0], {f.bytes[5], f.bytes[4], f.bytes[3], f.bytes[2]});
      end
    endfunction

    static function automatic void frame_lost(cf_frame f);
      f.lost = 1;
      f.done = 1;
      if (trace) begin
        note($sformatf("ring frame %02h %02h lost", f.bytes[0], f.bytes[1]));
      end
      if (f.bytes[0] == 8'h00 && f.bytes[1][7]) begin
        key_write_finished(f.bytes[1][6:0], {f.bytes[5], f.bytes[4], f.bytes[3], f.bytes[2]},
                           f.core_resets_at_start == core_reset_count ? 2 : 0);
      end
    endfunction

    static function automatic void frame_returned(cf_frame f);
      bit [31:0] sent       = {f.bytes[5], f.bytes[4], f.bytes[3], f.bytes[2]};
      bit [31:0] data       = {f.returned[5], f.returned[4], f.returned[3], f.returned[2]};
      bit [7:0]  status     = f.returned[6];
      bit        write      = f.bytes[1][7];
      bit [6:0]  address    = f.bytes[1][6:0];
      bit        reset_seen = f.core_resets_at_start != core_reset_count || core_in_reset;
      bit        settled_out = !core_in_reset && ($realtime - core_reset_edge_ns) > 400.0 &&
                               (f.start_ns - core_reset_edge_ns) > 300.0;
      bit        settled_in  = core_in_reset && (f.start_ns - core_reset_edge_ns) > 100.0 &&
                               f.core_resets_at_start == core_reset_count;
      int        expected_status = 0;
      string     text = $sformatf("ring frame %02h %02h %08h (back %02h %02h %08h %02h %02h, sent %0.1f ns, core reset edge %0.1f ns)",
                                  f.bytes[0], f.bytes[1], sent, f.returned[0], f.returned[1], data, f.returned[6],
                                  f.returned[7], f.start_ns, core_reset_edge_ns);
      f.read_value = data;
      f.done = 1;
      if (trace) begin
        note($sformatf("%s returned", text));
      end

      if (f.bytes[0] != 8'h00) begin
        bit [7:0] hop = (f.bytes[0] == 8'hFF) ? 8'hFF : f.bytes[0] - 8'd1;
        if (f.returned[0] != hop) begin
          fail($sformatf("%s came back with hop count 0x%02h, expected 0x%02h", text, f.returned[0], hop));
        end
        for (int i = 1; i < 8; i++) begin
          if (f.returned[i] != f.bytes[i]) begin
            fail($sformatf("%s passing through changed byte %0d to 0x%02h", text, i, f.returned[i]));
          end
        end
        return;
      end

      if (f.returned[0] != 8'hFF) begin
        fail($sformatf("%s served with hop count 0x%02h, expected 0xFF", text, f.returned[0]));
      end
      if (f.returned[1] != f.bytes[1]) begin
        fail($sformatf("%s came back with byte 1 = 0x%02h", text, f.returned[1]));
      end
      if (f.returned[7] != 8'h00) begin
        fail($sformatf("%s came back with byte 7 = 0x%02h", text, f.returned[7]));
      end

      expected_status = (address <= 7'h13) ? 0 : 2;
      if (settled_in) begin
        if (status != 8'h01) begin
          fail($sformatf("%s during core reset has status 0x%02h, expected 0x01", text, status));
        end
      end else if (settled_out) begin
        if (status != 8'(expected_status)) begin
          fail($sformatf("%s has status 0x%02h, expected 0x%02h", text, status, expected_status));
        end
      end else if (status != 8'h01 && status != 8'(expected_status)) begin
        fail($sformatf("%s near a core reset has status 0x%02h", text, status));
      end
      // Exact windows around a core reset, from the time the last byte reaches the node
      if (f.core_resets_at_start == core_reset_count && !core_in_reset && core_reset_count > 0 &&
          f.arrival_ns - core_rise_ns > RING_RISE_SEEN * RING_PERIOD_NS && status != 8'(expected_status)) begin
        fail($sformatf("%s arrived %0.1f ns after the core reset ended and has status 0x%02h", text,
                       f.arrival_ns - core_rise_ns, status));
      end
      if (core_in_reset && core_fall_ns < f.arrival_ns &&
          f.arrival_ns - core_fall_ns > RING_FALL_SEEN * RING_PERIOD_NS && status != 8'h01) begin
        fail($sformatf("%s arrived %0.1f ns into a core reset and has status 0x%02h", text,
                       f.arrival_ns - core_fall_ns, status));
      end
      if (f.expect_status >= 0 && status != 8'(f.expect_status)) begin
        fail($sformatf("%s has status 0x%02h, the test expected 0x%02h", text, status, f.expect_status));
      end

      if (write) begin
        if (status == 8'h00 && data != sent) begin
          fail($sformatf("%s came back with data 0x%08h", text, data));
        end
        key_write_finished(address, sent, (status == 8'h00 && !reset_seen) ? 1 : 0);
        return;
      end
      if (status != 8'h00) begin
        return;
      end
      if (address < 7'h10 && data != 0) begin
        fail($sformatf("read of KEY%0d gave 0x%08h, expected 0", address, data));
      end
      if (address == 7'h13 && data != 32'h4352_4631) begin
        fail($sformatf("read of ID gave 0x%08h, expected 0x43524631", data));
      end
      if (f.check_data && ((data ^ f.expect_data) & f.data_mask) != 0) begin
        fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", text, data, f.expect_data, f.data_mask));
      end
      if (f.errors_check) begin
        if (int'(data[15:0]) != f.ecrc_count) begin
          fail($sformatf("ERRORS counts %0d ECRC rejections, expected %0d", data[15:0], f.ecrc_count));
        end
        if (int'(data[31:16]) < f.key_low || int'(data[31:16]) > f.key_high) begin
          fail($sformatf("ERRORS counts %0d key rejections, expected %0d to %0d", data[31:16], f.key_low, f.key_high));
        end
      end
    endfunction

  endclass

endpackage
