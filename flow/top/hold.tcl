# ============================================================================
# hold.tcl    Top hold repair by delay buffers on the closing round's wires
# ============================================================================

# Sourced by eco/round.tcl on the top of the closing round
# (flow/top/setup_vt.tcl), routed and extracted, with the slice's derated
# views. That round slows the cells of each path under 3 ps of hold by
# threshold; an endpoint still under 5 ps of hold at FF after it, such as a
# media ready input whose path is a die pin, its RVT input buffer and the
# slice pin, gets BUFx2 delay buffers in front of its pin
# (eco/hold_buffers.tcl), while its setup slack at SS stays at least 30 ps
# before each buffer. On the routed T22 top, each such buffer gave 9.6 to
# 10.7 ps of hold at FF and took 25.5 to 27.9 ps of setup at SS, in this
# session's reading. The margin is the swaps' 3 ps and the 1.7 ps by which
# the sign-off's own extraction read the worst of these paths below this
# session (T22: -20.3 against -18.6 ps). Only the buffers' nets and the
# scan enable nets within 10 um of them are routed again.

source eco/hold_buffers.tcl

buffer_early_ends "top hold" 5.0 30.0 0.0 3 BUFx2_ASAP7_75t_R
