// ============================================================================
// cf_bench_tests.sv    Bench runs and their helpers
// ============================================================================

package cf_bench_tests;

  import cf_bench_pkg::*;
  import crowfoot_pkg::NUM_TAGS;

  // Tests live in a class so that Verilator keeps each task as its own coroutine
  // instead of inlining every call into one process.
  class cf_test_runner extends cf_ref;

    // ========================================================================
    // Helpers
    // ========================================================================

    task wait_cycles(int count);
      repeat (count) @(core_edge);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(ring_edge);
    endtask

    task send(cf_request r);
      r.queued = 1;
      tx_queue.push_back(r);
    endtask

    task wait_in_flight_below(int limit);
      while (inflight.num() + tx_queue.size() >= limit) begin
        @(core_edge);
      end
    endtask

    task drain(int limit = 60000);
      longint start = longint'(cycle);
      while (tx_queue.size() > 0 || !link_idle || inflight.num() > 0 || !replay_settled()) begin
        @(core_edge);
        if (longint'(cycle) - start > limit) begin
          fail($sformatf("drain timed out: %0d in flight, %0d queued, replay state %0d", inflight.num(),
                         tx_queue.size(), replay_state));
          foreach (inflight[rtag]) begin
            note($sformatf("  still in flight: %s, hub tag %0d, %0d commands open", inflight[rtag].name(),
                           inflight[rtag].hub_tag, inflight[rtag].commands_open));
            break;
          end
          break;
        end
      end
      wait_cycles(20);
    endtask

    task wait_responses(int target, int limit, string what);
      longint start = longint'(cycle);
      while (response_count < target) begin
        @(core_edge);
        if (longint'(cycle) - start > limit) begin
          fail($sformatf("%s: %0d of %0d responses after %0d cycles", what, response_count, target, limit));
          return;
        end
      end
    endtask

    task wait_replayed(int target, int limit, string what);
      longint start = longint'(cycle);
      while (replayed_count < target || rx_partial != 0) begin
        @(core_edge);
        if (longint'(cycle) - start > limit) begin
          fail($sformatf("%s: %0d of %0d re-sent responses after %0d cycles", what, replayed_count, target, limit));
          return;
        end
      end
    endtask

    // A replay whose every held response was released before its turn re-sends nothing
    task settle_replay();
      if (replay_state == 1 && rest_released(replay_pointer) && rx_partial == 0) begin
        replay_state = 0;
        replays_done++;
      end
    endtask

    task ack_everything();
      bit [7:0] seq;
      if (newest_seq(seq)) begin
        link_ack_requests.push_back(int'(seq));
      end
      wait_cycles(10);
    endtask

    task ring_do(cf_frame f);
      ring_queue.push_back(f);
      while (!f.done) begin
        @(ring_edge);
      end
    endtask

    task ring_write(bit [6:0] address, bit [31:0] value, int expect_status = -1);
      cf_frame f = make_frame(8'h00, 1, address, value);
      f.expect_status = expect_status;
      ring_do(f);
    endtask

    task ring_expect(bit [6:0] address, bit [31:0] expect_data, bit [31:0] mask);
      cf_frame f = make_frame(8'h00, 0, address, 32'(rand64()));
      f.check_data    = 1;
      f.expect_data   = expect_data;
      f.data_mask     = mask;
      f.expect_status = 0;
      ring_do(f);
    endtask

    function bit [31:0] fresh_key();
      bit [31:0] key;
      do begin
        key = 32'(rand64());
      end while (key == 0 || key == '1);
      return key;
    endfunction

    task load_keys(int first, int count);
      bit [15:0] valid_bits = '0;
      for (int i = 0; i < 16; i++) begin
        valid_bits[i] = key_valid[i];
      end
      for (int i = first; i < first + count; i++) begin
        ring_write(7'(i), fresh_key(), 0);
        valid_bits[i] = 1;
      end
      ring_write(7'h10, {16'h0, valid_bits}, 0);
    endtask

    task check_registers_idle();
      bit [31:0] status_expect;
      wait_cycles(40);
      status_expect        = '0;
      status_expect[14:8]  = 7'(held_open());
      ring_expect(7'h11, status_expect, 32'h0001_7F7F);
      check_errors_register();
    endtask

    task check_errors_register();
      cf_frame f = make_frame(8'h00, 0, 7'h12, 32'(rand64()));
      f.errors_check  = 1;
      f.ecrc_count    = errors_ecrc;
      f.key_low       = errors_key;
      f.key_high      = errors_key + errors_double;
      f.expect_status = 0;
      ring_do(f);
    endtask

    // Core state after a core reset, and keys that were valid before it
    task check_core_cleared(bit [31:0] old_keys[$]);
      cf_request r;
      wait_cycles(20);
      ring_expect(7'h10, 32'h0, '1);
      ring_expect(7'h11, 32'h0, 32'h0001_7F7F);
      ring_expect(7'h12, 32'h0, '1);
      foreach (old_keys[k]) begin
        r = make_read(36'h0_0470_0000 + 36'(k * 4), 1, k);
        r.key = old_keys[k];
        pack(r, 0, 1);
        send(r);
      end
      drain();
    endtask

    function void tags_clear();
      for (int t = 0; t < 64; t++) begin
        tag_read_seen[t]  = 0;
        tag_write_seen[t] = 0;
      end
    endfunction

    function void tags_expect_all(bit write);
      int    count = 0;
      string kind  = "read";
      if (write) begin
        kind = "write";
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        count += write ? int'(tag_write_seen[t]) : int'(tag_read_seen[t]);
      end
      note($sformatf("%0d of %0d tags carried %s commands", count, NUM_TAGS, kind));
      if (count != NUM_TAGS) begin
        fail($sformatf("only %0d of %0d tags carried %s commands with every tag outstanding", count, NUM_TAGS, kind));
      end
    endfunction

    task pulse_core_reset(int cycles_low);
      #(rand_range(0, 999) * 0.001 * period_ns);
      core_reset_pin = 0;
      #(cycles_low * period_ns + rand_range(1, 999) * 0.001 * period_ns);
      core_reset_pin = 1;
    endtask

    task pulse_ring_reset(int cycles_low);
      ring_reset_pin = 0;
      #(cycles_low * RING_PERIOD_NS + rand_range(1, 999) * 0.001 * RING_PERIOD_NS);
      ring_reset_pin = 1;
    endtask

    // Both resets from time zero, at their minimum lengths, then the keys
    task start_run(int keys);
      core_reset_pin = 0;
      ring_reset_pin = 0;
      #(RING_RESET_MIN * RING_PERIOD_NS + 3.1);
      ring_reset_pin = 1;
      #(CORE_RESET_MIN * period_ns - $realtime + rand_range(1, 999) * 0.001 * period_ns + 1.0);
      core_reset_pin = 1;
      wait_cycles(8);
      ring_expect(7'h13, 32'h4352_4631, '1);
      if (keys > 0) begin
        load_keys(0, keys);
      end
    endtask

    function bit [35:0] pool_address(int granules, bit [35:0] base);
      return base + 36'(rand_below(granules * 4));
    endfunction

    // One request of random shape; errors by the percentages given
    function cf_request random_request(bit [35:0] base, int granules, int key_count, int error_pct,
                                       int gap_pct);
      cf_request r;
      int        words   = chance(30) ? 16 : rand_range(1, 16);
      bit [35:0] address = chance(3) ? 36'(rand64()) : pool_address(granules, base);
      int        key     = rand_range(0, key_count - 1);
      int        kind    = chance(error_pct) ? rand_range(1, 9) : 0;
      r = chance(50) ? make_read(address, words, key) : make_write(address, words, key);
      set_gaps(r, gap_pct, 4);
      case (kind)
        1: spoil_ecrc(r);
        2: begin
          r.key = r.key ^ (32'h1 << rand_below(32));
          pack(r, gap_pct, 4);
        end
        3: begin
          r.key_index = 4'(15);
          r.key       = key_value[15] ^ 32'h8000_0001;
          pack(r, gap_pct, 4);
        end
        4: begin
          rtag_busy[r.rtag] = 0;
          r = make_request(8'(rand_range(3, 255)), address, words, key);
          if (chance(30)) begin
            set_beats(r, rand_range(2, 4));
          end
          if (chance(30)) begin
            spoil_ecrc(r);
          end
        end
        5: begin
          r.key = r.key ^ 32'h0100_0000;
          pack(r, gap_pct, 4);
          spoil_ecrc(r);
        end
        6: begin
          if (r.is_write() && r.beat_count > 1) begin
            set_beats(r, rand_range(1, r.beat_count - 1));
          end else begin
            set_beats(r, rand_range(2, 4));
          end
        end
        7: set_beats(r, r.beat_count + rand_range(1, 3));
        8: begin
          flip_bit(r, 0, rand_range(64, 99));
          r.bad_ecrc = 1;
        end
        default: begin
        end
      endcase
      return r;
    endfunction

    function void note_write_wait();
      string counts  = "";
      int    worst   = 0;
      int    channel = 0;
      for (int k = 0; k < 8; k++) begin
        counts = {counts, $sformatf(" %0d", write_wait_peak[k])};
        if (write_wait_peak[k] > worst) begin
          worst   = write_wait_peak[k];
          channel = k;
        end
      end
      note($sformatf("write commands waiting for their first data beat: largest %0d on mc%0d, limit %0d, per channel:%s",
                     worst, channel, write_wait_limit, counts));
    endfunction

    task finish_run();
      drain();
      for (int k = 0; k < 8; k++) begin
        foreach (expected_commands[k][i]) begin
          fail($sformatf("mc%0d: expected %s command for %s never came", k,
                         expected_commands[k][i].write ? "write" : "read", expected_commands[k][i].request.name()));
        end
      end
      if (!replay_settled()) begin
        fail($sformatf("replay never completed: state %0d at held index %0d", replay_state, replay_pointer));
      end
      note_write_wait();
      note($sformatf("%0d requests, %0d responses, %0d replayed, %0d replays, %0d core resets", request_count,
                     response_count, replayed_count, replays_done, core_reset_count));
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", error_count);
      end
      $finish;
    endtask

    // ========================================================================
    // Run basic: every length and alignment, shared addresses, tag reuse
    // ========================================================================

    task test_basic();
      cf_request r;
      cf_frame   f;
      deadline_ns     = 60000.0;
      rsp_ready_pct   = 90;
      cmd_ready_pct   = 90;
      wdata_ready_pct = 90;
      latency_low     = 4;
      latency_high    = 30;
      media_gap_pct   = 10;
      ack_mode        = 1;
      start_run(4);

      // Registers and pass-through frames
      ring_expect(7'h10, 32'h0000_000F, '1);
      for (int i = 0; i < 4; i++) begin
        ring_expect(7'(i), 32'h0, '1);
      end
      f = make_frame(8'h00, 0, 7'h14, 32'h1234_5678);
      f.expect_status = 2;
      ring_do(f);
      f = make_frame(8'h00, 1, 7'h7F, 32'h1234_5678);
      f.expect_status = 2;
      ring_do(f);
      ring_do(make_frame(8'h03, 0, 7'h13, 32'hCAFE_F00D));
      ring_do(make_frame(8'hFF, 1, 7'h01, 32'h0BAD_BEEF));
      ring_do(make_frame(8'h01, 1, 7'h02, 32'h0BAD_BEEF));

      // Each length at each word of the channel interleave, written then read back at once
      for (int words = 1; words <= 16; words++) begin
        for (int offset = 0; offset < 32; offset++) begin
          bit [35:0] address = 36'h0_0040_0000 + 36'(words * 64) + 36'(offset);
          r = make_write(address, words, offset % 4);
          set_gaps(r, 15, 3);
          send(r);
          r = make_read(address + 36'(rand_below(2)), words, (offset + 1) % 4);
          send(r);
          wait_in_flight_below(48);
        end
      end

      // Address wrap at the top of the 40-bit space
      send(make_write(36'hF_FFFF_FFFE, 16, 0));
      send(make_read(36'hF_FFFF_FFF1, 16, 1));
      send(make_read(36'hF_FFFF_FFFF, 3, 2));

      // Mixed traffic over a few granules so that requests meet on channels and words
      for (int i = 0; i < 300; i++) begin
        send(random_request(36'h0_0080_0000, 6, 4, 0, 10));
        wait_in_flight_below(80);
      end
      drain();

      // Overwrite all ones with all zeros, then read back
      r = make_write(36'h0_00C0_0000, 16, 0);
      foreach (r.payload[i]) begin
        r.payload[i] = '1;
      end
      pack(r, 0, 1);
      send(r);
      r = make_write(36'h0_00C0_0000, 16, 1);
      foreach (r.payload[i]) begin
        r.payload[i] = '0;
      end
      pack(r, 0, 1);
      send(r);
      send(make_read(36'h0_00C0_0000, 16, 2));
      drain();
      check_registers_idle();
    endtask

    // ========================================================================
    // Errors run parts: pick after a bad-key write, pick order under a full return buffer
    // ========================================================================

    // A write with a bad key and a good ECRC gets one response and gives its tag back
    task check_bad_key_write();
      cf_request r;
      cf_request reads[$];
      int        first;
      bit        all_issued;
      longint    start;
      drain();
      first = response_count;
      r = make_write(36'h0_0180_0000, 4, 1);
      r.key = r.key ^ 32'h0000_0400;
      pack(r, 0, 1);
      send(r);
      while (tx_queue.size() > 0 || !link_idle) begin
        @(core_edge);
      end
      wait_cycles(100);
      if (response_count != first + 1 || inflight.num() != 0 || rx_partial != 0) begin
        fail($sformatf("write with a bad key: %0d responses in 100 idle cycles, expected 1", response_count - first));
      end

      // Every tag outstanding at once behind media latency
      latency_low  = 150;
      latency_high = 200;
      tags_clear();
      first = response_count;
      for (int i = 0; i < NUM_TAGS; i++) begin
        r = make_read(36'h0_0181_0000 + 36'(i * 4), 1, i % 4);
        reads.push_back(r);
        send(r);
      end
      start = longint'(cycle);
      do begin
        @(core_edge);
        all_issued = 1;
        foreach (reads[i]) begin
          if (!reads[i].header_accepted || reads[i].commands_open != 0) begin
            all_issued = 0;
          end
        end
      end while (!all_issued && response_count == first && longint'(cycle) - start < 2000);
      if (!all_issued || response_count != first) begin
        fail($sformatf("after a bad-key write only part of %0d reads had their commands before the first response",
                       NUM_TAGS));
      end
      drain();
      tags_expect_all(0);
      latency_low  = 4;
      latency_high = 40;
    endtask

    // An older read waits for return-buffer room while a younger write completes near it
    task check_pick_order();
      cf_request read;
      cf_request write;
      int        enforced = 0;
      int        passed   = 0;
      string     outcome  = "";
      drain();
      cmd_ready_pct   = 100;
      wdata_ready_pct = 100;
      media_gap_pct   = 0;
      media_in_order  = 1;
      latency_low     = 6;
      latency_high    = 6;
      for (int delay = 0; delay < 16; delay++) begin
        longint lead;
        bit [35:0] base = 36'h0_0190_0000 + 36'(delay * 1024);
        rsp_ready_pct = 0;
        send(make_read(base, 16, 0));
        send(make_read(base + 36'd64, 16, 1));
        wait_cycles(60);
        read = make_read(base + 36'd128, 16, 2);
        send(read);
        while (!read.header_accepted) begin
          @(core_edge);
        end
        wait_cycles(delay);
        write = make_write(base + 36'd128 + 36'd20, 1, 3);
        send(write);
        wait_cycles(80);
        rsp_ready_pct = 100;
        drain();

        // Both complete by the pick count only when the read's last beat came first
        lead = write.media_done_cycle - read.media_done_cycle;
        outcome = {outcome, $sformatf(" %0d:%s", lead, read.response_index < write.response_index ? "R" : "W")};
        if (lead >= PICK_MARGIN) begin
          enforced++;
          if (read.response_index > write.response_index) begin
            fail($sformatf("%s complete %0d cycles before the younger %s, but its response left after it",
                           read.name(), lead, write.name()));
          end else begin
            passed++;
          end
        end
      end
      note($sformatf("pick order, write lead in cycles and first response:%s", outcome));
      if (enforced == 0) begin
        fail("pick order: no trial had the read complete first, so the order was never checked");
      end
      note($sformatf("pick order: %0d of %0d checked trials kept the older read first", passed, enforced));
      media_in_order = 0;
      media_gap_pct  = 10;
      latency_low    = 4;
      latency_high   = 40;
      rsp_ready_pct  = 85;
    endtask

    // ========================================================================
    // Run errors: ECRC, keys, opcodes, framing and media errors
    // ========================================================================

    task test_errors();
      cf_request r;
      bit [35:0] address;
      deadline_ns     = 60000.0;
      rsp_ready_pct   = 85;
      cmd_ready_pct   = 85;
      wdata_ready_pct = 85;
      latency_low     = 4;
      latency_high    = 40;
      media_gap_pct   = 10;
      ack_mode        = 1;
      start_run(4);
      ring_write(7'h05, fresh_key(), 0);

      // Mixed errors among good traffic
      for (int i = 0; i < 250; i++) begin
        send(random_request(36'h0_0100_0000, 8, 4, 45, 15));
        wait_in_flight_below(70);
      end
      drain();

      // Entry 5 holds a key but is not valid
      r = make_read(36'h0_0100_0100, 4, 0);
      r.key_index = 4'd5;
      r.key       = 32'h0;
      pack(r, 0, 1);
      send(r);

      // Writes with a bad ECRC after their payload is staged in five slices, one more than there are tags
      for (int i = 0; i < NUM_TAGS + 1; i++) begin
        r = make_write(36'h0_0110_0000 + 36'(64 * i) + 36'(i % 4), 16, i % 4);
        flip_bit(r, 1 + rand_range(0, 15), rand_below(128));
        r.bad_ecrc = 1;
        send(r);
      end
      send(make_read(36'h0_0110_0000, 16, 0));
      drain();

      // Bad key and bad ECRC together, with long pauses inside the packet
      for (int i = 0; i < 8; i++) begin
        r = make_write(36'h0_0120_0000 + 36'(i * 16), 16, i % 4);
        r.key = r.key ^ 32'h0000_0100;
        pack(r, 20, 6);
        r.gap_before[2] = 20;
        r.gap_before[7] = 25;
        spoil_ecrc(r);
        send(r);
        send(make_read(36'h0_0120_0000 + 36'(i * 16), 16, (i + 1) % 4));
        send(make_read(36'h0_0120_0000 + 36'(i * 16) + 4, 2, (i + 2) % 4));
      end
      drain();

      // A read whose opcode turned into a 256-byte write, followed by eight good reads
      for (int i = 0; i < 3; i++) begin
        r = make_read(36'h0_0130_0000 + 36'(i * 64), 16, 0);
        r.opcode       = 8'h02;
        r.words[0][7:0] = 8'h02;
        set_beats(r, 1);
        send(r);
        for (int j = 0; j < 8; j++) begin
          send(make_read(36'h0_0130_0400 + 36'(j * 7), rand_range(1, 16), j % 4));
        end
      end
      drain();

      // A 16-word write whose length field reads 8 words; its tail holds read request images
      for (int i = 0; i < 3; i++) begin
        cf_request image;
        r = make_write(36'h0_0140_0000 + 36'(i * 64), 16, 1);
        for (int j = 0; j < 3; j++) begin
          word_t pair[$];
          image = make_read(36'h0_0140_1000 + 36'(j), 4, 0);
          r.payload[9 + 2 * j]  = image.words[0];
          r.payload[10 + 2 * j] = image.words[1];
          rtag_busy[image.rtag] = 0;
        end
        pack(r, 10, 3);
        r.words[0][23:20] = 4'd7;
        r.len             = 4'd7;
        set_beats(r, 9);
        send(r);
        send(make_read(36'h0_0140_0000 + 36'(i * 64), 16, 2));
      end
      drain();

      // Early last on writes, late last on reads, a flipped address bit
      for (int i = 0; i < 6; i++) begin
        r = make_write(36'h0_0150_0000 + 36'(i * 32), 16, 0);
        set_gaps(r, 20, 3);
        set_beats(r, rand_range(1, 8));
        send(r);
        r = make_read(36'h0_0150_0000 + 36'(i * 32), 8, 1);
        set_beats(r, rand_range(2, 5));
        send(r);
        r = make_read(36'h0_0150_0000 + 36'(i * 32), 8, 2);
        flip_bit(r, 0, 64 + rand_below(36));
        r.bad_ecrc = 1;
        send(r);
        send(make_read(36'h0_0150_0000 + 36'(i * 32), 16, 3));
      end
      drain();

      // Unsupported opcodes, one beat and longer
      for (int i = 0; i < 12; i++) begin
        r = make_request(8'(rand_range(3, 255)), 36'h0_0160_0000, rand_range(1, 16), i % 4);
        if (i % 3 == 1) begin
          set_beats(r, rand_range(2, 4));
        end
        if (i % 4 == 3) begin
          spoil_ecrc(r);
        end
        send(r);
        send(make_read(36'h0_0160_0000 + 36'(i), 2, i % 4));
      end
      drain();

      // Media errors on read beats
      media_error_pct = 30;
      for (int i = 0; i < 80; i++) begin
        send(make_read(36'h0_0170_0000 + 36'(rand_below(256)), rand_range(1, 16), i % 4));
        wait_in_flight_below(40);
      end
      drain();
      media_error_pct = 0;

      // Media error on the first word of a four-word piece, on every channel
      // The latency keeps a whole burst in flight, so every tag carries one.
      begin
        int saved_low  = latency_low;
        int saved_high = latency_high;
        media_error_first = 1;
        latency_low       = 200;
        latency_high      = 200;
        for (int channel = 0; channel < 8; channel++) begin
          for (int i = 0; i < NUM_TAGS; i++) begin
            send(make_read(36'h0_0180_0000 + 36'(32 * i + 4 * channel), 4, i % 4));
          end
          drain();
        end
        media_error_first = 0;
        latency_low       = saved_low;
        latency_high      = saved_high;
      end

      // Bad-key write and pick order
      check_bad_key_write();
      check_pick_order();
      drain();
      check_registers_idle();
    endtask

    // ========================================================================
    // Replay run parts: empty window, held limit, acknowledge reach, replay turns
    // ========================================================================

    // Acknowledges 255, 0 and 128 with nothing held, then three held responses replayed
    task check_empty_window(string when);
      int first;
      int replayed;
      if (held_open() != 0) begin
        fail($sformatf("empty window %s: %0d responses still held", when, held_open()));
      end
      link_ack_requests.push_back(ACK_PROBE | 255);
      link_ack_requests.push_back(ACK_PROBE | 0);
      link_ack_requests.push_back(ACK_PROBE | 128);
      wait_cycles(8);

      ack_mode = 0;
      first    = response_count;
      for (int i = 0; i < 3; i++) begin
        send(make_read(36'h0_0260_0000 + 36'(i * 16), 4, i % 4));
      end
      wait_responses(first + 3, 2000, {"empty window ", when});
      wait_cycles(20);
      replayed = replayed_count;
      link_ack_requests.push_back(-1);
      wait_replayed(replayed + 3, 2000, {"empty window ", when});
      wait_cycles(40);
      if (replayed_count != replayed + 3) begin
        fail($sformatf("empty window %s: %0d of 3 held responses re-sent", when, replayed_count - replayed));
      end
      note($sformatf("empty window %s: %0d of 3 held responses re-sent", when, replayed_count - replayed));
      ack_everything();
    endtask

    // Fast short reads against the limit of 64, then acknowledges at the furthest reach
    task check_held_limit();
      int       first;
      int       prefill;
      int       held_before;
      int       replayed;
      bit [7:0] newest;
      ack_mode        = 0;
      rsp_ready_pct   = 100;
      cmd_ready_pct   = 100;
      latency_low     = 1;
      latency_high    = 3;
      media_gap_pct   = 0;
      held_before     = held_open();
      prefill         = MAX_HELD - NUM_TAGS / 2 - held_before;
      first           = response_count;
      for (int i = 0; i < prefill; i++) begin
        send(make_read(36'h0_0270_0000 + 36'(i * 4), 1, i % 4));
      end
      wait_responses(first + prefill, 3000, "limit prefill");
      wait_cycles(20);

      for (int i = 0; i < NUM_TAGS; i++) begin
        send(make_read(36'h0_0271_0000 + 36'(i * 4), 1, i % 4));
      end
      wait_responses(first + MAX_HELD - held_before, 3000, "held limit");
      wait_cycles(400);
      note($sformatf("held limit: %0d sent and not acknowledged, %0d requests waiting", held_open(), inflight.num()));
      if (held_open() != MAX_HELD || response_count != first + MAX_HELD - held_before) begin
        fail($sformatf("held limit: %0d responses held with acknowledges withheld, expected %0d", held_open(), MAX_HELD));
      end
      ring_expect(7'h11, {15'h0, 1'b0, 1'b0, 7'(MAX_HELD), 1'b0, 7'(inflight.num())}, 32'h0001_7F7F);

      // Acknowledges exactly ACK_REACH behind the newest release nothing
      first  = response_count;
      newest = next_seq - 8'd1;
      for (int i = 0; i < 3; i++) begin
        link_ack_requests.push_back(int'(8'(newest - 8'(ACK_REACH))));
        wait_cycles(4);
      end
      wait_cycles(300);
      if (response_count != first || held_open() != MAX_HELD) begin
        fail($sformatf("acknowledge of seq %0d, %0d behind the newest, let %0d responses out", 8'(newest - 8'(ACK_REACH)),
                       ACK_REACH, response_count - first));
      end
      ring_expect(7'h11, {15'h0, 1'b0, 1'b0, 7'(MAX_HELD), 1'b0, 7'(inflight.num())}, 32'h0001_7F7F);
      replayed = replayed_count;
      link_ack_requests.push_back(-1);
      wait_replayed(replayed + MAX_HELD, 5000, "replay after acknowledges at the reach");
      wait_cycles(40);
      if (replayed_count != replayed + MAX_HELD) begin
        fail($sformatf("replay after acknowledges at the reach re-sent %0d of %0d", replayed_count - replayed, MAX_HELD));
      end
      note($sformatf("acknowledges %0d behind the newest: nothing released, %0d re-sent", ACK_REACH,
                     replayed_count - replayed));
    endtask

    // One two-channel response acknowledged 0 to 10 cycles after a replay request
    task check_replay_turns();
      cf_request r;
      int        first;
      int        replayed;
      bit [7:0]  seq;
      string     outcome = "";
      ack_mode      = 0;
      rsp_ready_pct = 100;
      latency_low   = 4;
      latency_high  = 8;
      for (int offset = 0; offset <= 10; offset++) begin
        first = response_count;
        r = make_read(36'h0_0280_0000 + 36'(offset * 64) + 36'd2, 4, offset % 4);
        send(r);
        wait_responses(first + 1, 2000, "replay turn");
        wait_cycles(10);
        seq      = next_seq - 8'd1;
        replayed = replayed_count;
        if (offset == 0) begin
          link_ack_requests.push_back(ACK_REPLAY | int'(seq));
        end else begin
          link_ack_requests.push_back(-1);
          repeat (offset - 1) begin
            link_ack_requests.push_back(-2);
          end
          link_ack_requests.push_back(int'(seq));
        end
        wait_cycles(200);
        if (rx_partial != 0) begin
          fail($sformatf("replay turn at offset %0d: %0d beats of a response left without its last", offset, rx_partial));
        end
        if (replayed_count - replayed > 1) begin
          fail($sformatf("replay turn at offset %0d: seq %0d re-sent %0d times", offset, seq, replayed_count - replayed));
        end
        settle_replay();
        outcome = {outcome, $sformatf(" %0d:%0d", offset, replayed_count - replayed)};
      end
      note($sformatf("replay turn, re-sends by acknowledge offset:%s", outcome));
      ring_expect(7'h11, 32'h0, 32'h0001_7F00);
    endtask

    // Three held, the oldest acknowledged after its re-send, a second request during the replay
    task check_replay_position();
      int first;
      int replayed;
      ack_mode      = 0;
      rsp_ready_pct = 100;
      first         = response_count;
      for (int i = 0; i < 3; i++) begin
        send(make_read(36'h0_0290_0000 + 36'(i * 64), 16, i % 4));
      end
      wait_responses(first + 3, 2000, "replay position");
      wait_cycles(20);
      replayed = replayed_count;
      link_ack_requests.push_back(-1);
      wait_replayed(replayed + 1, 2000, "replay position");
      link_ack_requests.push_back(int'(oldest_open_seq()));
      wait_cycles(6);
      link_ack_requests.push_back(-1);
      wait_cycles(2);
      if (replayed_count - replayed >= 3) begin
        fail("replay position: the replay ended before the second request, so the test did not run");
      end
      wait_replayed(replayed + 3, 2000, "replay position");
      wait_cycles(300);
      if (replayed_count != replayed + 3) begin
        fail($sformatf("replay position: %0d re-sends, expected 3", replayed_count - replayed));
      end
      note($sformatf("replay position: %0d re-sends, second request ignored", replayed_count - replayed));
      ring_expect(7'h11, {15'h0, 1'b0, 1'b0, 7'd2, 8'h0}, 32'h0001_7F00);
      ack_everything();
    endtask

    // ========================================================================
    // Run replay: acknowledges, replays, the held window and a full replay ring
    // ========================================================================

    task test_replay();
      cf_request r;
      bit [31:0] value;
      int        first;
      bit [7:0]  seq;
      deadline_ns     = 150000.0;
      rsp_ready_pct   = 75;
      cmd_ready_pct   = 95;
      wdata_ready_pct = 95;
      latency_low     = 4;
      latency_high    = 30;
      ack_mode        = 1;
      start_run(4);

      // Empty window, held limit and acknowledge reach
      check_empty_window("after the first core reset");
      check_held_limit();
      pulse_core_reset(CORE_RESET_MIN);
      load_keys(0, 4);
      check_empty_window("after a core reset with 64 held");

      // Replay turns and position
      check_replay_turns();
      check_replay_position();
      ack_mode = 1;
      drain();
      while (held_open() > 0) begin
        @(core_edge);
      end
      wait_cycles(10);
      check_empty_window("with every response acknowledged");
      ack_mode        = 1;
      rsp_ready_pct   = 75;
      cmd_ready_pct   = 95;
      latency_low     = 4;
      latency_high    = 30;

      // Replay while responses are being read out
      for (int round = 0; round < 12; round++) begin
        first = response_count;
        for (int i = 0; i < 24; i++) begin
          r = chance(80) ? make_read(36'h0_0200_0000 + 36'(rand_below(512)), rand_range(1, 16), i % 4)
                         : make_write(36'h0_0200_0000 + 36'(rand_below(512)), rand_range(1, 16), i % 4);
          send(r);
        end
        while (response_count < first + 3 + round % 5) begin
          @(core_edge);
        end
        if (round % 2 == 1) begin
          while (rx_partial == 0) begin
            @(core_fall);
          end
        end
        ack_mode = round % 3 == 2 ? 2 : 1;
        link_ack_requests.push_back(-1);
        drain();
      end

      // A second replay request while the first is pending is ignored
      ack_mode = 0;
      for (int i = 0; i < 10; i++) begin
        send(make_read(36'h0_0210_0000 + 36'(i * 5), rand_range(4, 16), i % 4));
      end
      drain();
      link_ack_requests.push_back(-1);
      link_ack_requests.push_back(-1);
      wait_cycles(3);
      link_ack_requests.push_back(-1);
      drain();
      void'(newest_seq(seq));
      link_ack_requests.push_back(int'(seq));
      wait_cycles(10);

      // Acknowledge during a replay
      for (int i = 0; i < 20; i++) begin
        send(make_read(36'h0_0220_0000 + 36'(i * 9), rand_range(1, 16), i % 4));
      end
      drain();
      first = replayed_count;
      link_ack_requests.push_back(-1);
      while (replayed_count < first + 3) begin
        @(core_edge);
      end
      link_ack_requests.push_back(int'(8'(oldest_open_seq() + 8'd9)));
      drain();
      void'(newest_seq(seq));
      link_ack_requests.push_back(int'(seq));
      wait_cycles(10);

      // Error responses with acknowledges withheld: the pick stops at 64 held
      rsp_ready_pct = 100;
      first = response_count;
      for (int i = 0; i < 300; i++) begin
        r = make_read(36'h0_0230_0000 + 36'(i), 1, 9);
        send(r);
      end
      while (response_count < first + MAX_HELD) begin
        @(core_edge);
      end
      wait_cycles(600);
      if (response_count != first + MAX_HELD) begin
        fail($sformatf("%0d responses left with acknowledges withheld, expected %0d", response_count - first, MAX_HELD));
      end
      ring_expect(7'h11, {15'h0, 1'b0, 1'b0, 7'(MAX_HELD), 1'b0, 7'(NUM_TAGS)}, 32'h0001_7F7F);
      link_ack_requests.push_back(int'(8'(oldest_open_seq() - 8'd1)));
      link_ack_requests.push_back(int'(8'(oldest_open_seq() - 8'd100)));
      wait_cycles(20);
      link_ack_requests.push_back(-1);
      while (!replay_settled() || replay_state != 0) begin
        @(core_edge);
      end
      while (inflight.num() > 0 || tx_queue.size() > 0) begin
        if (held_open() > 0) begin
          link_ack_requests.push_back(int'(oldest_open_seq()));
        end
        wait_cycles(6);
      end
      drain();
      void'(newest_seq(seq));
      link_ack_requests.push_back(int'(seq));
      wait_cycles(10);

      // One slice's replay ring full: 64 held responses of four words on channel 0
      for (int i = 0; i < MAX_HELD - 1; i++) begin
        send(make_read(36'h0_0240_0000 + 36'(i * 32), 4, i % 4));
      end
      send(make_read(36'h0_0240_0000 + 36'(MAX_HELD * 32) - 36'd6, 10, 0));
      for (int i = 0; i < 8; i++) begin
        send(make_read(36'h0_0250_0000 + 36'(i * 32) + 36'd28, 8, i % 4));
      end
      while (response_count < first + 300 + MAX_HELD) begin
        @(core_edge);
      end
      wait_cycles(300);
      link_ack_requests.push_back(-1);
      while (replay_state != 0) begin
        @(core_edge);
      end
      ack_mode = 1;
      drain();
      wait_cycles(10);
      check_registers_idle();
    endtask

    // ========================================================================
    // Run ring: key loading, updates in traffic, ring resets across a handshake
    // ========================================================================

    task probe_all_entries();
      cf_request r;
      for (int k = 0; k < 16; k++) begin
        r = make_read(36'h0_0300_0000 + 36'(k * 4), 2, k);
        send(r);
        r = make_read(36'h0_0300_0000 + 36'(k * 4), 2, k);
        r.key = r.key ^ 32'h0001_0000;
        pack(r, 0, 1);
        send(r);
      end
      drain();
    endtask

    task traffic_on(int first_key, int count, int requests);
      cf_request r;
      for (int i = 0; i < requests; i++) begin
        int key = first_key + rand_range(0, count - 1);
        bit [35:0] address = 36'h0_0310_0000 + 36'(rand_below(512));
        r = chance(60) ? make_read(address, rand_range(1, 16), key) : make_write(address, rand_range(1, 16), key);
        send(r);
        wait_in_flight_below(40);
        wait_cycles(rand_range(0, 8));
      end
    endtask

    task test_ring();
      cf_request r;
      cf_frame   f;
      bit [31:0] old_key;
      bit [31:0] new_key;
      realtime   sent_ns;
      realtime   back_ns;
      int        offsets;
      deadline_ns     = 200000.0;
      rsp_ready_pct   = 95;
      cmd_ready_pct   = 95;
      wdata_ready_pct = 95;
      latency_low     = 2;
      latency_high    = 12;
      ack_mode        = 1;
      start_run(0);

      // All sixteen entries
      for (int k = 0; k < 16; k++) begin
        ring_write(7'(k), fresh_key(), 0);
      end
      ring_write(7'h10, 32'h0000_FFFF, 0);
      ring_expect(7'h10, 32'h0000_FFFF, '1);
      for (int k = 0; k < 16; k++) begin
        ring_expect(7'(k), 32'h0, '1);
      end
      probe_all_entries();
      ring_write(7'h10, 32'h0000_5AA5, 0);
      ring_expect(7'h10, 32'h0000_5AA5, '1);
      probe_all_entries();
      ring_write(7'h10, 32'h0000_FFFF, 0);

      // Key updates while traffic uses the other half of the table
      fork
        traffic_on(0, 8, 120);
        begin
          for (int k = 8; k < 16; k++) begin
            ring_write(7'(k), fresh_key(), 0);
          end
          ring_write(7'h10, 32'h0000_00FF, 0);
          ring_write(7'h10, 32'h0000_FFFF, 0);
        end
      join
      drain();
      fork
        traffic_on(8, 8, 120);
        begin
          for (int k = 0; k < 8; k++) begin
            ring_write(7'(k), fresh_key(), 0);
          end
        end
      join
      drain();
      probe_all_entries();

      // Ring reset alone after a completed key write, and during traffic
      ring_write(7'h00, fresh_key(), 0);
      pulse_ring_reset(RING_RESET_MIN);
      probe_all_entries();
      fork
        traffic_on(0, 16, 100);
        begin
          for (int i = 0; i < 4; i++) begin
            wait_ring_cycles(rand_range(20, 60));
            ring_queue.push_back(make_frame(8'h00, 0, 7'h13, 32'h0));
            wait_ring_cycles(rand_range(0, 12));
            pulse_ring_reset(RING_RESET_MIN + rand_range(0, 3));
          end
        end
      join
      drain();
      probe_all_entries();

      // Turnaround of an undisturbed key write
      f = make_frame(8'h00, 1, 7'h03, fresh_key());
      ring_queue.push_back(f);
      while (!f.sent) begin
        @(core_edge);
      end
      sent_ns = $realtime;
      while (!f.done) begin
        @(core_edge);
      end
      back_ns = $realtime;
      offsets = int'((back_ns - sent_ns) / period_ns) + 4;
      note($sformatf("key write turnaround %0.1f ns, ring reset swept over %0d core cycles", back_ns - sent_ns, offsets));

      // Ring reset at each core cycle of a key write handshake
      latency_low  = 1;
      latency_high = 3;
      // Every core cycle over the crossing itself, then coarser steps to the frame's return
      for (int offset = 0; offset < offsets; offset += (offset < 40) ? 1 : 7) begin
        int k = offset % 16;
        old_key = key_value[k];
        new_key = fresh_key();
        f = make_frame(8'h00, 1, 7'(k), new_key);
        ring_queue.push_back(f);
        while (!f.sent) begin
          @(core_fall);
        end
        #(offset * period_ns);
        pulse_ring_reset(RING_RESET_MIN);
        while (!f.done) begin
          @(core_edge);
        end
        if (key_open[k]) begin
          r = make_read(36'h0_0320_0000 + 36'(offset), 1, k);
          r.key = new_key;
          pack(r, 0, 1);
          send(r);
          drain(2000);
          if (key_open[k]) begin
            fail($sformatf("entry %0d still unknown after its probe", k));
          end
          r = make_read(36'h0_0320_0000 + 36'(offset), 1, k);
          r.key = (key_value[k] == new_key) ? old_key : new_key;
          pack(r, 0, 1);
          send(r);
        end
        send(make_read(36'h0_0320_0000 + 36'(offset), 1, k));
        drain(2000);
      end
      probe_all_entries();

      // Frames back to back: other nodes, writes and reads of different registers and data
      for (int i = 0; i < 8; i++) begin
        bit [15:0] valid_bits = 16'(rand64()) | 16'h0001 << (2 * i);
        ring_queue.push_back(make_frame(8'(rand_range(1, 254)), rand_below(2) == 1, 7'(rand64()), 32'(rand64())));
        ring_queue.push_back(make_frame(8'h00, 1, 7'(2 * i), fresh_key()));
        ring_queue.push_back(make_frame(8'h00, 1, 7'h10, {16'(rand64()), valid_bits}));
        f = make_frame(8'h00, 0, 7'h10, 32'(rand64()));
        f.check_data    = 1;
        f.expect_data   = {16'h0, valid_bits};
        f.expect_status = 0;
        ring_queue.push_back(f);
        ring_queue.push_back(make_frame(8'h00, 0, 7'h13, 32'(rand64())));
      end
      f = make_frame(8'h00, 1, 7'h10, 32'h0000_FFFF);
      ring_queue.push_back(f);
      while (!f.done) begin
        @(ring_edge);
      end
      ring_expect(7'h10, 32'h0000_FFFF, '1);
      probe_all_entries();

      // Frames for other nodes and for no register
      for (int hop = 1; hop < 256; hop += 37) begin
        ring_do(make_frame(8'(hop), hop % 2 == 1, 7'(hop), 32'(rand64())));
      end
      ring_do(make_frame(8'hFF, 0, 7'h13, 32'h0));
      ring_do(make_frame(8'hFE, 1, 7'h00, 32'h1));
      for (int address = 8'h14; address < 8'h80; address += 29) begin
        f = make_frame(8'h00, address % 2 == 0, 7'(address), 32'(rand64()));
        f.expect_status = 2;
        ring_do(f);
      end
      check_registers_idle();
    endtask

    // ========================================================================
    // Run resets: each reset alone and both, mid-traffic and across a handshake
    // ========================================================================

    task test_resets();
      cf_request r;
      cf_frame   f;
      deadline_ns     = 250000.0;
      rsp_ready_pct   = 90;
      cmd_ready_pct   = 90;
      wdata_ready_pct = 90;
      latency_low     = 4;
      latency_high    = 30;
      ack_mode        = 1;
      start_run(4);

      // Core reset of minimum length with every tag waiting on media
      latency_low  = 300;
      latency_high = 400;
      for (int i = 0; i < NUM_TAGS; i++) begin
        send(make_read(36'h0_0400_0000 + 36'(i * 8), rand_range(1, 16), i % 4));
      end
      while (tx_queue.size() > 0) begin
        @(core_edge);
      end
      wait_cycles(40);
      send(make_read(36'h0_0400_0000, 16, 0));
      pulse_core_reset(CORE_RESET_MIN);
      latency_low  = 4;
      latency_high = 30;
      load_keys(0, 4);
      for (int i = 0; i < 16; i++) begin
        send(make_read(36'h0_0400_0000 + 36'(i * 8), rand_range(1, 16), i % 4));
      end
      drain();

      // Core reset in the middle of a write packet, after traffic has moved the sequence on
      for (int i = 0; i < 60; i++) begin
        send(random_request(36'h0_0410_0000, 8, 4, 10, 10));
      end
      drain();
      r = make_write(36'h0_0410_0000, 16, 0);
      r.gap_before[3] = 0;
      send(r);
      while (tx_beats_taken < 3) begin
        @(core_edge);
      end
      fork
        pulse_core_reset(CORE_RESET_MIN + rand_range(0, 20));
        begin
          wait_cycles(100);
          send(make_read(36'h0_0410_0000, 4, 1));
          send(make_write(36'h0_0410_0000, 4, 1));
        end
      join
      load_keys(0, 4);
      for (int i = 0; i < 40; i++) begin
        send(random_request(36'h0_0410_0000, 8, 4, 10, 10));
      end
      drain();

      // Core reset at random points of mixed traffic, with ring frames in flight
      for (int round = 0; round < 3; round++) begin
        rsp_ready_pct = 70;
        ack_mode      = 2;
        fork
          for (int i = 0; i < 80; i++) begin
            send(random_request(36'h0_0420_0000, 8, 4, 10, 10));
            wait_in_flight_below(50);
          end
          begin
            wait_cycles(rand_range(100, 900));
            ring_queue.push_back(make_frame(8'h00, 0, 7'h11, 32'h0));
            wait_cycles(rand_range(0, 60));
            pulse_core_reset(CORE_RESET_MIN + rand_range(0, 40));
          end
        join
        ack_mode = 1;
        drain();
        load_keys(0, 4);
      end

      // Ring reset alone in traffic, with a frame in the first ring cycle after it
      rsp_ready_pct = 90;
      fork
        for (int i = 0; i < 100; i++) begin
          send(random_request(36'h0_0430_0000, 8, 4, 10, 10));
          wait_in_flight_below(50);
        end
        for (int i = 0; i < 3; i++) begin
          ring_queue.push_back(make_frame(8'h00, 0, 7'h13, 32'h0));
          wait_ring_cycles(rand_range(2, 20));
          f = make_frame(8'h00, 0, 7'h10, 32'h0);
          f.expect_status = 0;
          ring_queue.push_back(f);
          pulse_ring_reset(RING_RESET_MIN);
          wait_ring_cycles(30);
        end
      join
      drain();
      probe_entries_known();

      // Both resets together at their minimum lengths, requests waiting at the release
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 40; i++) begin
          send(random_request(36'h0_0440_0000, 8, 4, 10, 10));
        end
        wait_cycles(rand_range(20, 200));
        ring_queue.push_back(make_frame(8'h00, 1, 7'h00, 32'h1234_5678));
        wait_cycles(rand_range(0, 40));
        fork
          pulse_core_reset(CORE_RESET_MIN);
          begin
            #(rand_range(0, 3000) * 0.001);
            pulse_ring_reset(RING_RESET_MIN);
          end
          begin
            wait_cycles(300);
            send(make_read(36'h0_0440_0000, 8, 0));
            ring_queue.push_back(make_frame(8'h00, 0, 7'h13, 32'h0));
          end
        join
        drain();
        load_keys(0, 4);
      end

      // Core resets with response records waiting behind a stalled link
      latency_low  = 2;
      latency_high = 12;
      for (int round = 0; round < 4; round++) begin
        bit [31:0] old_keys[$];
        int        first = response_count;
        rsp_ready_pct = 10 + 10 * (round % 3);
        ack_mode      = round % 2;
        for (int i = 0; i < 40; i++) begin
          bit [35:0] address = 36'h0_0480_0000 + 36'(rand_below(1024));
          send(chance(75) ? make_read(address, rand_range(8, 16), i % 4) : make_write(address, rand_range(1, 16), i % 4));
        end
        while (tx_queue.size() > 0) begin
          @(core_edge);
        end
        while (response_count < first + 1 + 4 * round) begin
          @(core_edge);
        end
        wait_cycles(rand_range(0, 12));
        for (int k = 0; k < 4; k++) begin
          old_keys.push_back(key_value[k]);
        end
        pulse_core_reset(CORE_RESET_MIN + rand_range(0, 30));
        rsp_ready_pct = 90;
        ack_mode      = 1;
        check_core_cleared(old_keys);
        load_keys(0, 4);
      end

      // Core resets in the middle of a replay
      for (int round = 0; round < 2; round++) begin
        bit [31:0] old_keys[$];
        int        first;
        ack_mode      = 0;
        rsp_ready_pct = 60;
        for (int i = 0; i < 24; i++) begin
          send(make_read(36'h0_0490_0000 + 36'(rand_below(1024)), rand_range(1, 16), i % 4));
        end
        drain();
        first = replayed_count;
        link_ack_requests.push_back(-1);
        while (replayed_count < first + 3 + 6 * round) begin
          @(core_edge);
        end
        wait_cycles(rand_range(0, 6));
        for (int k = 0; k < 4; k++) begin
          old_keys.push_back(key_value[k]);
        end
        pulse_core_reset(CORE_RESET_MIN + rand_range(0, 30));
        rsp_ready_pct = 90;
        ack_mode      = 1;
        check_core_cleared(old_keys);
        load_keys(0, 4);
      end

      // Core reset at each core cycle of a ring read and of a ring write
      for (int offset = 0; offset < 32; offset++) begin
        bit write = offset % 3 == 2;
        f = write ? make_frame(8'h00, 1, 7'(offset % 4), fresh_key()) : make_frame(8'h00, 0, 7'h13, 32'h0);
        ring_queue.push_back(f);
        while (!f.sent) begin
          @(core_fall);
        end
        #(offset * period_ns);
        core_reset_pin = 0;
        #(CORE_RESET_MIN * period_ns + 0.1);
        core_reset_pin = 1;
        while (!f.done) begin
          @(core_edge);
        end
        if (f.returned[6] != 8'h00 && f.returned[6] != 8'h01) begin
          fail($sformatf("ring frame across a core reset at offset %0d has status 0x%02h", offset, f.returned[6]));
        end
      end
      wait_cycles(10);

      // The key table is empty after a core reset, then reloads
      probe_entries_known();
      load_keys(0, 4);
      for (int i = 0; i < 40; i++) begin
        send(random_request(36'h0_0450_0000, 8, 4, 10, 10));
      end
      drain();
      check_registers_idle();
    endtask

    task probe_entries_known();
      cf_request r;
      for (int k = 0; k < 16; k++) begin
        r = make_read(36'h0_0460_0000 + 36'(k), 1, k);
        send(r);
      end
      drain();
    endtask

    // ========================================================================
    // Run latency: back-to-back reads and reads behind same-channel writes
    // ========================================================================

    cf_request measured[$];

    function cf_request measured_read(bit [35:0] addr, int words, int key_index);
      cf_request r = make_read(addr, words, key_index);
      r.measure_latency = 1;
      measured.push_back(r);
      return r;
    endfunction

    // Largest read_to_cmd_cycles of the reads measured since the last note
    function void note_measured(string block);
      int worst = -1;
      foreach (measured[i]) begin
        if (measured[i].first_cmd_cycle >= 0 && measured[i].first_cmd_cycle - measured[i].accept_cycle > worst) begin
          worst = int'(measured[i].first_cmd_cycle - measured[i].accept_cycle);
        end
      end
      note($sformatf("read_to_cmd_cycles %0d over %0d reads: %s", worst, measured.size(), block));
      measured.delete();
    endfunction

    task test_latency();
      cf_request r;
      deadline_ns     = 60000.0;
      rsp_ready_pct   = 100;
      cmd_ready_pct   = 100;
      wdata_ready_pct = 100;
      latency_low     = 20;
      latency_high    = 30;
      ack_mode        = 1;
      start_run(4);

      // Reads on channel 4 while its write data is held off
      begin
        int hold = 280;
        int waiting;
        wdata_hold = 8'h10;
        for (int i = 0; i < 12; i++) begin
          send(make_write(36'h0_0570_0000 + 36'(i * 32 + 16 + i % 4), 1, i % 4));
        end
        send(measured_read(36'h0_0570_0000 + 36'd16, 1, 0));
        send(measured_read(36'h0_0570_0400 + 36'd17, 1, 1));
        send(measured_read(36'h0_0570_0400 + 36'd50, 1, 2));
        wait_cycles(hold);
        foreach (measured[i]) begin
          if (measured[i].first_cmd_cycle < 0) begin
            fail($sformatf("%s has no media command %0d cycles into the hold of mc4 write data", measured[i].name(),
                           hold));
          end
        end
        waiting    = write_wait_now[4];
        wdata_hold = '0;
        drain();
        note_measured($sformatf("one-word reads on mc4 behind 12 one-word writes with mc4_wdata_ready low, %0d waiting for data at the release",
                                waiting));
      end

      // Back-to-back reads
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < NUM_TAGS + 8; i++) begin
          send(measured_read(36'(rand64()), rand_range(1, 16), i % 4));
        end
        drain();
        note_measured($sformatf("back-to-back reads, round %0d", round));
      end

      // Reads on an idle channel behind 64-byte writes to channel 0
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 4 + round; i++) begin
          send(make_write(36'h0_0500_0000 + 36'(i * 32 + round * 1024), 4, i % 4));
        end
        send(measured_read(36'h0_0500_0000 + 36'(5 * 4 + round * 1024) + 36'(round % 4), 1, 0));
        drain();
      end
      note_measured("one-word reads on mc5 behind 4 to 9 64-byte writes to mc0");

      // Reads behind back-to-back 64-byte writes to their own channel
      for (int round = 0; round < 9; round++) begin
        int        count   = (round < 3) ? 4 : (round < 6) ? 12 : 40;
        int        channel = (3 * round) % 8;
        bit [35:0] base    = 36'h0_0560_0000 + 36'(round * 2048 + channel * 4);
        int        waiting;
        cf_request last;
        for (int i = 0; i < count; i++) begin
          last = make_write(base + 36'(i * 32), 4, i % 4);
          send(last);
        end
        r = measured_read(base + 36'((count - 1) * 32 + round % 4), 1, round % 4);
        send(r);
        while (!r.header_accepted) begin
          @(core_edge);
        end
        waiting = write_wait_now[channel];
        drain();
        note_measured($sformatf("one-word read on mc%0d behind %0d 64-byte writes there, accepted %0d cycles after their last beat with about %0d still waiting for data",
                                channel, count, r.accept_cycle - last.end_cycle, waiting));
      end

      // Full-length writes on four channels, then reads elsewhere
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 6; i++) begin
          send(make_write(36'h0_0510_0000 + 36'(i * 32 + round * 1024), 16, i % 4));
        end
        for (int i = 0; i < 4; i++) begin
          send(measured_read(36'h0_0510_0000 + 36'(16 + i * 32 + round * 1024), 4, i % 4));
        end
        drain();
      end
      note_measured("four-word reads on mc4 behind 256-byte writes to mc0 to mc3");

      // Reads mixed with writes, back to back
      for (int i = 0; i < NUM_TAGS + 8; i++) begin
        if (i % 3 == 0) begin
          send(make_write(36'h0_0520_0000 + 36'(rand_below(1024)), rand_range(1, 16), i % 4));
        end else begin
          send(measured_read(36'h0_0520_0000 + 36'(rand_below(1024)), rand_range(1, 16), i % 4));
        end
      end
      drain();
      note_measured("reads mixed with writes");

      // Every tag outstanding at once, first with reads, then with writes whose verdict comes late
      latency_low  = 150;
      latency_high = 200;
      tags_clear();
      for (int i = 0; i < NUM_TAGS; i++) begin
        send(make_read(36'h0_0530_0000 + 36'(i * 4), 1 + i % 4, i % 4));
      end
      drain();
      tags_expect_all(0);
      latency_low     = 20;
      latency_high    = 30;
      wdata_ready_pct = 0;
      for (int i = 0; i < NUM_TAGS; i++) begin
        r = make_write(36'h0_0540_0000 + 36'(i * 4), 1, i % 4);
        r.gap_before[1] = rand_range(2, 12);
        send(r);
      end
      while (tx_queue.size() > 0 || !link_idle) begin
        @(core_edge);
      end
      wait_cycles(40);
      wdata_ready_pct = 100;
      drain();
      tags_expect_all(1);

      // Every tag queued on one held-off channel, each channel in turn
      for (int channel = 0; channel < 8; channel++) begin
        cmd_hold = 8'(1) << channel;
        for (int i = 0; i < NUM_TAGS; i++) begin
          int first = rand_below(4);
          send(make_read(36'h0_0550_0000 + 36'(i * 32 + channel * 4 + first), rand_range(1, 4 - first), i % 4));
        end
        while (tx_queue.size() > 0 || !link_idle) begin
          @(core_edge);
        end
        wait_cycles(40);
        cmd_hold = '0;
        drain();
      end

      note($sformatf("read_to_cmd_cycles over %0d reads", latency_count));
      $display("FIGURE read_to_cmd_cycles %0d", latency_max);
    endtask

    // ========================================================================
    // Runs workload and aligned64: sustained 256-byte reads
    // ========================================================================

    task test_workload(bit aligned64);
      int     window = 3000;
      longint window_start;
      real    percent;
      bit     stop_feed = 0;
      deadline_ns      = 30000.0;
      rsp_ready_pct    = 100;
      cmd_ready_pct    = 100;
      wdata_ready_pct  = 100;
      latency_low      = 400;
      latency_high     = 400;
      media_in_order   = 1;
      ack_mode         = 1;
      start_run(1);

      fork
        while (!stop_feed) begin
          if (tx_queue.size() < 4) begin
            bit [35:0] address = 36'(rand64());
            if (aligned64) begin
              address[1:0] = 2'b00;
            end
            send(make_read(address, 16, 0));
          end else begin
            @(core_edge);
          end
        end
        begin
          while (response_count < 2 * NUM_TAGS) begin
            @(core_edge);
          end
          window_start   = longint'(cycle);
          measure_cycles = 0;
          measure_payload_words = 0;
          measure_on     = 1;
          wait_cycles(window);
          measure_on     = 0;
          stop_feed      = 1;
        end
      join
      drain();
      percent = 100.0 * real'(measure_payload_words) * 16.0 / (32.0 * real'(measure_cycles));
      note($sformatf("egress window: cycles %0d to %0d after %0d responses, %0d payload words in %0d cycles",
                     window_start, window_start + measure_cycles, 2 * NUM_TAGS, measure_payload_words, measure_cycles));
      if (aligned64) begin
        $display("FIGURE egress_payload_aligned64_pct %0.2f", percent);
      end else begin
        $display("FIGURE egress_payload_pct %0.2f", percent);
      end
    endtask

    // ========================================================================
    // Run random: mixed traffic with backpressure, errors, replays and a reset
    // ========================================================================

    task test_random();
      int total;
      int reset_at;
      deadline_ns      = 200000.0;
      rsp_ready_pct    = rand_range(55, 95);
      cmd_ready_pct    = rand_range(55, 95);
      wdata_ready_pct  = rand_range(55, 95);
      latency_low      = 1;
      latency_high     = rand_range(20, 80);
      latency_long_pct = 12;
      media_error_pct  = 3;
      media_gap_pct    = 15;
      ack_mode         = 2;
      stale_ack_pct    = 1;
      replay_pct_x10   = 4;
      start_run(8);
      note($sformatf("ready %0d/%0d/%0d %%, latency up to %0d with %0d%% up to 400", rsp_ready_pct, cmd_ready_pct,
                     wdata_ready_pct, latency_high, latency_long_pct));

      total    = 700;
      reset_at = rand_range(200, 450);
      fork
        for (int i = 0; i < total; i++) begin
          send(random_request(36'h0_0600_0000 + 36'(seed * 4096), 12, 8, 15, 15));
          wait_in_flight_below(rand_range(10, 90));
          if (i == reset_at) begin
            wait_cycles(rand_range(0, 200));
            pulse_core_reset(CORE_RESET_MIN + rand_range(0, 100));
            wait_cycles(rand_range(0, 3));
            load_keys(0, 8);
          end
        end
        for (int i = 0; i < 12; i++) begin
          wait_ring_cycles(rand_range(50, 300));
          case (rand_below(3))
            0: ring_queue.push_back(make_frame(8'h00, 0, 7'h13, 32'h0));
            1: ring_queue.push_back(make_frame(8'h00, 1, 7'(12 + rand_below(4)), fresh_key()));
            default: ring_queue.push_back(make_frame(8'h00, 0, 7'h11, 32'h0));
          endcase
        end
      join
      ack_mode      = 1;
      rsp_ready_pct = 100;
      drain();
      check_registers_idle();
    endtask

  endclass

endpackage
