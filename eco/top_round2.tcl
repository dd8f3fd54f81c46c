# ============================================================================
# top_round2.tcl    Top round 2, sizing and buffering, hold delay
# ============================================================================

# Sourced by eco/round.tcl on round 1's routed and extracted top, with the
# 1.0 GHz slice's derated views. Round 1's swaps left setup at -17.9 ps at SS
# on the readout's reservation registers (u_readout_issue/reserved[3][3] and
# [7][3]) and -3.8 ps on four selects of return buffer 6. Their worst path
# runs from return stage 2 through return buffer 2 and the packer, where an
# OR4x1 drives 6.4 fF at 84.5 ps of slew, two BUFx4f repeaters carry the
# wire across the hub, and a NOR2x2 drives 24.5 fF at 144.5 ps of slew into
# the readout's compare; the cells left on it that are not SLVT either gain
# nothing from SLVT or break hold. Sizing and buffering take them here, in
# LVT and RVT only, so that SLVT stays for the swaps of round 3. Hold at FF
# was -0.1 ps on mc7_wdata_ready into slice 7, whose input buffer is RVT
# already, so hold repair adds delay there. Every register keeps its cell.
# The new nets get their guides from the incremental global route that
# eco/round.tcl starts before these edits (ECO_GRT_ROUNDS in flow/eco.mk).

source eco/vt_swap.tcl

set registers [all_registers -cells]
set_cell_limits
set_dont_touch $registers
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# The margin covers the difference between this session's estimate for the
# new wires and their extraction.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70

# The platform's *xp* bars the HB delay cells, which hold repair needs
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 4 -max_utilization 70

set_cell_limits
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_touch $registers
puts [format "top round 2: SLVT %.2f %%" [slvt_share]]
