// ============================================================================
// readout_miter.sv    Readout queue against its mutant, same inputs
// ============================================================================

module readout_miter (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         rd_valid,
  input  logic [5:0]   rd_tag,
  input  logic [4:0]   rd_addr,
  input  logic [3:0]   rd_len,
  input  logic         rp_valid,
  input  logic [2:0]   rp_chan,
  input  logic [7:0]   rp_ptr,
  input  logic [1:0]   rp_count,
  input  logic [127:0] completion_read_data,
  input  logic [127:0] replay_read_data,
  input  logic         mc_rdata_valid,
  input  logic [63:0]  mc_rdata,
  input  logic [5:0]   mc_rdata_tag,
  input  logic         mc_rdata_error,
  input  logic         context_clear,
  input  logic [5:0]   context_clear_tag,
  input  logic [3:0]   context_data,
  input  logic         write_done,
  input  logic [5:0]   write_done_tag
);

  // Reset rule
  // The slice reset follows the core reset, at least 512 cycles, and the
  // first one starts with the run.
  reg [9:0] reset_cycles = 10'd1;

  always @(posedge clk_core) begin
    if (rst_n) begin
      reset_cycles <= 10'd0;
    end else if (reset_cycles != 10'd512) begin
      reset_cycles <= reset_cycles + 10'd1;
    end
  end

  always @* begin
    if (reset_cycles != 10'd0 && reset_cycles != 10'd512) begin
      assume (!rst_n);
    end
  end

  // Completion port
  // completion_busy comes from the completion unit itself, so the proof
  // relies on its word pairing (a media word at most every other cycle)
  // rather than on an assumption. Its other outputs are left open.
  wire         busy;
  wire         gold_read;
  wire [7:0]   gold_read_address;

  sl_completion completion (
    .clk_core (clk_core), .rst_n (rst_n),
    .mc_rdata_valid (mc_rdata_valid), .mc_rdata (mc_rdata), .mc_rdata_tag (mc_rdata_tag),
    .mc_rdata_error (mc_rdata_error),
    .context_clear (context_clear), .context_clear_tag (context_clear_tag),
    .context_read (), .context_read_tag (), .context_data (context_data),
    .readout_read (gold_read), .readout_address (gold_read_address),
    .completion_busy (busy), .completion_enable (), .completion_write (),
    .completion_address (), .completion_write_data (),
    .write_done (write_done), .write_done_tag (write_done_tag),
    .sp_done_valid (), .sp_done_tag (), .sp_done_error ()
  );

  // Return words
  // Interface assumption, not proved here. The hub reserves return-buffer
  // room for every word of a readout or replay read before it sends the
  // command, 8 words for each slice, and frees a word only after the packer
  // has taken it from the buffer. Words that the slice has taken and not yet
  // driven back on the return bus can therefore never exceed 8. A replay read
  // that meets a readout is dropped by the slice and is not counted.
  wire [2:0] granule      = slice_id - rd_addr[4:2];
  wire [4:0] end_word     = {3'd0, rd_addr[1:0]} + {1'b0, rd_len};
  wire [1:0] first_word   = (granule == 3'd0) ? rd_addr[1:0] : 2'd0;
  wire [1:0] last_word    = (granule == end_word[4:2]) ? end_word[1:0] : 2'd3;
  wire       gold_ret_valid;

  wire       take_readout = rd_valid && granule <= end_word[4:2];
  wire       take_replay  = rp_valid && rp_chan == slice_id;
  wire [1:0] readout_last = last_word - first_word;
  wire [3:0] taken        = take_readout ? {2'b00, readout_last} + 4'd1
                          : take_replay  ? {2'b00, rp_count} + 4'd1
                          : 4'd0;
  reg  [3:0] outstanding  = 4'd0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + taken - {3'd0, gold_ret_valid};
    end
  end

  always @* begin
    if (rst_n) begin
      assume ({1'b0, outstanding} + {1'b0, taken} <= 5'd8);
    end
  end

  // Both copies
  wire         gate_read;
  wire [7:0]   gate_read_address;
  wire         gold_enable, gate_enable;
  wire         gold_write, gate_write;
  wire [7:0]   gold_address, gate_address;
  wire [127:0] gold_write_data, gate_write_data;
  wire         gate_ret_valid;
  wire [127:0] gold_ret_data, gate_ret_data;
  wire [2:0]   head, tail;
  wire [3:0]   count;
  wire [1:0]   word_offset;
  wire         fetch_valid;
  wire [7:0]   gold_replay, gate_replay;
  wire [15:0]  entry_last;

  readout_probe gold (
    .clk_core (clk_core), .rst_n (rst_n), .slice_id (slice_id),
    .rd_valid (rd_valid), .rd_tag (rd_tag), .rd_addr (rd_addr), .rd_len (rd_len),
    .rp_valid (rp_valid), .rp_chan (rp_chan), .rp_ptr (rp_ptr), .rp_count (rp_count),
    .completion_busy (busy), .readout_read (gold_read), .readout_address (gold_read_address),
    .completion_read_data (completion_read_data),
    .replay_enable (gold_enable), .replay_write (gold_write), .replay_address (gold_address),
    .replay_write_data (gold_write_data), .replay_read_data (replay_read_data),
    .sp_ret_valid (gold_ret_valid), .sp_ret_data (gold_ret_data),
    .queue_head (head), .queue_tail (tail), .queue_count (count), .word_offset (word_offset),
    .fetch_valid (fetch_valid), .entry_replay (gold_replay), .entry_last (entry_last)
  );

  readout_probe_mutant gate (
    .clk_core (clk_core), .rst_n (rst_n), .slice_id (slice_id),
    .rd_valid (rd_valid), .rd_tag (rd_tag), .rd_addr (rd_addr), .rd_len (rd_len),
    .rp_valid (rp_valid), .rp_chan (rp_chan), .rp_ptr (rp_ptr), .rp_count (rp_count),
    .completion_busy (busy), .readout_read (gate_read), .readout_address (gate_read_address),
    .completion_read_data (completion_read_data),
    .replay_enable (gate_enable), .replay_write (gate_write), .replay_address (gate_address),
    .replay_write_data (gate_write_data), .replay_read_data (replay_read_data),
    .sp_ret_valid (gate_ret_valid), .sp_ret_data (gate_ret_data),
    .queue_head (), .queue_tail (), .queue_count (), .word_offset (), .fetch_valid (),
    .entry_replay (gate_replay), .entry_last ()
  );

  // Queue state
  // Words still owed by the slice, counted from its queue. The control
  // registers of the two copies are merged, so the gold copy stands for both.
  reg  [7:0] live;
  reg  [5:0] queued_words;
  reg  [2:0] slot;

  always @* begin
    queued_words = 6'd0;
    for (integer e = 0; e < 8; e = e + 1) begin
      slot    = e - head;
      live[e] = {1'b0, slot} < count;
      if (live[e]) begin
        queued_words = queued_words + {4'd0, entry_last[2*e +: 2]} + 6'd1;
      end
    end
  end

  // Outputs
  // Flops come up random, so checks start once the first reset has acted.
  // Controls are compared in every cycle, data and addresses while their
  // valid or enable is high.
  reg checking = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always @* if (checking) begin
    assert (gold_read == gate_read);
    assert (gold_enable == gate_enable);
    assert (gold_ret_valid == gate_ret_valid);
    if (gold_read) begin
      assert (gold_read_address == gate_read_address);
    end
    if (gold_enable) begin
      assert (gold_write == gate_write);
      assert (gold_address == gate_address);
      if (gold_write) begin
        assert (gold_write_data == gate_write_data);
      end
    end
    if (gold_ret_valid) begin
      assert (gold_ret_data == gate_ret_data);
    end
  end

  // Induction strengthening
  // These hold in every reachable state and make the proof close at a small
  // depth. The queue is never full, so the tail slot written in an idle cycle
  // is never a live entry, and live entries agree in both copies.
  always @* begin
    if (!checking) begin
      assert (reset_cycles == 10'd1);
    end
    if (checking) begin
      assert (outstanding <= 4'd8);
      assert (count <= 4'd7);
      assert (tail == head + count[2:0]);
      assert ({2'd0, outstanding} == queued_words - {4'd0, word_offset} + {5'd0, fetch_valid}
              + {5'd0, gold_ret_valid});
      if (count == 4'd0) begin
        assert (word_offset == 2'd0);
      end else begin
        assert (word_offset <= entry_last[2*head +: 2]);
      end
      assert (((gold_replay ^ gate_replay) & live) == 8'd0);
    end
  end

endmodule
