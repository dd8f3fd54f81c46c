# ============================================================================
# repair.tcl    Top setup, slew and hold repair on the extracted trim
# ============================================================================

# Sourced by eco/round.tcl on the routed top, with both corners timed on
# its extracted wires. The clock window is trimmed first
# (flow/top/trim.tcl); then a clock leaf whose pin slew misses is split, and
# setup, slew and hold are repaired. In this session an edited net has no
# extracted wire, so the timing read after the trim is optimistic where a
# chain delays a launching branch: setup is repaired with 10 ps of margin
# (run T14 read +5.5 ps here and -42.0 ps once routed). A second round on
# the trim's own extraction would avoid that, at about 90 min more of
# routing. Run T15a tried it: its trim round lost its route to the missing
# guides of the nets it made, and T15 is one round again.

source flow/top/trim.tcl
set block [ord::get_db_block]

# ============================================================================
# Clock pin slew
# ============================================================================

# Sign-off limits clock pin slew at TT (60 ps); this session times SS and
# FF, so a pin's slew here is its SS one. On the routed T14 layout a flop's
# clock pin slew at SS was 1.20 to 1.42 times its TT slew (23 pins over
# 40 ps at TT), and the three pins over the limit (61.1 ps at TT, 73.7 ps at
# SS) hung on one leaf, clkbuf_leaf_460_clk_core, a BUFx8 whose flops spread
# far along its net. A leaf with a flop over 66 ps at SS (55 ps at TT at the
# lowest ratio) is split: its farther half of flops moves to a copy of the
# leaf buffer at their centre, fed from the leaf's own input net, so that
# both halves keep the leaf's level in the tree.
set clock_slew_limit 66.0
set split_count 0

proc leaf_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  set leaf [leaf_driver $clock_iterm]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  dict lappend leaves [$leaf getName] $clock_iterm
}
dict for {leaf_name sinks} $leaves {
  set worst 0.0
  foreach iterm $sinks {
    set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= $clock_slew_limit} continue
  set leaf [$block findInst $leaf_name]
  lassign [$leaf getLocation] leaf_x leaf_y
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $iterm $x $y]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set input_net [[$leaf findITerm A] getNet]
  set name clkbuf_split_[incr split_count]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "repair: %s (%d flops, %.1f ps at SS) split, %d flops on %s" \
    $leaf_name [llength $sinks] $worst [llength $far] $name]
}
puts "repair: $split_count clock leaves split"

# ============================================================================
# Setup, slew and hold
# ============================================================================

# SLVT is kept for the 1.0 GHz revision: setup is repaired by sizing and
# buffering first. Only an endpoint that still misses after that may take
# SLVT cells, a few against the share's headroom (21.3% of 25% in run T13).
# Hold repair needs the HB delay cells, which the platform's *xp* bars.
set_cell_limits
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
if {[sta::worst_slack_cmd max] < 0.0} {
  puts "repair: setup still misses without SLVT, [timing_line]"
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_cell_limits
  repair_timing -setup -setup_margin 10 -repair_tns 100
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
set_cell_limits
