# ============================================================================
# slice_close.tcl    Closing round of the base slice, SLVT swaps behind the
#                    media ready inputs
# ============================================================================

# Sourced by eco/round.tcl on the routed and extracted base slice. The
# slice alone meets its media input budget, 45% of the period from its own
# mean clock arrival, with about 65 ps to spare on mc_cmd_ready at SS (run
# S9, where the round was first needed). At the top the same
# path starts at the die pin, passes the top's input buffers, and is
# captured by a slice flop whose clock is counted against the mean arrival
# over both levels. Flat timing of the base top (run T16) read -5.3 ps
# there, on mc7_cmd_ready, so the top takes about 70 ps of the slice's own
# slack on these inputs.
#
# The round swaps cells to SLVT on the slice's paths from the media inputs
# until each endpoint reached from them has 80 ps of setup slack at SS on
# those paths alone (about 70 ps taken by the top, 10 ps of margin), one
# cell at a time, the one that gains most first, while the SLVT share stays
# under 24% (limit 25%) and the worst hold slack of the slice above 3 ps.
# Flops, clock gates, hold cells and ties are not swapped. A threshold swap
# keeps the footprint and pins, so nothing is routed again and the slice's
# LEF, and with it the top's placement, tree and routing, stand.

source eco/vt_swap.tcl

set media_inputs [get_ports {mc_cmd_ready mc_wdata_ready mc_rdata_valid mc_rdata[*] mc_rdata_tag[*] mc_rdata_error}]
if {![swap_late_paths "slice closing round" 80.0 24.0 3.0 1000 $media_inputs]} {
  error "slice closing round: no swap made"
}
