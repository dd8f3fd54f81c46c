# ============================================================================
# slice_round3.tcl    Slice round 3, window of the media ready inputs: setup
# ============================================================================

# Sourced by eco/round.tcl on the extracted slice of round 2, with the
# 1.0 GHz constraints: the base slice's window round 1
# (eco/slice_window1.tcl) at 1.0 GHz. The top's setup window on these
# inputs is about 22 ps narrower than at 962 MHz (55% of a 40 ps shorter
# period), and the slice's own slack on them is as much lower. In the slice
# alone, the paths from the pins read (run S13-1G):
#
#   mc_cmd_ready    setup +100.8 ps at SS (u_request.queue_head[5]),
#                   hold +16.9 ps at FF (u_request.mc_cmd_valid)
#   mc_wdata_ready  setup +81.7 ps at SS (u_write_stage.mc_wdata[24]),
#                   hold +33.1 ps at FF (u_write_stage.beat_last)
#
# The setup margins ask about 50 ps of each setup arc, where the cells allow
# it. The SLVT share stays under 24% (limit 25%) and the worst hold slack of
# a swap above 3 ps. Round 4 (eco/slice_round4.tcl) takes the hold side.

source eco/window.tcl

widen_setup "slice round 3" {
  mc_cmd_ready   150.0 45.0
  mc_wdata_ready 130.0 45.0
} 24.0 3.0
