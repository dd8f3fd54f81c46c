# ============================================================================
# slice_window2.tcl    Window round 2 of the base slice: hold side
# ============================================================================

# Sourced by eco/round.tcl on the slice of window round 1
# (eco/slice_window1.tcl), with the same ports and margins. Delay buffers in
# front of the registers at the end of the pins' shortest paths take each
# hold arc down by up to 28 ps, while each buffered register keeps its setup
# slack from the pin 30 ps above the pin's setup margin and its setup slack
# over all paths above 50 ps.
#
# The hold targets are set by the endpoints that cannot take a buffer. On
# mc_cmd_ready, the context memory's read enable (u_context.u_macro/ren_in)
# holds 62.3 ps from the pin, and its setup from the pin (114.2 ps at SS)
# is the pin's setup arc, so the target is 62 ps: every shorter branch is
# brought up to it. On mc_wdata_ready, the next endpoint after
# mc_wdata_valid lies at 81.5 ps, and the target is 75 ps. (Run S15, with
# 45 ps on both pins, left the top's media ready inputs at -18.6 ps of hold
# at FF on the routed top, where the slices' clocks arrive up to 35 ps
# before the mean arrival that the port budgets are taken from.)

source eco/window.tcl

widen_hold "slice window" {
  mc_cmd_ready   145.0 62.0
  mc_wdata_ready 120.0 75.0
} 50.0
