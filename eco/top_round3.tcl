# ============================================================================
# top_round3.tcl    Top round 3, threshold swaps on round 2's extraction
# ============================================================================

# Sourced by eco/round.tcl on round 2's routed and extracted top. Round 2
# read its setup on the new wires' estimates; this round reads the routed
# and extracted wires, and closes what is left by threshold swaps alone,
# which keep every wire: SLVT on the paths under 5 ps of setup, while the
# SLVT share stays under 24% (limit 25%), then slower flavours on the paths
# under 3 ps of hold (as round 1).

source eco/vt_swap.tcl

swap_late_paths "top round 3" 5.0 24.0 3.0
swap_early_paths "top round 3 hold" 3.0 3.0
