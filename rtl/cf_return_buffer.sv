// ============================================================================
// cf_return_buffer.sv    Eight-word return buffer of one slice
// ============================================================================

module cf_return_buffer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic [1:0]   pop_count,
  output logic [3:0]   available,
  output logic [127:0] head0,
  output logic [127:0] head1
);

  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [2:0]   read_ptr_next;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic [7:0]   select0;
  logic [7:0]   select1;
  logic         bypass0;
  logic         bypass1;
  logic [127:0] stored0;
  logic [127:0] stored1;
  logic [127:0] entry [8];

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word_q;

    cf_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (push_valid && write_ptr == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= push_data;
    end

    assign entry[e] = word_q;
  end

  // A word arriving into an empty slot can be popped in the same cycle. This
  // saves a cycle in the loop from a pop through the next readout to its data.
  always_comb begin
    stored0 = 128'd0;
    stored1 = 128'd0;
    for (int e = 0; e < 8; e++) begin
      stored0 = stored0 | (select0[e] ? entry[e] : 128'd0);
      stored1 = stored1 | (select1[e] ? entry[e] : 128'd0);
    end
  end

  assign available = count + 4'(push_valid);
  assign head0     = bypass0 ? push_data : stored0;
  assign head1     = bypass1 ? push_data : stored1;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  assign read_ptr_next = read_ptr + 3'(pop_count);
  assign count_next    = count + 4'(push_valid) - 4'(pop_count);

  // Read selects and bypass flags are registered one-hot copies of the
  // pointer state, because each one drives 128 bits of mux.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
      select0   <= 8'd1;
      select1   <= 8'd2;
      bypass0   <= 1'b1;
      bypass1   <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 3'(push_valid);
      read_ptr  <= read_ptr_next;
      count     <= count_next;
      for (int e = 0; e < 8; e++) begin
        select0[e] <= read_ptr_next == 3'(e);
        select1[e] <= read_ptr_next + 3'd1 == 3'(e);
      end
      bypass0 <= count_next == 4'd0;
      bypass1 <= count_next == 4'd1;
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

  a_no_underflow : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    4'(pop_count) <= available);

  a_no_overflow : assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    count + 4'(push_valid) - 4'(pop_count) <= 4'd8);

endmodule
