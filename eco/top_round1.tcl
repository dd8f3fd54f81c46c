# ============================================================================
# top_round1.tcl    Top round 1, SLVT swaps on the paths under the margin
# ============================================================================

# Sourced by eco/round.tcl with both corners timed on the base top's
# extracted wires and the 1.0 GHz slice's derated views. The base top read at 1.0 ns
# misses setup at SS on 110 endpoints, worst -26.7 ps, and passes hold at FF
# (+3.5 ps): the tracker's pick select and picked registers, the packer's
# next address, tag and opcode, the readout's candidate counts and two
# return buffer selects (Timing ECO Record, Section 2). A threshold swap
# keeps a cell's footprint and pins, so the nets keep their wires and their
# extraction, the slack read here is the routed one (the base's setup round
# read +12.8 ps in its session and in sign-off), and nothing is routed
# again. Cells on each late endpoint's worst path go to SLVT one at a time,
# the one that gains most first, while the SLVT share stays under 24%
# (limit 25%) and the worst hold slack above 3 ps. Flops, clock gates, hold
# cells and ties are not swapped. The margin of 5 ps covers the difference
# between this session's reading and the sign-off's own extraction.

source eco/vt_swap.tcl

swap_late_paths "top round 1" 5.0 24.0 3.0

# The slice's derated views raise the hold checks at the slice inputs, and
# the swaps above take hold slack too. Cells on each path under 3 ps of hold
# go to a slower flavour while setup stays above 3 ps or its value after
# the swaps above, whichever is lower.
swap_early_paths "top round 1 hold" 3.0 3.0

