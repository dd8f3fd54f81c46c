# ============================================================================
# slice_round2.tcl    Slice round 2, SLVT swaps behind the media ready inputs
# ============================================================================

# Sourced by eco/round.tcl on the extracted slice of round 1. The slice
# alone meets its media input budget, 45% of the period from its own mean
# clock arrival, with room to spare: about 65 ps on mc_cmd_ready at SS in
# run S9. At the top
# the same path starts at the die pin, passes the top's input buffer, and is
# captured by a slice flop whose clock is counted against the top's mean
# arrival. Flat timing of the base (run T15) read -7.0 ps there, so the top
# takes about 72 ps of the slice's own slack on these inputs. At 1.0 GHz the
# slice alone has about 43 ps there, and the top on the slice's derated
# views misses by about 22 ps.
#
# The round therefore swaps cells to SLVT on the slice's paths from the
# media inputs until each endpoint reached from them has 80 ps of slack at
# SS on those paths alone (72 ps taken by the top, 8 ps of margin), one cell
# at a time, the one that gains most first, while the SLVT share stays
# under 24% (limit 25%) and the worst hold slack of the slice above 3 ps.
# Flops, clock gates, hold cells and ties are not swapped, and nothing is
# routed again.

source eco/vt_swap.tcl

set media_inputs [get_ports {mc_cmd_ready mc_wdata_ready mc_rdata_valid mc_rdata[*] mc_rdata_tag[*] mc_rdata_error}]
if {![swap_late_paths "slice round 2" 80.0 24.0 3.0 1000 $media_inputs]} {
  error "slice round 2: no swap made"
}
