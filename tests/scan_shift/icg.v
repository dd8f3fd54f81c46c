// ============================================================================
// icg.v    Clock gate model for the scan shift test
// ============================================================================

// The Liberty view describes this cell by a state table, which read_liberty
// leaves out. The script copies this module once for every ICG cell name
// that a netlist uses, so the name below is only a placeholder.
module ICG_CELL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
