# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets of both placed levels
# ============================================================================

# openroad -exit tests/check_floorplan.tcl
# SLICE_DB and TOP_DB name other databases than build/*/3_place.odb.

set slice_db [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/crowfoot_slice/3_place.odb"}]
set top_db   [expr {[info exists ::env(TOP_DB)]   ? $::env(TOP_DB)   : "build/crowfoot/3_place.odb"}]

set passed 0
set failed 0

proc result {ok level check detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-14s %-22s %s" $level $check $detail]
  } else {
    incr failed
    puts [format "FAIL  %-14s %-22s %s" $level $check $detail]
  }
}

# The first few names of a list, for the detail of a failed check
proc examples {names} {
  if {![llength $names]} { return "" }
  return " ([join [lrange $names 0 2] ", "][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

# ============================================================================
# Settings
# ============================================================================

# Top signal layer from the specification's limits
proc limit_layer {level} {
  set channel [open signoff/$level.limits.toml]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*top_layer\s*=\s*"M(\d)"} $text -> number]} {
    error "no top_layer in signoff/$level.limits.toml"
  }
  return $number
}

# Highest signal layer that the flow's global route allows
proc flow_layer {script} {
  set channel [open $script]
  set text [read $channel]
  close $channel
  if {![regexp {set_routing_layers[^\n]*-signal\s+M\d+-M(\d+)} $text -> number]} {
    error "no signal layer range in $script"
  }
  return $number
}

# ============================================================================
# Geometry helpers
# ============================================================================

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Die edge that a port's pin touches
proc pin_side {block bterm} {
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return bottom }
      if {[$box yMax] >= [$die yMax]} { return top }
      if {[$box xMin] <= [$die xMin]} { return left }
      if {[$box xMax] >= [$die xMax]} { return right }
    }
  }
  return none
}

proc pin_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {0 0}
}

# Edge of a macro's outline that its signal pins lie on
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {!$count} { return none }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    left   [expr {$x - [$box xMin]}] \
    right  [expr {[$box xMax] - $x}] \
    bottom [expr {$y - [$box yMin]}] \
    top    [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# ============================================================================
# Checks common to both levels
# ============================================================================

# Every macro keeps rows and cells at least 0.5 um away on all sides.
proc check_keepouts {level block} {
  set keepout [expr {[$block getDbUnitsPerMicron] / 2}]
  set bloated {}
  foreach inst [macros $block] {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    lappend bloated [list [$inst getName] [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] \
                                               [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]]
  }
  set intruders {}
  foreach row [$block getRows] {
    foreach entry $bloated {
      lassign $entry name area
      if {[overlaps [box_list [$row getBBox]] $area]} { lappend intruders "row [$row getName] at $name" }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach entry $bloated {
      lassign $entry name area
      if {[overlaps [box_list [$inst getBBox]] $area]} { lappend intruders "[$inst getName] at $name" }
    }
  }
  result [expr {[llength $bloated] && ![llength $intruders]}] $level keep-outs \
    "[llength $bloated] macros, [llength $intruders] intrusions within 0.5 um[examples $intruders]"
}

# Every flop is a scan flop. Flops with an asynchronous reset have no scan
# twin and may stand only in reset synchronizers.
proc check_scan {level block} {
  set scan 0
  set plain {}
  set async {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
    } elseif {[regexp {^(DFFAS|ASYNC_DFF)} $master]} {
      if {![string match *sync* [$inst getName]]} { lappend plain [$inst getName] }
      lappend async [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain [$inst getName]
    }
  }
  result [expr {$scan > 0 && ![llength $plain]}] $level scan-flops \
    "$scan scan flops, [llength $async] reset synchronizer flops, [llength $plain] others[examples $plain]"
}

# Signal routing stops at the level's top layer: in the flow's global route
# settings, on the ports and on any wires already in the database.
proc check_layers {level block script} {
  set limit [limit_layer $level]
  set flow  [flow_layer $script]
  set high  {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high [$bterm getName] }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$net getName]
        break
      }
    }
  }
  result [expr {$flow <= $limit && ![llength $high]}] $level routing-layers \
    "limit M$limit, flow M$flow, [llength $high] ports or nets above[examples $high]"
}

# ============================================================================
# Slice
# ============================================================================

proc check_slice {block} {
  set level crowfoot_slice

  # Utilization as the specification and sign-off define it, standard cells,
  # taps and macros over the core. The share of the area left beside the
  # macros is printed too.
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area   [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $cells / ($core_area - $macros)}]
  set overall     [expr {100.0 * ($cells + $macros) / $core_area}]
  result [expr {abs($overall - 54.0) <= 3.0}] $level utilization \
    [format "%.1f %% of the core (54 +/- 3), %.1f %% of the area left after macros" $overall $utilization]

  check_keepouts $level $block

  # Media pins on the outer (south) edge, all others on the spine (north) edge
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set expected [expr {[string match mc_* [$bterm getName]] ? "bottom" : "top"}]
    if {[pin_side $block $bterm] ne $expected} { lappend wrong [$bterm getName] }
  }
  result [expr {$count && ![llength $wrong]}] $level pin-sides \
    "$count ports, [llength $wrong] on the wrong side[examples $wrong]"

  # Each macro's pins face a channel: the 5 um in front of its pin edge lie
  # in the core and touch no other macro.
  set depth [expr {5 * [$block getDbUnitsPerMicron]}]
  set core_box [box_list $core]
  set wrong {}
  set all [macros $block]
  foreach inst $all {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set side [macro_pin_side $inst]
    switch $side {
      left    { set front [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
      right   { set front [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
      bottom  { set front [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
      top     { set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
      default { set front {0 0 0 0} }
    }
    lassign $front fx0 fy0 fx1 fy1
    lassign $core_box cx0 cy0 cx1 cy1
    set inside [expr {$side ne "none" && $fx0 >= $cx0 && $fy0 >= $cy0 && $fx1 <= $cx1 && $fy1 <= $cy1}]
    foreach other $all {
      if {$other ne $inst && [overlaps $front [box_list [$other getBBox]]]} { set inside 0 }
    }
    if {!$inside} { lappend wrong "[$inst getName] [$inst getOrient] pins $side" }
  }
  result [expr {[llength $all] && ![llength $wrong]}] $level macro-orientation \
    "[llength $all] macros, [llength $wrong] with pins not facing a channel[examples $wrong]"

  check_scan $level $block
  check_layers $level $block flow/slice/grt.tcl
}

# ============================================================================
# Top
# ============================================================================

proc check_top {block} {
  set level crowfoot

  check_keepouts $level $block

  # Slices: 0 to 3 west to east in R0 in the south row, 4 to 7 in MX in the
  # north row, every one on the placement grid
  set die      [$block getDieArea]
  set middle   [expr {([$die yMin] + [$die yMax]) / 2}]
  set site     [[lindex [$block getRows] 0] getSite]
  set slices   [dict create]
  set wrong    {}
  foreach inst [macros $block] {
    if {![regexp {u_slice(\d)$} [$inst getName] -> index]} continue
    dict set slices $index $inst
    set box [$inst getBBox]
    set south [expr {[$box yMax] < $middle}]
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected || $south != ($index < 4)} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set core [$block getCoreArea]
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend wrong "[$inst getName] off grid"
    }
  }
  foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
    if {[dict exists $slices $west] && [dict exists $slices $east] &&
        [[[dict get $slices $west] getBBox] xMax] >= [[[dict get $slices $east] getBBox] xMin]} {
      lappend wrong "u_slice$west not west of u_slice$east"
    }
  }
  result [expr {[dict size $slices] == 8 && ![llength $wrong]}] $level slice-orientation \
    "[dict size $slices] slices, [llength $wrong] misplaced[examples $wrong]"

  # Pins by prefix
  set spine_y0 [[[dict get $slices 0] getBBox] yMax]
  set spine_y1 [[[dict get $slices 4] getBBox] yMin]
  set centre_x0 [[[dict get $slices 1] getBBox] xMax]
  set centre_x1 [[[dict get $slices 2] getBBox] xMin]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set side [pin_side $block $bterm]
    lassign [pin_centre $bterm] x y
    set in_spine [expr {$y > $spine_y0 && $y < $spine_y1}]
    if {[regexp {^mc(\d)_} $name -> index]} {
      set box [[dict get $slices $index] getBBox]
      set ok [expr {$side eq ($index < 4 ? "bottom" : "top") && $x >= [$box xMin] && $x <= [$box xMax]}]
    } elseif {[string match fab_* $name]} {
      set ok [expr {$side eq "left" && $in_spine}]
    } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> bit] && $bit < 16} {
      set index  [expr {$bit / 2}]
      set column [expr {$index % 4}]
      set box    [[dict get $slices $index] getBBox]
      if {$column < 2} {
        set gap_x0 [expr {$column ? [[[dict get $slices [expr {$index - 1}]] getBBox] xMax] : [$die xMin]}]
        set gap_x1 [$box xMin]
      } else {
        set gap_x0 [$box xMax]
        set gap_x1 [expr {$column < 3 ? [[[dict get $slices [expr {$index + 1}]] getBBox] xMin] : [$die xMax]}]
      }
      set ok [expr {$side eq ($index < 4 ? "bottom" : "top") && $x > $gap_x0 && $x < $gap_x1}]
    } elseif {[regexp {^(ring_|scan_|clk_ring|rst_ring_n)} $name]} {
      set ok [expr {$side eq "right" && $in_spine}]
    } elseif {$name in {clk_core rst_core_n}} {
      set ok [expr {$side eq "bottom" && $x > $centre_x0 && $x < $centre_x1}]
    } else {
      set ok 0
    }
    if {!$ok} { lappend wrong "$name $side" }
  }
  result [expr {$count && ![llength $wrong]}] $level pin-sides \
    "$count ports, [llength $wrong] misplaced[examples $wrong]"

  check_scan $level $block
  check_layers $level $block flow/top/grt.tcl
}

# ============================================================================
# Run
# ============================================================================

foreach {level file} [list crowfoot_slice $slice_db crowfoot $top_db] {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
    result 0 $level read "cannot read $file"
    continue
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    result 0 $level read "$file holds [$block getName]"
    continue
  }
  result 1 $level read $file
  if {[catch {check_[expr {$level eq "crowfoot" ? "top" : "slice"}] $block} message]} {
    result 0 $level checks "stopped: $message"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
