# ============================================================================
# slice_window1.tcl    Window round 1 of the base slice: setup side
# ============================================================================

# Sourced by eco/round.tcl on the closed base slice (eco/slice_close.tcl),
# with both corners timed on its extracted wires and the base constraints
# (eco/window.tcl gives the reason for the round). In the slice alone, the
# paths from the pins read (run S13):
#
#   mc_cmd_ready    setup +122.5 ps at SS (u_request.queue_head[5]),
#                   hold +16.9 ps at FF (u_request.mc_cmd_valid), the next
#                   endpoint +32.6 ps
#   mc_wdata_ready  setup +95.5 ps at SS (u_write_stage.mc_wdata[26]),
#                   hold +33.1 ps at FF (u_write_stage.beat_last), the next
#                   endpoint +45.0 ps
#
# and the top missed by 10.2 ps of setup and 9.3 ps of hold on them (run
# T20). The setup margins below ask about 20 ps of each setup arc. The SLVT
# share stays under 24% (limit 25%) and the worst hold slack of a swap above
# 3 ps. Window round 2 (eco/slice_window2.tcl) takes the hold side.

source eco/window.tcl

widen_setup "slice window" {
  mc_cmd_ready   145.0 45.0
  mc_wdata_ready 120.0 45.0
} 24.0 3.0
