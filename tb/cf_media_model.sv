// ============================================================================
// cf_media_model.sv    Media channel controller model
// ============================================================================

module cf_media_model #(
  parameter int CHANNEL = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [35:0] cmd_addr,
  input  logic [1:0]  cmd_len,
  input  logic [5:0]  cmd_tag,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata,
  output logic        rdata_valid,
  output logic [63:0] rdata,
  output logic [5:0]  rdata_tag,
  output logic        rdata_error
);

  timeunit 1ns;
  timeprecision 1ps;

  import cf_bench_pkg::*;

  // ==========================================================================
  // State
  // ==========================================================================

  class media_read;
    cf_command command;
    int        tag  = 0;
    word_t     words[$];
    bit [1:0]  errors[$];
    longint    due  = 0;
    int        next = 0;
  endclass

  word_t      memory[bit [35:0]];
  cf_command  order[$];          // accepted and not yet executed, in command order
  cf_command  data_wait[$];      // writes still taking data
  bit [35:0]  order_addr[$];
  bit [35:0]  data_addr[$];
  media_read  returns[$];
  media_read  current;
  bit         current_high   = 0;

  // Writes whose first data beat has not been offered, as beat counts
  int         unstarted_beats[$];
  int         offer_beats_left = 0;
  bit         wait_over_limit  = 0;

  int         reset_cycles   = 0;
  int         drain_left     = 0;
  bit         cmd_seen_prev  = 0;
  longint     valid_since    = 0;
  bit [44:0]  cmd_prev       = '0;
  bit         wdata_prev_stall = 0;
  bit [63:0]  wdata_prev     = '0;
  bit         cmd_prev_stall = 0;
  bit         ready_cmd      = 0;
  bit         ready_wdata    = 0;


  assign cmd_ready   = ready_cmd && rst_core_n;
  assign wdata_ready = ready_wdata && rst_core_n;

  function automatic word_t read_word(bit [35:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return cf_ref::media_initial_word(address);
  endfunction

  function automatic int pick_latency();
    if (latency_long_pct > 0 && cf_ref::chance(latency_long_pct)) begin
      return cf_ref::rand_range(latency_high, 400);
    end
    return cf_ref::rand_range(latency_low, latency_high);
  endfunction

  // Execute from the head while the head can run: reads at once, writes once their data is in
  function automatic void execute();
    while (order.size() > 0) begin
      cf_command c = order[0];
      bit [35:0] address = order_addr[0];
      if (c != null && c.write && c.data_beats < 2 * c.count) begin
        break;
      end
      void'(order.pop_front());
      void'(order_addr.pop_front());
      if (c == null) begin
        continue;
      end
      if (!c.write) begin
        media_read job = new();
        job.command = c;
        job.tag     = c.tag;
        job.due     = longint'(cycle) + pick_latency();
        job.next    = 0;
        for (int i = 0; i < c.count; i++) begin
          job.words.push_back(read_word(address + 36'(i)));
          job.errors.push_back(2'b00);
        end
        if (media_error_first && c.count > 1) begin
          job.errors[0][0] = 1'b1;
        end else if (media_error_pct > 0 && cf_ref::chance(media_error_pct)) begin
          int beat = cf_ref::rand_range(0, 2 * c.count - 1);
          job.errors[beat / 2][beat % 2] = 1'b1;
        end
        for (int i = 0; i < c.count; i++) begin
          cf_ref::read_piece_data(c, i, job.words[i], job.errors[i] != 2'b00);
        end
        returns.push_back(job);
      end
    end
  endfunction

  // ==========================================================================
  // Sampling at the rising edge
  // ==========================================================================

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles == 1) begin
        drain_left = cf_ref::rand_range(0, 12);
        order.delete();
        order_addr.delete();
        data_wait.delete();
        data_addr.delete();
        unstarted_beats.delete();
        offer_beats_left        = 0;
        wait_over_limit         = 0;
        write_wait_now[CHANNEL] = 0;
      end
      if (reset_cycles > 8 && (cmd_valid || wdata_valid)) begin
        cf_ref::fail($sformatf("mc%0d: cmd_valid %0d wdata_valid %0d during core reset", CHANNEL, cmd_valid, wdata_valid));
      end
      cmd_prev_stall   = 0;
      wdata_prev_stall = 0;
      cmd_seen_prev    = 0;
    end else begin
      reset_cycles = 0;

      // Valid and payload held until taken
      if (cmd_prev_stall && (!cmd_valid || {cmd_write, cmd_addr, cmd_len, cmd_tag} != cmd_prev)) begin
        cf_ref::fail($sformatf("mc%0d: command %s addr 0x%09h len %0d tag %0d changed or withdrawn before it was taken (now valid %0d, %s addr 0x%09h tag %0d)",
                               CHANNEL, cmd_prev[44] ? "write" : "read", cmd_prev[43:8], cmd_prev[7:6], cmd_prev[5:0],
                               cmd_valid, cmd_write ? "write" : "read", cmd_addr, cmd_tag));
      end
      if (wdata_prev_stall && (!wdata_valid || wdata != wdata_prev)) begin
        cf_ref::fail($sformatf("mc%0d: write data changed or withdrawn before it was taken", CHANNEL));
      end
      if (cmd_valid && !cmd_seen_prev) begin
        valid_since = longint'(cycle);
      end
      cmd_seen_prev    = cmd_valid && !cmd_ready;
      cmd_prev_stall   = cmd_valid && !cmd_ready;
      cmd_prev         = {cmd_write, cmd_addr, cmd_len, cmd_tag};
      wdata_prev_stall = wdata_valid && !wdata_ready;
      wdata_prev       = wdata;

      // Command
      if (cmd_valid && cmd_ready) begin
        cf_command c;
        if (int'(cmd_addr[4:2]) != CHANNEL) begin
          cf_ref::fail($sformatf("mc%0d: command addr 0x%09h belongs to channel %0d", CHANNEL, cmd_addr, cmd_addr[4:2]));
        end
        if (int'(cmd_addr[1:0]) + int'(cmd_len) > 3) begin
          cf_ref::fail($sformatf("mc%0d: command addr 0x%09h len %0d crosses its 64-byte granule", CHANNEL, cmd_addr, cmd_len));
        end
        c = cf_ref::match_command(CHANNEL, cmd_write, cmd_addr, int'(cmd_len) + 1, int'(cmd_tag), valid_since);
        order.push_back(c);
        order_addr.push_back(cmd_addr);
        if (cmd_write) begin
          data_wait.push_back(c);
          data_addr.push_back(cmd_addr);
        end
      end

      // Write data, low half first, in command order
      if (wdata_valid && wdata_ready) begin
        if (data_wait.size() == 0) begin
          cf_ref::fail($sformatf("mc%0d: write data beat 0x%016h with no write command waiting", CHANNEL, wdata));
        end else begin
          cf_command c;
          bit [35:0] address;
          int beat;
          int words;
          c       = data_wait[0];
          address = data_addr[0];
          if (c == null) begin
            void'(data_wait.pop_front());
            void'(data_addr.pop_front());
          end else begin
            beat = c.data_beats;
            words = c.count;
            if (wdata != cf_ref::expected_wdata(c, beat)) begin
              cf_ref::fail($sformatf("mc%0d: write beat %0d of %s is 0x%016h, expected 0x%016h", CHANNEL, beat,
                             c.request.name(), wdata, cf_ref::expected_wdata(c, beat)));
            end
            c.data_beats = beat + 1;
            if (beat % 2 == 1) begin
              word_t word;
              word[63:0]   = cf_ref::expected_wdata(c, beat - 1);
              word[127:64] = cf_ref::expected_wdata(c, beat);
              memory[address + 36'(beat / 2)] = word;
            end
            if (c.data_beats == 2 * words) begin
              void'(data_wait.pop_front());
              void'(data_addr.pop_front());
              cf_ref::write_piece_done(c);
            end
          end
        end
      end

      // Writes waiting for their first data beat
      if (cmd_valid && cmd_ready && cmd_write) begin
        unstarted_beats.push_back(2 * (int'(cmd_len) + 1));
      end
      if (wdata_valid && offer_beats_left == 0 && unstarted_beats.size() > 0) begin
        offer_beats_left = unstarted_beats.pop_front();
      end
      if (wdata_valid && wdata_ready && offer_beats_left > 0) begin
        offer_beats_left = offer_beats_left - 1;
      end
      write_wait_now[CHANNEL] = unstarted_beats.size();
      if (unstarted_beats.size() > write_wait_peak[CHANNEL]) begin
        write_wait_peak[CHANNEL] = unstarted_beats.size();
      end
      if (unstarted_beats.size() > write_wait_limit && !wait_over_limit) begin
        cf_ref::fail($sformatf("mc%0d: %0d accepted write commands wait for their first data beat, more than the limit of %0d",
                               CHANNEL, unstarted_beats.size(), write_wait_limit));
      end
      wait_over_limit = unstarted_beats.size() > write_wait_limit;

      execute();
    end
  end

  // ==========================================================================
  // Driving at the falling edge
  // ==========================================================================

  always @(negedge clk_core) begin
    ready_cmd   = cf_ref::chance(cmd_ready_pct) && !cmd_hold[CHANNEL];
    ready_wdata = cf_ref::chance(wdata_ready_pct) && !wdata_hold[CHANNEL];

    if (!rst_core_n) begin
      if (drain_left > 0) begin
        drain_left = drain_left - 1;
      end else begin
        returns.delete();
        current      = null;
        current_high = 0;
      end
    end

    rdata_valid = 0;
    rdata       = cf_ref::rand64();
    rdata_tag   = 6'(cf_ref::rand_below(64));
    rdata_error = cf_ref::chance(50);

    if (!rst_core_n && drain_left == 0) begin
      // Controller held in reset
    end else if (current != null && current_high) begin
      rdata_valid  = 1;
      rdata        = current.words[current.next][127:64];
      rdata_tag    = 6'(current.tag);
      rdata_error  = current.errors[current.next][1];
      current_high = 0;
      current.next = current.next + 1;
      if (current.next == current.words.size()) begin
        cf_ref::media_piece_done(current.command);
        for (int i = 0; i < returns.size(); i++) begin
          if (returns[i] == current) begin
            returns.delete(i);
            break;
          end
        end
      end
      current = null;
    end else if (!(media_gap_pct > 0 && cf_ref::chance(media_gap_pct))) begin
      int ready_count;
      int choice;
      ready_count = 0;
      choice      = -1;
      for (int i = 0; i < returns.size(); i++) begin
        if (returns[i].due <= longint'(cycle) + 1) begin
          ready_count++;
          if (media_in_order) begin
            choice = i;
            break;
          end
          if (cf_ref::rand_below(ready_count) == 0) begin
            choice = i;
          end
        end
      end
      if (choice >= 0) begin
        current      = returns[choice];
        rdata_valid  = 1;
        rdata        = current.words[current.next][63:0];
        rdata_tag    = 6'(current.tag);
        rdata_error  = current.errors[current.next][0];
        current_high = 1;
        end
    end
  end

  initial begin
    cmd_seen_prev = 0;
    rdata_valid   = 0;
    rdata         = '0;
    rdata_tag     = '0;
    rdata_error   = 0;
  end

endmodule
