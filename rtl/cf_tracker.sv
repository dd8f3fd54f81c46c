// ============================================================================
// cf_tracker.sv    Tag tracker with one-cycle oldest-complete pick
// ============================================================================

module cf_tracker
  import crowfoot_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  input  logic                  alloc_valid,
  input  logic [TAG_W-1:0]      alloc_tag,
  input  logic [7:0]            alloc_expected,
  input  logic                  alloc_pending,
  input  logic [2:0]            alloc_status,

  input  logic                  verdict_valid,
  input  logic [TAG_W-1:0]      verdict_tag,
  input  logic                  verdict_ok,
  input  logic [2:0]            verdict_status,

  input  logic [7:0]            done_valid,
  input  logic [8*TAG_W-1:0]    done_tag,
  input  logic [7:0]            done_error,

  input  logic                  free_valid,
  input  logic [TAG_W-1:0]      free_tag,

  input  logic                  pick_ready,
  output logic                  pick_valid,
  output logic [TAG_W-1:0]      pick_tag,
  output logic [NUM_TAGS-1:0]   pick_select,
  output logic [3*NUM_TAGS-1:0] tag_status
);

  localparam int AGE_BITS = NUM_TAGS * (NUM_TAGS - 1) / 2;

  logic [NUM_TAGS-1:0] allocated;
  logic [NUM_TAGS-1:0] picked;
  logic [NUM_TAGS-1:0] pending;
  logic [NUM_TAGS-1:0] complete;
  logic [7:0]          expected [NUM_TAGS];
  logic [7:0]          done     [NUM_TAGS];
  logic [2:0]          status   [NUM_TAGS];

  logic [AGE_BITS-1:0] age;
  logic [NUM_TAGS-1:0] older_than [NUM_TAGS];
  logic [NUM_TAGS-1:0] pick_onehot;
  logic                pick_found;
  logic [TAG_W-1:0]    pick_index;
  logic                pick_load;

  // Status priority 1 > 4 > 2 > 3 > 0
  function automatic logic [2:0] status_rank(input logic [2:0] code);
    case (code)
      ST_ECRC:        return 3'd4;
      ST_UNSUPPORTED: return 3'd3;
      ST_KEY:         return 3'd2;
      ST_MEDIA:       return 3'd1;
      default:        return 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] status_merge(input logic [2:0] held, input logic [2:0] incoming);
    return (status_rank(incoming) > status_rank(held)) ? incoming : held;
  endfunction

  // ==========================================================================
  // Per-tag state
  // ==========================================================================

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    logic [7:0] done_hit;
    logic       alloc_hit;
    logic       verdict_hit;
    logic       media_hit;
    logic [2:0] status_next;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        done_hit[k] = done_valid[k] && done_tag[TAG_W*k +: TAG_W] == TAG_W'(t);
      end
    end

    assign alloc_hit   = alloc_valid && alloc_tag == TAG_W'(t);
    assign verdict_hit = verdict_valid && verdict_tag == TAG_W'(t);
    assign media_hit   = |(done_hit & done_error);

    always_comb begin
      status_next = status[t];
      if (verdict_hit && !verdict_ok) begin
        status_next = status_merge(status_next, verdict_status);
      end
      if (media_hit) begin
        status_next = status_merge(status_next, ST_MEDIA);
      end
    end

    // Control bits
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        allocated[t] <= 1'b0;
        picked[t]    <= 1'b0;
        pending[t]   <= 1'b0;
      end else if (alloc_hit) begin
        allocated[t] <= 1'b1;
        picked[t]    <= 1'b0;
        pending[t]   <= alloc_pending;
      end else begin
        if (free_valid && free_tag == TAG_W'(t)) begin
          allocated[t] <= 1'b0;
        end
        if (pick_load && pick_onehot[t]) begin
          picked[t] <= 1'b1;
        end
        if (verdict_hit) begin
          pending[t] <= 1'b0;
        end
      end
    end

    // Masks and status are only read while the tag is allocated.
    always_ff @(posedge clk_core) begin
      if (alloc_hit) begin
        expected[t] <= alloc_expected;
        done[t]     <= 8'd0;
        status[t]   <= alloc_status;
      end else begin
        if (verdict_hit && !verdict_ok) begin
          expected[t] <= 8'd0;
        end
        done[t]   <= done[t] | done_hit;
        status[t] <= status_next;
      end
    end

    assign complete[t]            = allocated[t] && !picked[t] && !pending[t] && (expected[t] & ~done[t]) == 8'd0;
    assign tag_status[3*t +: 3]   = status[t];
  end

  // ==========================================================================
  // Age matrix
  // ==========================================================================

  // Bit (i, j) with i < j is set when tag i was allocated before tag j.
  for (genvar i = 0; i < NUM_TAGS; i++) begin : g_age_row
    for (genvar j = i + 1; j < NUM_TAGS; j++) begin : g_age_col
      localparam int BIT = i * NUM_TAGS - i * (i + 1) / 2 + (j - i - 1);

      always_ff @(posedge clk_core) begin
        if (alloc_valid && alloc_tag == TAG_W'(j)) begin
          age[BIT] <= 1'b1;
        end else if (alloc_valid && alloc_tag == TAG_W'(i)) begin
          age[BIT] <= 1'b0;
        end
      end

      assign older_than[j][i] = age[BIT];
      assign older_than[i][j] = !age[BIT];
    end
    assign older_than[i][i] = 1'b0;
  end

  // ==========================================================================
  // Oldest-complete pick
  // ==========================================================================

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      pick_onehot[t] = complete[t] && (complete & older_than[t]) == '0;
    end
  end

  always_comb begin
    pick_index = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (pick_onehot[t]) begin
        pick_index = pick_index | TAG_W'(t);
      end
    end
  end

  assign pick_found = |complete;
  assign pick_load  = !pick_valid || pick_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_tag    <= '0;
      pick_select <= '0;
    end else if (pick_load) begin
      pick_valid  <= pick_found;
      pick_tag    <= pick_index;
      pick_select <= pick_onehot;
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

  // Checked on the encoded tag that enters the picked-tag register
  a_pick_complete : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    pick_load && pick_found |-> complete[pick_index]);

  a_pick_oldest : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    pick_load && pick_found |-> (complete & older_than[pick_index]) == '0);

  a_pick_unique : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    $onehot0(pick_onehot));

endmodule
