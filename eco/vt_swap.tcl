# ============================================================================
# vt_swap.tcl    Threshold swaps for setup and for hold
# ============================================================================

# Every endpoint under the margin gets, one cell at a time, the swap to SLVT
# on its worst path that gains it most, while the SLVT share stays under its
# limit and the worst hold slack above its floor, both over the design and
# at the swapped cell (a swap may not take the cell's own hold under the
# floor, nor lower it where it already lies under). Flops, latches, clock
# gates, hold delay cells and ties are never swapped. At most the given
# number of worst endpoints is taken. Hold misses get the opposite swap, to
# a slower flavour, while setup stays above its floor (swap_early_paths).

proc slvt_variant {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB|TIE)} $master]} { return "" }
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} target]} { return "" }
  if {[get_lib_cells -quiet */$target] eq ""} { return "" }
  return $target
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[slvt_variant $inst] ne ""} { lappend cells $inst }
  }
  return $cells
}

proc slvt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [is_physical_only $inst]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
  }
  expr {100.0 * [dict get $counts SL] / ([dict get $counts L] + [dict get $counts R] + [dict get $counts SL])}
}

# Worst hold (min) or setup (max) slack in ps of the paths through the
# cell's outputs. The slack property of a pin inside the design is not used:
# read between swaps, it left the timer's required times stale (the slice's
# second round then read -931.5 ps where its extraction read +7.3 ps).
proc cell_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Slack in ps of the worst path to the pin, or of the worst path from the
# given ports to it
proc path_slack {pin from} {
  if {![llength $from]} { return [get_property $pin slack_max] }
  set ends [find_timing_paths -from $from -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "vt_swap: no path from the given ports to [get_full_name $pin]" }
  get_property [lindex $ends 0] slack
}

proc worst_path {pin from} {
  if {![llength $from]} { return [lindex [find_timing_paths -path_delay max -to $pin] 0] }
  lindex [find_timing_paths -path_delay max -from $from -to $pin] 0
}

# With from, only the paths from those ports count, endpoints and slack
# alike. A swap that takes the worst hold slack under its floor is undone,
# and that cell is not tried again.
proc swap_late_paths {tag margin slvt_limit hold_floor {most 1000} {from {}}} {
  set hold_limit [expr {min($hold_floor, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
  set swaps {}
  set barred {}
  # Path ends go stale with the first swap, so only the names are kept
  set late {}
  set scope [expr {[llength $from] ? [list -from $from] : {}}]
  foreach path_end [find_timing_paths -path_delay max {*}$scope -group_path_count $most -endpoint_path_count 1 -slack_max $margin] {
    lappend late [get_full_name [get_property $path_end endpoint]]
  }
  puts "$tag: [llength $late] endpoints under $margin ps"

  foreach name $late {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} { set endpoint [get_ports $name] }
    while {[set slack [path_slack $endpoint $from]] < $margin && [slvt_share] < $slvt_limit} {
      set path [worst_path $endpoint $from]
      set best ""
      set gain 0.5
      foreach inst [path_cells $path] {
        if {[$inst getName] in $barred} continue
        set old [[$inst getMaster] getName]
        replace_cell [$inst getName] [slvt_variant $inst]
        set trial [expr {[path_slack $endpoint $from] - $slack}]
        replace_cell [$inst getName] $old
        if {$trial > $gain} {
          set best $inst
          set gain $trial
        }
      }
      if {$best eq ""} break

      set old [[$best getMaster] getName]
      set own_hold [expr {min($hold_floor, [cell_slack $best min])}]
      replace_cell [$best getName] [slvt_variant $best]
      if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_limit || [cell_slack $best min] < $own_hold} {
        replace_cell [$best getName] $old
        lappend barred [$best getName]
        puts "$tag: [$best getName] not swapped, hold"
        continue
      }
      lappend swaps [list [$best getName] $old [[$best getMaster] getName] $name $gain]
    }
    puts [format "%s: %-32s %7.1f ps" $tag $name [path_slack $endpoint $from]]
  }

  foreach swap $swaps {
    puts [format "%s: swap %-16s %-22s -> %-22s for %-28s +%.1f ps" $tag {*}$swap]
  }
  puts [format "%s: %d swaps, %d barred by hold, SLVT %.2f %%, setup WNS %.1f ps, hold WNS %.1f ps" \
    $tag [llength $swaps] [llength $barred] [slvt_share] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return [llength $swaps]
}

# ============================================================================
# Hold by slower thresholds
# ============================================================================

# The next slower flavour of a cell (SLVT to LVT, LVT to RVT), or "" where
# there is none or the cell is never swapped
proc slower_variant {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]} { return "" }
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} target]} {
  } elseif {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} target]} {
    return ""
  }
  if {[get_lib_cells -quiet */$target] eq ""} { return "" }
  return $target
}

proc early_path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[slower_variant $inst] ne ""} { lappend cells $inst }
  }
  return $cells
}

# Every endpoint whose hold slack lies under the margin gets, one cell at a
# time, the slower flavour on its worst hold path that gains it most, while
# the worst setup slack stays above its floor, over the design and at the
# swapped cell. A swap that takes setup under the floor is undone, and that
# cell is not tried again. A flavour
# swap keeps the footprint and pins, so nothing is routed again.
proc swap_early_paths {tag margin setup_floor {most 1000}} {
  set setup_limit [expr {min($setup_floor, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
  set swaps {}
  set barred {}
  set early {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $most -endpoint_path_count 1 -slack_max $margin] {
    lappend early [get_full_name [get_property $path_end endpoint]]
  }
  puts "$tag: [llength $early] endpoints under $margin ps of hold"

  foreach name $early {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} { set endpoint [get_ports $name] }
    while {[set slack [get_property $endpoint slack_min]] < $margin} {
      set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
      set best ""
      set gain 0.3
      foreach inst [early_path_cells $path] {
        if {[$inst getName] in $barred} continue
        set old [[$inst getMaster] getName]
        replace_cell [$inst getName] [slower_variant $inst]
        set trial [expr {[get_property $endpoint slack_min] - $slack}]
        replace_cell [$inst getName] $old
        if {$trial > $gain} {
          set best $inst
          set gain $trial
        }
      }
      if {$best eq ""} break

      set old [[$best getMaster] getName]
      set own_setup [expr {min($setup_floor, [cell_slack $best max])}]
      replace_cell [$best getName] [slower_variant $best]
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_limit || [cell_slack $best max] < $own_setup} {
        replace_cell [$best getName] $old
        lappend barred [$best getName]
        puts "$tag: [$best getName] not swapped, setup"
        continue
      }
      lappend swaps [list [$best getName] $old [[$best getMaster] getName] $name $gain]
    }
    puts [format "%s: %-32s %7.1f ps of hold" $tag $name [get_property $endpoint slack_min]]
  }

  foreach swap $swaps {
    puts [format "%s: swap %-16s %-22s -> %-22s for %-28s +%.1f ps" $tag {*}$swap]
  }
  puts [format "%s: %d swaps, %d barred by setup, SLVT %.2f %%, setup WNS %.1f ps, hold WNS %.1f ps" \
    $tag [llength $swaps] [llength $barred] [slvt_share] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return [llength $swaps]
}
