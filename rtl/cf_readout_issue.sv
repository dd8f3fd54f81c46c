// ============================================================================
// cf_readout_issue.sv    Readout and replay-read issue with buffer reservation
// ============================================================================

module cf_readout_issue
  import crowfoot_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  alloc_valid,
  input  logic [TAG_W-1:0]      alloc_tag,
  input  logic [7:0]            alloc_opcode,
  input  logic [11:0]           alloc_rtag,
  input  logic [3:0]            alloc_len,
  input  logic [4:0]            alloc_addr,

  input  logic                  pick_valid,
  input  logic [TAG_W-1:0]      pick_tag,
  input  logic [NUM_TAGS-1:0]   pick_select,
  output logic                  pick_ready,
  input  logic [3*NUM_TAGS-1:0] tag_status,

  input  logic                  hold,
  input  logic                  seq_full,
  input  logic                  queue_full,
  input  logic [15:0]           pop_count,

  input  logic                  rp_req_valid,
  input  logic [2:0]            rp_req_chan,
  input  logic [7:0]            rp_req_ptr,
  input  logic [1:0]            rp_req_count,
  output logic                  rp_grant,

  output logic                  issue_valid,
  output logic [TAG_W-1:0]      issue_tag,
  output logic [11:0]           issue_rtag,
  output logic [3:0]            issue_len,
  output logic [7:0]            issue_opcode,
  output logic [2:0]            issue_status,
  output logic [4:0]            issue_addr,
  output logic                  issue_payload,

  output logic                  rd_valid,
  output logic [TAG_W-1:0]      rd_tag,
  output logic [4:0]            rd_addr,
  output logic [3:0]            rd_len,

  output logic                  rp_valid,
  output logic [2:0]            rp_chan,
  output logic [7:0]            rp_ptr,
  output logic [1:0]            rp_count
);

  localparam int INFO_W = 29;

  logic [INFO_W-1:0] info [NUM_TAGS];
  logic [INFO_W-1:0] pick_info;
  logic [2:0]        pick_status;
  logic              pick_payload;
  logic [23:0]       pick_counts;
  logic              cand_load;

  logic              cand_valid;
  logic [23:0]       cand_counts;
  logic [3:0]        reserved [8];
  logic [7:0]        room;

  // ==========================================================================
  // Request fields by tag
  // ==========================================================================

  // Fields: opcode, rtag, len, addr[8:4] (high to low)
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_info
    logic              info_clk;
    logic [INFO_W-1:0] info_q;

    cf_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (alloc_valid && alloc_tag == TAG_W'(t)),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_q <= {alloc_opcode, alloc_rtag, alloc_len, alloc_addr};
    end

    assign info[t] = info_q;
  end

  // ==========================================================================
  // Candidate stage
  // ==========================================================================

  // The one-hot copy of the picked tag selects the fields, which avoids a
  // buffered 64:1 mux select in front of the piece map.
  always_comb begin
    pick_info   = '0;
    pick_status = 3'd0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      pick_info   = pick_info | (pick_select[t] ? info[t] : '0);
      pick_status = pick_status | (pick_select[t] ? tag_status[3*t +: 3] : 3'd0);
    end
  end

  assign pick_payload = pick_info[28:21] == OP_READ && (pick_status == ST_OK || pick_status == ST_MEDIA);

  cf_piece_map u_pick_pieces (
    .addr    (pick_info[4:0]),
    .len     (pick_info[8:5]),
    .payload (pick_payload),
    .counts  (pick_counts)
  );

  assign pick_ready = !cand_valid || issue_valid;
  assign cand_load  = pick_valid && pick_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (pick_ready) begin
      cand_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cand_load) begin
      issue_tag     <= pick_tag;
      issue_opcode  <= pick_info[28:21];
      issue_rtag    <= pick_info[20:9];
      issue_len     <= pick_info[8:5];
      issue_addr    <= pick_info[4:0];
      issue_status  <= pick_status;
      issue_payload <= pick_payload;
      cand_counts   <= pick_counts;
    end
  end

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  // Room is taken from the registered reservation. Counting this cycle's pops
  // as well would save a cycle of readout loop but puts the packer's pop logic
  // in front of the issue, which does not fit in the cycle.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      room[s] = {1'b0, reserved[s]} + {2'b00, cand_counts[3*s +: 3]} <= 5'd8;
    end
  end

  // Responses without payload pass with all-zero counts.
  assign issue_valid = cand_valid && !hold && !seq_full && !queue_full && room == 8'hFF;

  assign rp_grant = rp_req_valid && {1'b0, reserved[rp_req_chan]} + {3'b000, rp_req_count} + 5'd1 <= 5'd8;

  // ==========================================================================
  // Return buffer reservation
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        reserved[s] <= 4'd0;
      end else begin
        reserved[s] <= reserved[s]
                       + (issue_valid ? {1'b0, cand_counts[3*s +: 3]} : 4'd0)
                       + ((rp_grant && rp_req_chan == 3'(s)) ? {2'b00, rp_req_count} + 4'd1 : 4'd0)
                       - {2'b00, pop_count[2*s +: 2]};
      end
    end
  end

  // ==========================================================================
  // Spine outputs
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_tag   <= '0;
      rd_addr  <= 5'd0;
      rd_len   <= 4'd0;
      rp_valid <= 1'b0;
      rp_chan  <= 3'd0;
      rp_ptr   <= 8'd0;
      rp_count <= 2'd0;
    end else begin
      rd_valid <= issue_valid && issue_payload;
      if (issue_valid && issue_payload) begin
        rd_tag  <= issue_tag;
        rd_addr <= issue_addr;
        rd_len  <= issue_len;
      end

      rp_valid <= rp_grant;
      if (rp_grant) begin
        rp_chan  <= rp_req_chan;
        rp_ptr   <= rp_req_ptr;
        rp_count <= rp_req_count;
      end
    end
  end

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

  a_one_issue : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    !(issue_valid && rp_grant));

endmodule
