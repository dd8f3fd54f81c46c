// ============================================================================
// cf_packer.sv    Response packing into beats and fabric port
// ============================================================================

module cf_packer
  import crowfoot_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic             push_valid,
  input  logic [7:0]       push_seq,
  input  logic [TAG_W-1:0] push_tag,
  input  logic             push_first,
  output logic             queue_full,

  output logic [5:0]       read_index,
  input  logic [11:0]      read_rtag,
  input  logic [3:0]       read_len,
  input  logic [7:0]       read_opcode,
  input  logic [2:0]       read_status,
  input  logic [4:0]       read_addr,
  input  logic             read_payload,

  input  logic [31:0]      buffer_count,
  input  logic [1023:0]    buffer_head0,
  input  logic [1023:0]    buffer_head1,
  output logic [15:0]      pop_count,

  output logic             fab_rsp_valid,
  input  logic             fab_rsp_ready,
  output logic [255:0]     fab_rsp_data,
  output logic             fab_rsp_last,

  output logic             free_valid,
  output logic [TAG_W-1:0] free_tag,
  output logic             idle
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_W     = 8 + TAG_W + 1;

  // Queue
  logic [QUEUE_W-1:0] queue [QUEUE_DEPTH];
  logic [3:0]         queue_write;
  logic [3:0]         queue_read;
  logic [4:0]         queue_count;
  logic               queue_nonempty;
  logic [7:0]         head_seq;
  logic [TAG_W-1:0]   head_tag;
  logic               head_first;

  // Next response
  logic               next_valid;
  logic               next_load;
  logic               next_take;
  logic [7:0]         next_seq;
  logic [TAG_W-1:0]   next_tag;
  logic               next_first;
  logic [11:0]        next_rtag;
  logic [3:0]         next_len;
  logic [7:0]         next_opcode;
  logic [2:0]         next_status;
  logic [4:0]         next_addr;
  logic               next_payload;

  // Current response
  logic               cur_valid;
  logic               cur_header_beat;
  logic [4:0]         cur_word;
  logic [4:0]         cur_remaining;
  logic [39:0]        cur_header;
  logic [TAG_W-1:0]   cur_tag;
  logic               cur_first;

  // Beat assembly
  logic [1:0]         take;
  logic [2:0]         slice_a;
  logic [2:0]         slice_b;
  logic               same_slice;
  logic [3:0]         count_a;
  logic [3:0]         count_b;
  logic               words_ready;
  logic               beat_go;
  logic               beat_last;
  logic [4:0]         word_update;
  logic               header_update;
  logic [2:0]         update_slice_a;
  logic [2:0]         update_slice_b;
  logic               update_same;

  // Lane selects for the word muxes
  logic               low_from_header;
  logic [7:0]         low_select;
  logic [7:0]         high_select0;
  logic [7:0]         high_select1;
  logic [127:0]       lane_low;
  logic [127:0]       lane_high;

  // Assembled beat
  logic               beat_valid;
  logic               beat_space;
  logic [127:0]       beat_low;
  logic [127:0]       beat_high;
  logic               beat_first;
  logic               beat_ecrc_low;
  logic               beat_ecrc_high;
  logic               beat_last_q;
  logic               beat_free;
  logic [TAG_W-1:0]   beat_tag;
  logic               beat_push;
  logic [255:0]       beat_data;

  // Port and skid registers
  logic               out_load;
  logic               out_free;
  logic [TAG_W-1:0]   out_tag;
  logic               skid_valid;
  logic [255:0]       skid_data;
  logic               skid_last;
  logic               skid_free;
  logic [TAG_W-1:0]   skid_tag;

  // ==========================================================================
  // Response queue
  // ==========================================================================

  assign queue_nonempty                     = queue_count != 5'd0;
  assign queue_full                         = queue_count[4];
  assign {head_first, head_tag, head_seq}   = queue[queue_read];
  assign read_index                         = head_seq[5:0];

  always_ff @(posedge clk_core) begin
    if (push_valid) begin
      queue[queue_write] <= {push_first, push_tag, push_seq};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      queue_write <= queue_write + 4'(push_valid);
      queue_read  <= queue_read + 4'(next_load);
      queue_count <= queue_count + 5'(push_valid) - 5'(next_load);
    end
  end

  // ==========================================================================
  // Next response record
  // ==========================================================================

  assign next_take = next_valid && (!cur_valid || (beat_go && beat_last));
  assign next_load = queue_nonempty && (!next_valid || next_take);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (!next_valid || next_take) begin
      next_valid <= queue_nonempty;
    end
  end

  always_ff @(posedge clk_core) begin
    if (next_load) begin
      next_seq     <= head_seq;
      next_tag     <= head_tag;
      next_first   <= head_first;
      next_rtag    <= read_rtag;
      next_len     <= read_len;
      next_opcode  <= read_opcode;
      next_status  <= read_status;
      next_addr    <= read_addr;
      next_payload <= read_payload;
    end
  end

  // ==========================================================================
  // Current response
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (!cur_valid || (beat_go && beat_last)) begin
      cur_valid <= next_valid;
    end
  end

  assign header_update  = next_take;
  assign word_update    = next_take ? next_addr : cur_word + 5'(take);
  assign update_same    = word_update[1:0] != 2'd3;
  assign update_slice_a = word_update[4:2];
  assign update_slice_b = update_same ? update_slice_a : update_slice_a + 3'd1;

  always_ff @(posedge clk_core) begin
    if (next_take) begin
      cur_remaining <= next_payload ? {1'b0, next_len} + 5'd1 : 5'd0;
      cur_header    <= {next_seq, 5'd0, next_status, next_len, next_rtag, next_opcode | OP_RSP};
      cur_tag       <= next_tag;
      cur_first     <= next_first;
    end else if (beat_go) begin
      cur_remaining <= cur_remaining - 5'(take);
    end
  end

  // The word mux selects are kept apart from cur_word as one-hot registers,
  // so their buffer trees stay out of the control path.
  always_ff @(posedge clk_core) begin
    if (next_take || beat_go) begin
      cur_header_beat <= header_update;
      cur_word        <= word_update;
      low_from_header <= header_update;
      for (int s = 0; s < 8; s++) begin
        low_select[s]   <= !header_update && update_slice_a == 3'(s);
        high_select0[s] <= header_update ? update_slice_a == 3'(s) : !update_same && update_slice_b == 3'(s);
        high_select1[s] <= !header_update && update_same && update_slice_a == 3'(s);
      end
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  // The header beat carries one payload word, later beats two, and the ECRC
  // follows the last payload word in the same or the next beat. A lane that
  // holds the ECRC or the pad is replaced in cf_ecrc_gen, so it is not cleared.
  always_comb begin
    if (cur_header_beat) begin
      take = (cur_remaining != 5'd0) ? 2'd1 : 2'd0;
    end else if (cur_remaining >= 5'd2) begin
      take = 2'd2;
    end else begin
      take = cur_remaining[1:0];
    end
  end

  assign same_slice = cur_word[1:0] != 2'd3;
  assign slice_a    = cur_word[4:2];
  assign slice_b    = same_slice ? slice_a : slice_a + 3'd1;
  assign count_a    = buffer_count[4*slice_a +: 4];
  assign count_b    = buffer_count[4*slice_b +: 4];

  always_comb begin
    case (take)
      2'd1:    words_ready = count_a != 4'd0;
      2'd2:    words_ready = same_slice ? count_a >= 4'd2 : (count_a != 4'd0 && count_b != 4'd0);
      default: words_ready = 1'b1;
    endcase
  end

  assign beat_space = !beat_valid || beat_push;
  assign beat_go    = cur_valid && beat_space && words_ready;
  assign beat_last  = cur_header_beat ? cur_remaining == 5'd0 : cur_remaining <= 5'd1;

  always_comb begin
    lane_low  = low_from_header ? {88'd0, cur_header} : 128'd0;
    lane_high = 128'd0;
    for (int s = 0; s < 8; s++) begin
      lane_low  = lane_low | (low_select[s] ? buffer_head0[128*s +: 128] : 128'd0);
      lane_high = lane_high | (high_select0[s] ? buffer_head0[128*s +: 128] : 128'd0)
                            | (high_select1[s] ? buffer_head1[128*s +: 128] : 128'd0);
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pop_count[2*s +: 2] = 2'd0;
      if (beat_go && take != 2'd0 && slice_a == 3'(s)) begin
        pop_count[2*s +: 2] = pop_count[2*s +: 2] + 2'd1;
      end
      if (beat_go && take == 2'd2 && slice_b == 3'(s)) begin
        pop_count[2*s +: 2] = pop_count[2*s +: 2] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_space) begin
      beat_valid <= beat_go;
    end
  end

  // Beat data loads whenever the stage has room. Only beat_valid follows
  // beat_go, which keeps beat_go off the enables of the data register.
  always_ff @(posedge clk_core) begin
    if (beat_space) begin
      beat_low       <= lane_low;
      beat_high      <= lane_high;
      beat_first     <= cur_header_beat;
      beat_ecrc_low  <= !cur_header_beat && cur_remaining == 5'd0;
      beat_ecrc_high <= cur_header_beat ? cur_remaining == 5'd0 : cur_remaining == 5'd1;
      beat_last_q    <= beat_last;
      beat_free      <= beat_last && cur_first;
      beat_tag       <= cur_tag;
    end
  end

  // ==========================================================================
  // ECRC
  // ==========================================================================

  assign beat_push = beat_valid && !skid_valid;

  cf_ecrc_gen u_ecrc (
    .clk_core  (clk_core),
    .advance   (beat_push),
    .first     (beat_first),
    .ecrc_low  (beat_ecrc_low),
    .ecrc_high (beat_ecrc_high),
    .lane_low  (beat_low),
    .lane_high (beat_high),
    .beat      (beat_data)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // fab_rsp_ready only steers the port and skid registers. The stages behind
  // them see the registered skid state, so a beat already in flight when
  // ready falls lands in the skid register.
  assign out_load = !fab_rsp_valid || fab_rsp_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fab_rsp_valid <= 1'b0;
      fab_rsp_last  <= 1'b0;
      out_free      <= 1'b0;
      out_tag       <= '0;
      skid_valid    <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        fab_rsp_valid <= 1'b1;
        fab_rsp_last  <= skid_last;
        out_free      <= skid_free;
        out_tag       <= skid_tag;
        skid_valid    <= 1'b0;
      end else begin
        fab_rsp_valid <= beat_push;
        fab_rsp_last  <= beat_push && beat_last_q;
        out_free      <= beat_push && beat_free;
        out_tag       <= beat_tag;
      end
    end else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_load) begin
      fab_rsp_data <= skid_valid ? skid_data : beat_data;
    end
    if (!out_load && beat_push) begin
      skid_data <= beat_data;
      skid_last <= beat_last_q;
      skid_free <= beat_free;
      skid_tag  <= beat_tag;
    end
  end

  // ==========================================================================
  // Tag release
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_tag   <= '0;
    end else begin
      free_valid <= fab_rsp_valid && fab_rsp_ready && out_free;
      free_tag   <= out_tag;
    end
  end

  assign idle = !queue_nonempty && !next_valid && !cur_valid && !beat_valid && !skid_valid && !fab_rsp_valid;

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

  a_queue_push : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    push_valid |-> !queue_full);

endmodule
