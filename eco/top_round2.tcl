# ============================================================================
# top_round2.tcl    Top round 2, gate sizing on the late paths
# ============================================================================

# Sourced by eco/round.tcl on round 1's routed and extracted top, with the
# 1.0 GHz slice's derated views. Round 1 left setup at -17.9 ps at SS on six
# endpoints (sign-off of round 1): the readout's reservation registers
# (u_readout_issue/reserved[3][3] and [7][3]) and four selects of return
# buffer 6. The worst path runs from return stage 2 through return buffer 2
# and the packer, where an OR4x1 drives 6.4 fF at 84.5 ps of slew, two
# BUFx4f repeaters carry the wire across the hub, and a NOR2x2 drives
# 24.5 fF at 144.5 ps of slew into the readout's compare; its other cells
# are SLVT already or gain nothing from it.
#
# The resizer's repair_timing could not run on this database. With the
# incremental global route started before the edits it stopped on a net
# whose stored guides reached two of its four pins (RSZ-0074 on
# u_readout_issue/_1780_: the guides are the base route's, and the base's
# repair round changed that net). Without it, its first resize crashed in
# the global router's net callback (grt::GlobalRouter::addDirtyNet, signal
# 11). So cells on each late endpoint's worst path are sized here one step
# up in drive, same function and threshold, one cell at a time, the one
# that gains most first, by the swap loop of eco/vt_swap.tcl, while hold
# stays above 3 ps over the design and at the resized cell. A resized
# cell's nets are routed again after the edits.

source eco/vt_swap.tcl

# The next larger drive of the same function and threshold, or ""
proc larger_variant {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB|TIE)} $master]} { return "" }
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive fast vt]} {
    return ""
  }
  set strength [drive_strength $drive]
  set best ""
  set best_strength 1e9
  foreach cell [get_lib_cells -quiet */${base}x*${fast}_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]x(p?\[0-9\]+(?:p\[0-9\]+)?)${fast}_ASAP7_75t_${vt}\$" $name -> other]} continue
    # The platform bars the x1p and xp drives
    if {[string match *p* $other]} continue
    set other_strength [drive_strength $other]
    if {$other_strength > $strength && $other_strength < $best_strength} {
      set best $name
      set best_strength $other_strength
    }
  }
  return $best
}

proc drive_strength {drive} {
  expr {double([string map {p .} [regsub {^p} $drive {0p}]])}
}

swap_paths "top round 2" max 5.0 larger_variant 0.5 {expr 1} 3.0 1000 {} ""
