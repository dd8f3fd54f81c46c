# ============================================================================
# setup_vt.tcl    Top setup repair by threshold swaps on the extracted repair
# ============================================================================

# Sourced by eco/round.tcl on the repaired top (flow/top/repair.tcl), routed
# and extracted. The repair round read its setup on nets that its edits had
# left without extraction and reached +10.7 ps there, but -27.7 ps once
# routed and extracted (run T15): the worst paths run from the packer's
# cur_word registers across the spine into the select registers of return
# buffer 6, launched behind clkbuf_3_1_1_clk_core and captured about 112 ps
# earlier behind clkbuf_3_6_0_clk_core. A threshold swap keeps a cell's
# footprint and pins, so the nets keep their wires and their extraction, and
# the slack read here is the routed one. Cells on each late endpoint's worst
# path go to SLVT one at a time, the one that gains most first, while the
# SLVT share stays under 24% (limit 25%) and the worst hold slack above
# 3 ps. Flops, clock gates and hold cells are not swapped. The margin is
# 12 ps: with 5 ps, 8 swaps read +5.1 ps in the session and -0.8 ps on the
# round's own extraction afterwards.

source eco/vt_swap.tcl

swap_late_paths "top setup" 12.0 24.0 3.0

# The slice's derated views (flow/common/derated_model.tcl) raise the hold
# checks at the slice inputs by up to 20 ps, and the round's own setup
# swaps may take hold further: the media ready inputs read -2.1 ps of hold
# at FF on them before this round. Cells on each path under 3 ps of hold
# go to a slower flavour, the one that gains most first, while setup stays
# above 3 ps or its value after the swaps above, whichever is lower.
swap_early_paths "top hold" 3.0 3.0

