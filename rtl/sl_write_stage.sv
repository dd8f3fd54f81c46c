// ============================================================================
// sl_write_stage.sv    Write input buffer, staging and media write data
// ============================================================================

module sl_write_stage
  import crowfoot_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic [2:0]         slice_id,

  input  logic [1:0]         wd_valid,
  input  logic [255:0]       wd_data,
  input  logic [5:0]         wd_chan,
  input  logic [3:0]         wd_index,
  input  logic [TAG_W-1:0]   wd_tag,
  output logic               sp_wd_credit,

  input  logic               mc_cmd_valid,
  input  logic               mc_cmd_ready,
  input  logic               mc_cmd_write,
  input  logic [1:0]         mc_cmd_first,
  input  logic [1:0]         mc_cmd_len,
  input  logic [TAG_W-1:0]   mc_cmd_tag,

  output logic               staging_enable,
  output logic               staging_write,
  output logic [7:0]         staging_address,
  output logic [127:0]       staging_write_data,
  input  logic [127:0]       staging_read_data,

  output logic               mc_wdata_valid,
  input  logic               mc_wdata_ready,
  output logic [63:0]        mc_wdata,

  output logic               write_done,
  output logic [TAG_W-1:0]   write_done_tag
);

  localparam int BUFFER_DEPTH = 16;
  localparam int RECORD_PTR_W = 6;
  localparam int COUNT_W      = TAG_W + 1;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic [127:0]     buffer_data    [2][BUFFER_DEPTH/2];
  logic [7:0]       buffer_address [2][BUFFER_DEPTH/2];
  logic [127:0]     bank_data      [2];
  logic [7:0]       bank_address   [2];
  logic [3:0]       second_slot;
  logic [15:0]      head_select;
  logic [127:0]     head_data;
  logic [7:0]       head_address;
  logic [3:0]       buffer_tail;
  logic [4:0]       buffer_count;
  logic [1:0]       lane_match;
  logic [1:0]       push_count;
  logic             drain;
  logic             record_write;
  logic             record_read;
  logic             engine_read;

  assign lane_match[0] = wd_valid[0] && (wd_chan[2:0] == slice_id);
  assign lane_match[1] = wd_valid[1] && (wd_chan[5:3] == slice_id);
  assign push_count    = {1'b0, lane_match[0]} + {1'b0, lane_match[1]};

  // Even and odd banks
  // Two words pushed together always land in different banks, so each bank
  // takes one steered word and its entries need no input select. Lane 0 goes
  // to the tail bank when it is for this slice, lane 1 fills whatever is left.
  assign second_slot = buffer_tail + 4'd1;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (buffer_tail[0] == 1'(b) && lane_match[0]) begin
        bank_data[b]    = wd_data[127:0];
        bank_address[b] = {wd_tag, wd_index[1:0]};
      end else begin
        bank_data[b]    = wd_data[255:128];
        bank_address[b] = {wd_tag, wd_index[3:2]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < BUFFER_DEPTH / 2; i++) begin
        if ((push_count != 2'd0 && buffer_tail == {3'(i), 1'(b)})
         || (push_count == 2'd2 && second_slot == {3'(i), 1'(b)})) begin
          buffer_data[b][i]    <= bank_data[b];
          buffer_address[b][i] <= bank_address[b];
        end
      end
    end
  end

  // Head word
  // The head is kept one-hot so that the read is a flat AND-OR over the
  // entries, which is much smaller than a 16:1 mux tree on 136 bits.
  always_comb begin
    head_data    = '0;
    head_address = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (head_select[i]) begin
        head_data    = head_data | buffer_data[i % 2][i / 2];
        head_address = head_address | buffer_address[i % 2][i / 2];
      end
    end
  end

  // Command records and the data engine have the staging port first
  assign drain = (buffer_count != 5'd0) && !record_write && !record_read && !engine_read;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_select  <= 16'd1;
      buffer_tail  <= 4'd0;
      buffer_count <= 5'd0;
      sp_wd_credit <= 1'b0;
    end else begin
      if (drain) begin
        head_select <= {head_select[14:0], head_select[15]};
      end
      buffer_tail  <= buffer_tail + {2'd0, push_count};
      buffer_count <= buffer_count + {3'd0, push_count} - {4'd0, drain};
      sp_wd_credit <= drain;
    end
  end

  // ==========================================================================
  // Write command records
  // ==========================================================================

  // Each write command that the controller accepts is kept as a record of
  // its tag, first and last word until the data engine takes it. Tags run
  // from 0 to NUM_TAGS - 1, so the staging rows of tags 48 to 63 hold no
  // write data, and the records lie there in a ring of 64 rows. Each record
  // holds a tag that is not yet free, so at most NUM_TAGS are kept and the
  // ring never overflows. Commands therefore never wait for write data.
  logic                    accepted;
  logic                    record_loaded;
  logic [TAG_W-1:0]        push_tag;
  logic [1:0]              push_first;
  logic [1:0]              push_last;
  logic [RECORD_PTR_W-1:0] record_head;
  logic [RECORD_PTR_W-1:0] record_tail;
  logic [COUNT_W-1:0]      record_count;
  logic                    engine_busy;

  assign accepted = mc_cmd_valid && mc_cmd_ready && mc_cmd_write;

  // The accepted command is registered and written in the next cycle, which
  // has the staging port first, so that mc_cmd_ready, a late input, drives a
  // few flops and not the macro's inputs.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= accepted;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accepted) begin
      push_tag   <= mc_cmd_tag;
      push_first <= mc_cmd_first;
      push_last  <= mc_cmd_first + mc_cmd_len;
    end
  end

  // The oldest record is read when the data engine is free, in a cycle
  // without a record write, and loads the engine in the next cycle.
  assign record_read = !engine_busy && !record_loaded && (record_count != '0) && !record_write;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      record_loaded <= 1'b0;
      record_head   <= '0;
      record_tail   <= '0;
      record_count  <= '0;
    end else begin
      record_loaded <= record_read;
      if (record_write) begin
        record_tail <= record_tail + 1'b1;
      end
      if (record_read) begin
        record_head <= record_head + 1'b1;
      end
      record_count <= record_count + COUNT_W'(record_write) - COUNT_W'(record_read);
    end
  end

  // ==========================================================================
  // Data engine
  // ==========================================================================

  logic [TAG_W-1:0] engine_tag;
  logic [1:0]       read_index;
  logic [1:0]       last_index;
  logic [4:0]       wait_count;
  logic             read_inflight;
  logic             capture;
  logic             high_valid;
  logic [63:0]      high_data;
  logic             high_last;
  logic             beat_last;

  // Staging snapshot
  // A write starts by counting the words now held in the input buffer and reads
  // staging only after that many have drained. The commit reached the slice
  // earlier than this, so every word of its write is among them.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
    end else if (record_loaded) begin
      wait_count <= buffer_count - {4'd0, drain};
    end else if (wait_count != 5'd0 && drain) begin
      wait_count <= wait_count - 5'd1;
    end
  end

  // At most one staging read in flight. A word that finds the output stage
  // still full is dropped and read again, so the index moves only on capture.
  assign engine_read = engine_busy && (wait_count == 5'd0) && !read_inflight && !record_write;
  assign capture     = read_inflight && !high_valid && (!mc_wdata_valid || mc_wdata_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      engine_busy   <= 1'b0;
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= engine_read;
      if (record_loaded) begin
        engine_busy <= 1'b1;
      end else if (capture && read_index == last_index) begin
        engine_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (record_loaded) begin
      engine_tag <= staging_read_data[9:4];
      read_index <= staging_read_data[3:2];
      last_index <= staging_read_data[1:0];
    end else if (capture) begin
      read_index <= read_index + 2'd1;
    end
  end

  // Staging port
  // A record is written in the low 10 bits of its row, and the rest of the
  // row takes the buffer's head word, which no one reads there.
  always_comb begin
    if (record_write) begin
      staging_address = {2'b11, record_tail};
    end else if (record_read) begin
      staging_address = {2'b11, record_head};
    end else if (engine_read) begin
      staging_address = {engine_tag, read_index};
    end else begin
      staging_address = head_address;
    end
  end

  assign staging_enable     = record_write || record_read || engine_read || drain;
  assign staging_write      = record_write || drain;
  assign staging_write_data = {head_data[127:10], record_write ? {push_tag, push_first, push_last} : head_data[9:0]};

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // Low half of the captured word goes straight out, high half waits one beat
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mc_wdata_valid <= 1'b0;
      high_valid     <= 1'b0;
    end else if (capture) begin
      mc_wdata_valid <= 1'b1;
      high_valid     <= 1'b1;
    end else if (high_valid && (!mc_wdata_valid || mc_wdata_ready)) begin
      mc_wdata_valid <= 1'b1;
      high_valid     <= 1'b0;
    end else if (mc_wdata_ready) begin
      mc_wdata_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      mc_wdata       <= staging_read_data[63:0];
      beat_last      <= 1'b0;
      high_data      <= staging_read_data[127:64];
      high_last      <= read_index == last_index;
      write_done_tag <= engine_tag;
    end else if (high_valid && (!mc_wdata_valid || mc_wdata_ready)) begin
      mc_wdata       <= high_data;
      beat_last      <= high_last;
    end
  end

  // Piece done on the last beat
  assign write_done = mc_wdata_valid && mc_wdata_ready && beat_last;

endmodule
