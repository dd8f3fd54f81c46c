# ============================================================================
# slice_window2.tcl    Window round 2 of the base slice: hold side
# ============================================================================

# Sourced by eco/round.tcl on the slice of window round 1
# (eco/slice_window1.tcl), with the same ports and margins. Delay buffers in
# front of the registers at the end of the pins' shortest paths take each
# hold arc down by up to 28 ps, while each buffered register keeps its setup
# slack from the pin 30 ps above the pin's setup margin and its setup slack
# over all paths above 50 ps.

source eco/window.tcl

widen_hold "slice window" {
  mc_cmd_ready   145.0 45.0
  mc_wdata_ready 120.0 45.0
} 50.0
