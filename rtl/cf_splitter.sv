// ============================================================================
// cf_splitter.sv    Tag pool and request and write data broadcast
// ============================================================================

module cf_splitter
  import crowfoot_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic             head_valid,
  input  logic             head_pending,
  input  logic             head_broadcast,
  input  logic [2:0]       head_status,
  input  logic [7:0]       head_expected,
  input  logic [7:0]       head_opcode,
  input  logic [11:0]      head_rtag,
  input  logic [3:0]       head_len,
  input  logic [35:0]      head_addr,

  input  logic             verdict_in_valid,
  input  logic             verdict_in_ok,
  input  logic [2:0]       verdict_in_status,

  input  logic [1:0]       payload_valid,
  input  logic [5:0]       payload_chan,
  input  logic [3:0]       payload_index,
  input  logic [255:0]     payload_data,

  input  logic             free_valid,
  input  logic [TAG_W-1:0] free_tag,

  output logic             sp_req_valid,
  output logic [1:0]       sp_req_kind,
  output logic [TAG_W-1:0] sp_req_tag,
  output logic [35:0]      sp_req_addr,
  output logic [3:0]       sp_req_len,

  output logic [1:0]       sp_wd_valid,
  output logic [255:0]     sp_wd_data,
  output logic [5:0]       sp_wd_chan,
  output logic [3:0]       sp_wd_index,
  output logic [TAG_W-1:0] sp_wd_tag,

  output logic             alloc_valid,
  output logic [TAG_W-1:0] alloc_tag,
  output logic [7:0]       alloc_expected,
  output logic             alloc_pending,
  output logic [2:0]       alloc_status,
  output logic [7:0]       alloc_opcode,
  output logic [11:0]      alloc_rtag,
  output logic [3:0]       alloc_len,
  output logic [4:0]       alloc_addr,

  output logic             verdict_valid,
  output logic [TAG_W-1:0] verdict_tag,
  output logic             verdict_ok,
  output logic [2:0]       verdict_status,

  output logic [6:0]       tags_in_use
);

  // ==========================================================================
  // Tag pool
  // ==========================================================================

  // The next tag is picked a cycle ahead into next_tag_q, so allocation
  // takes a register and the priority encoder stays off the verdict path.
  logic [NUM_TAGS-1:0] free_map_q;
  logic [TAG_W-1:0]    next_tag_q;
  logic                next_valid_q;
  logic [TAG_W-1:0]    pick;
  logic                refill;

  always_comb begin
    pick = '0;
    for (int t = NUM_TAGS - 1; t >= 0; t--) begin
      if (free_map_q[t]) begin
        pick = TAG_W'(t);
      end
    end
  end

  assign refill = (!next_valid_q || head_valid) && free_map_q != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_map_q   <= '1;
      next_tag_q   <= '0;
      next_valid_q <= 1'b0;
    end else begin
      if (refill) begin
        next_tag_q   <= pick;
        next_valid_q <= 1'b1;
      end else if (head_valid) begin
        next_valid_q <= 1'b0;
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (refill && pick == TAG_W'(t)) begin
          free_map_q[t] <= 1'b0;
        end else if (free_valid && free_tag == TAG_W'(t)) begin
          free_map_q[t] <= 1'b1;
        end
      end
    end
  end

  // Tags in use
  logic [6:0] in_use_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_use_q <= 7'd0;
    end else begin
      in_use_q <= in_use_q + {6'd0, head_valid} - {6'd0, free_valid};
    end
  end

  assign tags_in_use = in_use_q;

  // ==========================================================================
  // Write in progress
  // ==========================================================================

  logic [TAG_W-1:0] write_tag_q;
  logic [35:0]      write_addr_q;
  logic [3:0]       write_len_q;
  logic [TAG_W-1:0] current_tag;

  always_ff @(posedge clk_core) begin
    if (head_valid && head_pending) begin
      write_tag_q  <= next_tag_q;
      write_addr_q <= head_addr;
      write_len_q  <= head_len;
    end
  end

  assign current_tag = head_valid ? next_tag_q : write_tag_q;

  // ==========================================================================
  // Broadcast registers (cycle 4)
  // ==========================================================================

  logic             req_valid_q;
  logic [1:0]       req_kind_q;
  logic [TAG_W-1:0] req_tag_q;
  logic [35:0]      req_addr_q;
  logic [3:0]       req_len_q;
  logic [1:0]       wd_valid_q;
  logic [255:0]     wd_data_q;
  logic [5:0]       wd_chan_q;
  logic [3:0]       wd_index_q;
  logic [TAG_W-1:0] wd_tag_q;
  logic [1:0]       req_kind;

  always_comb begin
    if (head_valid) begin
      req_kind = head_pending ? KIND_WRITE : KIND_READ;
    end else begin
      req_kind = verdict_in_ok ? KIND_COMMIT : KIND_ABORT;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      wd_valid_q  <= 2'b00;
    end else begin
      req_valid_q <= (head_valid & head_broadcast) | verdict_in_valid;
      wd_valid_q  <= payload_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    req_kind_q <= req_kind;
    req_tag_q  <= current_tag;
    req_addr_q <= head_valid ? head_addr : write_addr_q;
    req_len_q  <= head_valid ? head_len : write_len_q;
    wd_data_q  <= payload_data;
    wd_chan_q  <= payload_chan;
    wd_index_q <= payload_index;
    wd_tag_q   <= current_tag;
  end

  assign sp_req_valid = req_valid_q;
  assign sp_req_kind  = req_kind_q;
  assign sp_req_tag   = req_tag_q;
  assign sp_req_addr  = req_addr_q;
  assign sp_req_len   = req_len_q;
  assign sp_wd_valid  = wd_valid_q;
  assign sp_wd_data   = wd_data_q;
  assign sp_wd_chan   = wd_chan_q;
  assign sp_wd_index  = wd_index_q;
  assign sp_wd_tag    = wd_tag_q;

  // ==========================================================================
  // Tracker set-up registers
  // ==========================================================================

  logic             alloc_valid_q;
  logic [TAG_W-1:0] alloc_tag_q;
  logic [7:0]       alloc_expected_q;
  logic             alloc_pending_q;
  logic [2:0]       alloc_status_q;
  logic [7:0]       alloc_opcode_q;
  logic [11:0]      alloc_rtag_q;
  logic [3:0]       alloc_len_q;
  logic [4:0]       alloc_addr_q;
  logic             verdict_valid_q;
  logic [TAG_W-1:0] verdict_tag_q;
  logic             verdict_ok_q;
  logic [2:0]       verdict_status_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      alloc_valid_q   <= 1'b0;
      verdict_valid_q <= 1'b0;
    end else begin
      alloc_valid_q   <= head_valid;
      verdict_valid_q <= verdict_in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    alloc_tag_q      <= next_tag_q;
    alloc_expected_q <= head_expected;
    alloc_pending_q  <= head_pending;
    alloc_status_q   <= head_status;
    alloc_opcode_q   <= head_opcode;
    alloc_rtag_q     <= head_rtag;
    alloc_len_q      <= head_len;
    alloc_addr_q     <= head_addr[4:0];
    verdict_tag_q    <= write_tag_q;
    verdict_ok_q     <= verdict_in_ok;
    verdict_status_q <= verdict_in_status;
  end

  assign alloc_valid    = alloc_valid_q;
  assign alloc_tag      = alloc_tag_q;
  assign alloc_expected = alloc_expected_q;
  assign alloc_pending  = alloc_pending_q;
  assign alloc_status   = alloc_status_q;
  assign alloc_opcode   = alloc_opcode_q;
  assign alloc_rtag     = alloc_rtag_q;
  assign alloc_len      = alloc_len_q;
  assign alloc_addr     = alloc_addr_q;
  assign verdict_valid  = verdict_valid_q;
  assign verdict_tag    = verdict_tag_q;
  assign verdict_ok     = verdict_ok_q;
  assign verdict_status = verdict_status_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start after the first reset, because the reset stages come up
  // random in simulation. Synthesis removes the flag, which only they read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The fabric port reserves a tag for every header, so one is always ready
  a_tag_ready : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    head_valid |-> next_valid_q);

endmodule
