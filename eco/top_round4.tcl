# ============================================================================
# top_round4.tcl    Top round 4, delay buffers on the paths short of hold
# ============================================================================

# Sourced by eco/round.tcl on round 3's routed and extracted top, with the
# 1.0 GHz slice's derated views: the base top's hold stage
# (flow/top/hold.tcl) at 1.0 GHz. Rounds 1 and 3 slow cells by threshold on
# the paths under 3 ps of hold; an endpoint still under 5 ps of hold at FF
# gets BUFx2 delay buffers in front of its pin while its setup slack at SS
# stays at least 30 ps before each buffer (eco/hold_buffers.tcl).

source eco/hold_buffers.tcl

buffer_early_ends "top round 4" 5.0 30.0 0.0 3 BUFx2_ASAP7_75t_R
