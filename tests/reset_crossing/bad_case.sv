// ============================================================================
// bad_case.sv    Synchronized reset read by two flops at once
// ============================================================================

module reset_crossing_bad (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic start,
  output logic busy,
  output logic done
);

  logic a_in_b_n;

  cf_reset_sync u_a_in_b_sync (
    .clk       (clk_b),
    .rst_in_n  (rst_a_n),
    .rst_out_n (a_in_b_n)
  );

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start && a_in_b_n;
      done <= !a_in_b_n;
    end
  end

endmodule
