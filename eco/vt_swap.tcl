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

proc path_cells {path_end {variant slvt_variant}} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$variant $inst] ne ""} { lappend cells $inst }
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

# Slack in ps of the worst path of the side (max or min) to the pin, or of
# the worst path from the given ports to it
proc path_slack {pin side from} {
  if {![llength $from]} { return [get_property $pin slack_$side] }
  set ends [find_timing_paths -from $from -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "vt_swap: no path from the given ports to [get_full_name $pin]" }
  get_property [lindex $ends 0] slack
}

proc worst_path {pin side from} {
  set scope [expr {[llength $from] ? [list -from $from] : {}}]
  lindex [find_timing_paths -path_delay $side {*}$scope -to $pin] 0
}

# The swap loop of both directions. Each endpoint under the margin on the
# side (max for setup, min for hold) gets, one cell at a time, the variant
# on its worst path that gains it most, at least the given gain, while
# "more" (a command) holds. A swap that takes the other side's worst slack
# under its limit, over the design or at the swapped cell, is undone, and
# that cell is not tried again. With from, only the paths from those ports
# count, endpoints and slack alike.
proc swap_paths {tag side margin variant least_gain more guard_floor most from unit} {
  set guard [expr {$side eq "max" ? "min" : "max"}]
  set guard_word [expr {$guard eq "min" ? "hold" : "setup"}]
  set guard_limit [expr {min($guard_floor, [sta::time_sta_ui [sta::worst_slack_cmd $guard]])}]
  set swaps {}
  set barred {}
  # Path ends go stale with the first swap, so only the names are kept
  set listed {}
  set scope [expr {[llength $from] ? [list -from $from] : {}}]
  foreach path_end [find_timing_paths -path_delay $side {*}$scope -group_path_count $most -endpoint_path_count 1 -slack_max $margin] {
    lappend listed [get_full_name [get_property $path_end endpoint]]
  }
  puts "$tag: [llength $listed] endpoints under $margin ps[expr {$side eq "min" ? " of hold" : ""}]"

  foreach name $listed {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} { set endpoint [get_ports $name] }
    while {[set slack [path_slack $endpoint $side $from]] < $margin && [{*}$more]} {
      set path [worst_path $endpoint $side $from]
      set best ""
      set gain $least_gain
      foreach inst [path_cells $path $variant] {
        if {[$inst getName] in $barred} continue
        set old [[$inst getMaster] getName]
        replace_cell [$inst getName] [$variant $inst]
        set trial [expr {[path_slack $endpoint $side $from] - $slack}]
        replace_cell [$inst getName] $old
        if {$trial > $gain} {
          set best $inst
          set gain $trial
        }
      }
      if {$best eq ""} break

      set old [[$best getMaster] getName]
      set own [expr {min($guard_floor, [cell_slack $best $guard])}]
      replace_cell [$best getName] [$variant $best]
      if {[sta::time_sta_ui [sta::worst_slack_cmd $guard]] < $guard_limit || [cell_slack $best $guard] < $own} {
        replace_cell [$best getName] $old
        lappend barred [$best getName]
        puts "$tag: [$best getName] not swapped, $guard_word"
        continue
      }
      lappend swaps [list [$best getName] $old [[$best getMaster] getName] $name $gain]
    }
    puts [format "%s: %-32s %7.1f ps%s" $tag $name [path_slack $endpoint $side $from] $unit]
  }

  foreach swap $swaps {
    puts [format "%s: swap %-16s %-22s -> %-22s for %-28s +%.1f ps" $tag {*}$swap]
  }
  puts [format "%s: %d swaps, %d barred by %s, SLVT %.2f %%, setup WNS %.1f ps, hold WNS %.1f ps" \
    $tag [llength $swaps] [llength $barred] $guard_word [slvt_share] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return [llength $swaps]
}

proc slvt_below {limit} { expr {[slvt_share] < $limit} }

# SLVT swaps for setup, while the SLVT share stays under its limit and hold
# above its floor
proc swap_late_paths {tag margin slvt_limit hold_floor {most 1000} {from {}}} {
  swap_paths $tag max $margin slvt_variant 0.5 [list slvt_below $slvt_limit] $hold_floor $most $from ""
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

# Every endpoint whose hold slack lies under the margin gets, one cell at a
# time, the slower flavour on its worst hold path that gains it most, while
# the worst setup slack stays above its floor, over the design and at the
# swapped cell. A flavour swap keeps the footprint and pins, so nothing is
# routed again.
proc swap_early_paths {tag margin setup_floor {most 1000}} {
  swap_paths $tag min $margin slower_variant 0.3 {expr 1} $setup_floor $most {} " of hold"
}
