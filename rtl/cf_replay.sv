// ============================================================================
// cf_replay.sv    Sequence numbers, held records, acknowledge and replay
// ============================================================================

module cf_replay
  import crowfoot_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ack_valid,
  input  logic [7:0]       ack_seq,
  input  logic             replay_request,

  input  logic             issue_valid,
  input  logic [TAG_W-1:0] issue_tag,
  input  logic [11:0]      issue_rtag,
  input  logic [3:0]       issue_len,
  input  logic [7:0]       issue_opcode,
  input  logic [2:0]       issue_status,
  input  logic [4:0]       issue_addr,
  input  logic             issue_payload,

  input  logic             sent_valid,
  input  logic             packer_idle,
  input  logic             queue_full,

  output logic             push_valid,
  output logic [7:0]       push_seq,
  output logic [TAG_W-1:0] push_tag,
  output logic             push_first,

  input  logic [5:0]       read_index,
  output logic [11:0]      read_rtag,
  output logic [3:0]       read_len,
  output logic [7:0]       read_opcode,
  output logic [2:0]       read_status,
  output logic [4:0]       read_addr,
  output logic             read_payload,

  output logic             rp_req_valid,
  output logic [2:0]       rp_req_chan,
  output logic [7:0]       rp_req_ptr,
  output logic [1:0]       rp_req_count,
  input  logic             rp_grant,

  output logic             hold,
  output logic             seq_full,
  output logic [6:0]       held_count,
  output logic             replay_active
);

  localparam int HELD_MAX = 64;
  localparam int RECORD_W = 33;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    DRAIN  = 2'd1,
    WALK   = 2'd2,
    FINISH = 2'd3
  } replay_state_t;

  logic [RECORD_W-1:0] record [HELD_MAX];

  logic [7:0]          oldest;
  logic [7:0]          sent;
  logic [7:0]          next;
  logic [7:0]          oldest_next;
  logic [7:0]          sent_next;
  logic                ack_inside;

  logic [7:0]          tail_seq;
  logic [6:0]          in_use;
  logic                tail_fetch;
  logic                tail_step;
  logic [4:0]          tail_addr;
  logic [3:0]          tail_len;
  logic                tail_payload;
  logic [23:0]         tail_counts;
  logic [7:0]          tail_ptr [8];

  replay_state_t       state;
  logic                drained;
  logic [7:0]          walk_seq;
  logic [7:0]          walk_ptr [8];
  logic                walk_load;
  logic                walk_fetched;
  logic [4:0]          walk_addr;
  logic [3:0]          walk_len;
  logic                walk_payload;
  logic [23:0]         walk_fetch_counts;
  logic                walk_valid;
  logic                walk_held;
  logic [7:0]          walk_cand_seq;
  logic [23:0]         walk_counts;
  logic [7:0]          walk_mask;
  logic [2:0]          walk_chan;
  logic                walk_push;

  // ==========================================================================
  // Held records
  // ==========================================================================

  // Fields: payload, addr[8:4], status, opcode, len, rtag (high to low)
  for (genvar r = 0; r < HELD_MAX; r++) begin : g_record
    logic                record_clk;
    logic [RECORD_W-1:0] record_q;

    cf_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (issue_valid && next[5:0] == 6'(r)),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= {issue_payload, issue_addr, issue_status, issue_opcode, issue_len, issue_rtag};
    end

    assign record[r] = record_q;
  end

  assign {read_payload, read_addr, read_status, read_opcode, read_len, read_rtag} = record[read_index];

  // ==========================================================================
  // Sequence window
  // ==========================================================================

  // An acknowledge is taken only inside [oldest, sent), which keeps stale ones out.
  assign ack_inside  = ack_valid && (ack_seq - oldest) < (sent - oldest);
  assign oldest_next = ack_inside ? ack_seq + 8'd1 : oldest;
  assign sent_next   = sent + 8'(sent_valid);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      oldest     <= 8'd0;
      sent       <= 8'd0;
      next       <= 8'd0;
      held_count <= 7'd0;
    end else begin
      oldest     <= oldest_next;
      sent       <= sent_next;
      next       <= next + 8'(issue_valid);
      held_count <= 7'(sent_next - oldest_next);
    end
  end

  // ==========================================================================
  // Ring tail
  // ==========================================================================

  // The tail trails the acknowledge by a record a cycle. Records stay in use
  // until the tail has passed them, so the slot limit counts from the tail.
  assign tail_fetch = tail_seq != oldest;

  always_ff @(posedge clk_core) begin
    if (tail_fetch) begin
      tail_addr    <= record[tail_seq[5:0]][31:27];
      tail_len     <= record[tail_seq[5:0]][15:12];
      tail_payload <= record[tail_seq[5:0]][32];
    end
  end

  cf_piece_map u_tail_pieces (
    .addr    (tail_addr),
    .len     (tail_len),
    .payload (tail_payload),
    .counts  (tail_counts)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail_seq  <= 8'd0;
      tail_step <= 1'b0;
      in_use    <= 7'd0;
      for (int s = 0; s < 8; s++) begin
        tail_ptr[s] <= 8'd0;
      end
    end else begin
      tail_seq  <= tail_seq + 8'(tail_fetch);
      tail_step <= tail_fetch;
      in_use    <= in_use + 7'(issue_valid) - 7'(tail_fetch);
      if (tail_step) begin
        for (int s = 0; s < 8; s++) begin
          tail_ptr[s] <= tail_ptr[s] + 8'(tail_counts[3*s +: 3]);
        end
      end
    end
  end

  assign seq_full = in_use[6];

  // ==========================================================================
  // Replay sequencing
  // ==========================================================================

  assign hold          = state != IDLE;
  assign replay_active = hold;
  assign drained       = packer_idle && !tail_step;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (replay_request) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (!walk_valid && !walk_fetched && walk_seq == next) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (packer_idle) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Replay walk
  // ==========================================================================

  // A record is read in one cycle and mapped to its pieces in the next.
  assign walk_load = state == WALK && !walk_valid && !walk_fetched && walk_seq != next;

  cf_piece_map u_walk_pieces (
    .addr    (walk_addr),
    .len     (walk_len),
    .payload (walk_payload),
    .counts  (walk_fetch_counts)
  );

  always_comb begin
    walk_chan = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (walk_mask[s]) begin
        walk_chan = 3'(s);
      end
    end
  end

  assign rp_req_valid = walk_valid && walk_held && walk_mask != 8'd0;
  assign rp_req_chan  = walk_chan;
  assign rp_req_ptr   = walk_ptr[walk_chan];
  assign rp_req_count = 2'(walk_counts[3*walk_chan +: 3] - 3'd1);
  assign walk_push    = walk_valid && walk_held && walk_mask == 8'd0 && !queue_full;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walk_fetched <= 1'b0;
      walk_valid   <= 1'b0;
      walk_seq     <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        walk_ptr[s] <= 8'd0;
      end
    end else if (state == DRAIN) begin
      walk_seq <= tail_seq;
      for (int s = 0; s < 8; s++) begin
        walk_ptr[s] <= tail_ptr[s];
      end
    end else if (walk_load) begin
      walk_fetched <= 1'b1;
      walk_seq     <= walk_seq + 8'd1;
    end else if (walk_fetched) begin
      walk_fetched <= 1'b0;
      walk_valid   <= 1'b1;
    end else if (walk_valid && !walk_held) begin
      walk_valid <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        walk_ptr[s] <= walk_ptr[s] + 8'(walk_counts[3*s +: 3]);
      end
    end else if (rp_grant) begin
      walk_ptr[walk_chan] <= walk_ptr[walk_chan] + 8'(walk_counts[3*walk_chan +: 3]);
    end else if (walk_push) begin
      walk_valid <= 1'b0;
    end
  end

  // A record released by an acknowledge before its turn is skipped.
  always_ff @(posedge clk_core) begin
    if (walk_load) begin
      walk_cand_seq <= walk_seq;
      walk_held     <= (walk_seq - oldest) < (next - oldest);
      walk_addr     <= record[walk_seq[5:0]][31:27];
      walk_len      <= record[walk_seq[5:0]][15:12];
      walk_payload  <= record[walk_seq[5:0]][32];
    end
  end

  always_ff @(posedge clk_core) begin
    if (walk_fetched) begin
      walk_counts <= walk_fetch_counts;
      for (int s = 0; s < 8; s++) begin
        walk_mask[s] <= walk_fetch_counts[3*s +: 3] != 3'd0;
      end
    end else if (rp_grant) begin
      walk_mask[walk_chan] <= 1'b0;
    end
  end

  // ==========================================================================
  // Packer queue
  // ==========================================================================

  assign push_valid = issue_valid || walk_push;
  assign push_seq   = walk_push ? walk_cand_seq : next;
  assign push_tag   = issue_tag;
  assign push_first = !walk_push;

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

  a_issue_room : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    issue_valid |-> !seq_full && !hold);

  a_held_limit : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    in_use <= 7'd64);

endmodule
