// ============================================================================
// sl_request.sv    Tag context write and media command queue
// ============================================================================

module sl_request
  import crowfoot_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic [2:0]         slice_id,

  input  logic               req_valid,
  input  logic [1:0]         req_kind,
  input  logic [TAG_W-1:0]   req_tag,
  input  logic [35:0]        req_addr,
  input  logic [3:0]         req_len,

  output logic               context_write,
  output logic [TAG_W-1:0]   context_write_tag,
  output logic [40:0]        context_write_data,
  input  logic               completion_fetch,
  input  logic [TAG_W-1:0]   completion_fetch_tag,
  output logic               context_read,
  output logic [TAG_W-1:0]   context_read_tag,
  input  logic [40:2]        context_read_data,

  output logic               mc_cmd_valid,
  input  logic               mc_cmd_ready,
  output logic               mc_cmd_write,
  output logic [35:0]        mc_cmd_addr,
  output logic [1:0]         mc_cmd_len,
  output logic [TAG_W-1:0]   mc_cmd_tag
);

  localparam int PTR_W   = $clog2(NUM_TAGS);
  localparam int COUNT_W = $clog2(NUM_TAGS + 1);

  // ==========================================================================
  // Piece of this slice
  // ==========================================================================

  logic        covered;
  logic [2:0]  offset;
  logic [1:0]  first_word;
  logic [1:0]  last_word;
  logic [1:0]  length;
  logic [33:0] granule;
  logic        is_read;
  logic        is_commit;
  logic        push;

  sl_piece u_piece (
    .slice_id   (slice_id),
    .address    (req_addr[4:0]),
    .length     (req_len),
    .covered    (covered),
    .offset     (offset),
    .first_word (first_word),
    .last_word  (last_word)
  );

  assign granule   = req_addr[35:2] + {31'd0, offset};
  assign length    = last_word - first_word;
  assign is_read   = req_kind == KIND_READ;
  assign is_commit = req_kind == KIND_COMMIT;
  assign push      = req_valid && covered && (is_read || is_commit);

  // Tag context
  // Commits write it too, with the write flag, so a queue entry holds only
  // the tag. The word range stays in the low four bits for the completion
  // unit.
  assign context_write      = push;
  assign context_write_tag  = req_tag;
  assign context_write_data = {is_commit, length, granule, first_word, last_word};

  // ==========================================================================
  // Command queue
  // ==========================================================================

  logic [TAG_W-1:0]   queue_tag   [NUM_TAGS];
  logic [PTR_W-1:0]   queue_head;
  logic [PTR_W-1:0]   queue_tail;
  logic [COUNT_W-1:0] queue_count;
  logic [TAG_W-1:0]   head_tag;

  // Entry write
  always_ff @(posedge clk_core) begin
    if (push) begin
      queue_tag[queue_tail] <= req_tag;
    end
  end

  assign head_tag = queue_tag[queue_head];

  // Newest entry fields
  logic               newest_write;
  logic [33:0]        newest_granule;
  logic [1:0]         newest_first;
  logic [1:0]         newest_length;

  always_ff @(posedge clk_core) begin
    if (push) begin
      newest_write   <= is_commit;
      newest_granule <= granule;
      newest_first   <= first_word;
      newest_length  <= length;
    end
  end

  // ==========================================================================
  // Command issue
  // ==========================================================================

  logic               head_ready;
  logic               bypass;
  logic               fetch;
  logic               fetched;
  logic               load;

  assign head_ready = !mc_cmd_valid || mc_cmd_ready;

  // A lone entry is always the newest, so it loads from the newest-entry
  // register and skips the context read. This keeps an idle read at one cycle
  // from queue entry to command.
  assign bypass = (queue_count == COUNT_W'(1)) && head_ready;

  // Deeper entries fetch their fields from the context, only when the output
  // register is sure to be empty next cycle, so the macro output needs no
  // holding register. A queued tag is never written, so the fetch cannot hit
  // the read-during-write case of the macro.
  assign fetch = (queue_count > COUNT_W'(1)) && head_ready && !fetched && !completion_fetch;
  assign load  = bypass || fetched;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetched <= 1'b0;
    end else begin
      fetched <= fetch;
    end
  end

  // Completion unit has the read port first
  assign context_read     = completion_fetch || fetch;
  assign context_read_tag = completion_fetch ? completion_fetch_tag : head_tag;

  // Pointers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == PTR_W'(NUM_TAGS - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (load) begin
        queue_head <= (queue_head == PTR_W'(NUM_TAGS - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(load);
    end
  end

  // ==========================================================================
  // Command output register
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mc_cmd_valid <= 1'b0;
    end else if (load) begin
      mc_cmd_valid <= 1'b1;
    end else if (mc_cmd_ready) begin
      mc_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      mc_cmd_tag <= head_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetched) begin
      mc_cmd_write <= context_read_data[40];
      mc_cmd_addr  <= context_read_data[37:2];
      mc_cmd_len   <= context_read_data[39:38];
    end else if (bypass) begin
      mc_cmd_write <= newest_write;
      mc_cmd_addr  <= {newest_granule, newest_first};
      mc_cmd_len   <= newest_length;
    end
  end

endmodule
