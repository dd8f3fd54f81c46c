# ============================================================================
# slice_round4.tcl    Slice round 4, window of the media ready inputs: hold
# ============================================================================

# Sourced by eco/round.tcl on the extracted slice of round 3
# (eco/slice_round3.tcl), with the same ports and margins: the base slice's
# window round 2 (eco/slice_window2.tcl) at 1.0 GHz, with its hold targets.

source eco/window.tcl

widen_hold "slice round 4" {
  mc_cmd_ready   150.0 62.0
  mc_wdata_ready 130.0 75.0
} 50.0
