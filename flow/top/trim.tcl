# ============================================================================
# trim.tcl    Top clock trim on extracted wires
# ============================================================================

# Sourced by flow/top/repair.tcl in an ECO round on the routed top, with
# both corners timed on the extracted wires. Arrivals are the slow corner's
# late ones.

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF"} { error "repair: no clock arrival at [get_full_name $pin]" }
  return $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "repair: [$inst getName] has no clock input"
}

# A chain of delay buffers ahead of one clock input, each placed on the pin
proc add_delays {iterm number prefix} {
  global block delay_master count
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  set first ""
  for {set index 0} {$index < $number} {incr index} {
    set name ${prefix}_[incr count]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    if {$first eq ""} { set first $buffer }
    set net $output
  }
  $iterm connect $net
  return $first
}

# Delay of a chain from its first buffer's input to the pin it feeds. The
# extracted wire into the first buffer is the one the pin had, so the chain's
# own delay is what the pin gains.
proc chain_delay {first iterm} {
  set start [get_pins [$first getName]/A]
  set end   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {[arrival $end] - [arrival $start]}
}

# A BUFx4 ahead of a clock buffer, gate or slice pin adds 29 to 41 ps at SS
# on the routed top (run T13), so chains are planned in steps of 33 ps and
# one buffer is added where the chain still falls short by half a step.
set delay_step 33.0

proc delay_pin {iterm wanted prefix} {
  global delay_step
  set number [expr {max(1, int(round($wanted / $delay_step)))}]
  set first  [add_delays $iterm $number $prefix]
  set gained [chain_delay $first $iterm]
  if {$wanted - $gained > $delay_step / 2.0} {
    add_delays $iterm 1 $prefix
    set gained [chain_delay $first $iterm]
  }
  return $gained
}

# ============================================================================
# Clock tree below clk_core
# ============================================================================

set core_clock [get_clocks clk_core]
set flops  [dict create]
set parent [dict create]
set below  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {$core_clock ni [get_property $pin clocks]} continue
  dict set flops [$inst getName] [arrival $pin]
  set node [$inst getName]
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  while {$driver ne "NULL"} {
    dict lappend below [$driver getName] [$inst getName]
    dict set parent $node [$driver getName]
    set node [$driver getName]
    set driver [driver_of [[clock_input $driver] getNet]]
  }
}
set children [dict create]
dict for {node name} $parent { dict lappend children $name $node }
set roots {}
dict for {node name} $parent {
  if {![dict exists $parent $name] && $name ni $roots} { lappend roots $name }
}

set top_times [dict values $flops]
set latest [tcl::mathfunc::max {*}$top_times]
puts [format "repair: %d top flops on clk_core, %.1f to %.1f ps" [dict size $flops] \
  [tcl::mathfunc::min {*}$top_times] $latest]

# ============================================================================
# Window
# ============================================================================

# The window closes from below. The latest top flop stays where it is, and
# every top flop more than the window before it is delayed at the highest
# node of the tree whose flops all fit. The slices' clock pins are delayed
# so that their SRAM clocks and flops lie inside the same window. Every
# delay is planned on the extracted arrivals first, because an edited net
# loses its extracted wire in this session.
#
# The window is 85 ps on these late SS arrivals, which run about 10% wider
# than flat timing's (T13: 116.4 ps here, 104.8 ps flat for the top's
# flops; the skew over both levels was 106.5 ps against 100 ps). Run T14
# trimmed to 70 ps and delayed six third-level tree buffers as well; one of
# them launched the worst setup path, which lost 50 ps. At 85 ps only the
# earliest branches move: the return buffer and replay clock gates at
# 502.7 to 512.6 ps, one buffer each.
set window 85.0
set floor  [expr {$latest - $window}]

# A slice's SRAM clocks, its earliest sinks, come its view's
# min_clock_tree_path after its pin, and its latest flops the
# max_clock_tree_path. The pins are brought to the latest of them, and far
# enough that the SRAM clocks lie inside the window too, as long as the
# slices' latest flops stay within half a step of the latest top flop.
set file [open $::env(SLICE_LIB_SS)]
set view [read $file]
close $file
foreach {kind name} {min slice_early max slice_late} {
  if {![regexp "${kind}_clock_tree_path;.*?values\\(\"(\[-0-9.\]+)\"\\)" $view -> $name]} {
    error "repair: no ${kind}_clock_tree_path in $::env(SLICE_LIB_SS)"
  }
}
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crowfoot_slice"} {
    lappend slice_pins [$inst findITerm clk_core] [arrival [get_pins [$inst getName]/clk_core]]
  }
}
set slice_latest  [tcl::mathfunc::max {*}[dict values $slice_pins]]
set slice_floor   [expr {$floor - $slice_early}]
set slice_ceiling [expr {$latest - $slice_late + $delay_step / 2.0}]
set slice_target  [expr {max($slice_latest, $slice_floor)}]
puts [format "repair: slice clock pins %.1f to %.1f ps, their SRAM clocks inside the window from %.1f ps, their flops up to %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $slice_pins]] $slice_latest $slice_floor $slice_ceiling]
set plan {}
dict for {iterm time} $slice_pins {
  set wanted [expr {min($slice_target, $slice_ceiling) - $time}]
  set name [[$iterm getInst] getName]
  if {$wanted >= $delay_step / 2.0} {
    lappend plan [list $iterm $wanted clkdly_trim_$name [format "%s clock pin at %.1f ps" $name $time]]
  }
}

proc node_times {node} {
  global below flops
  set times {}
  foreach name [dict get $below $node] { lappend times [dict get $flops $name] }
  return $times
}

proc trim {node} {
  global below children floor latest block plan delay_step
  if {![dict exists $below $node]} return
  set times [node_times $node]
  set early [tcl::mathfunc::min {*}$times]
  set late  [tcl::mathfunc::max {*}$times]
  if {$early >= $floor} return
  set wanted [expr {$floor - $early}]
  set leaf 1
  foreach child [dict get $children $node] {
    if {[dict exists $below $child]} { set leaf 0 }
  }
  if {$late + $wanted > $latest && !$leaf} {
    foreach child [dict get $children $node] { trim $child }
    return
  }

  # A leaf whose flops spread wider than the window is delayed only as far
  # as its latest flop allows
  set wanted [expr {min($wanted, $latest - $late)}]
  if {$wanted < $delay_step / 2.0} return
  lappend plan [list [clock_input [$block findInst $node]] $wanted clkdly_trim \
    [format "%s (%d flops, %.1f to %.1f ps)" $node [llength $times] $early $late]]
}
foreach root $roots { trim $root }

foreach step $plan {
  lassign $step iterm wanted prefix label
  set gained [delay_pin $iterm $wanted $prefix]
  puts [format "repair: %s delayed %.1f ps for %.1f" $label $gained $wanted]
}
puts "repair: [llength $plan] clock pins delayed"

# ============================================================================
# Clock pin slew
# ============================================================================

# A flop more than 60 um from its leaf driver (the slice reset registers sit
# beside their slices) gets a buffer of its own beside it, fed from the net
# that feeds the leaf, so that it keeps the leaf's arrival.
set far_limit [ord::microns_to_dbu 60.0]
foreach name [dict keys $flops] {
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  set leaf [driver_of [$clock_iterm getNet]]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  if {$distance < $far_limit} continue
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_near_[incr count]]
  set near_net [odb::dbNet_create $block clkbuf_near_${count}_net]
  $near_net setSigType CLOCK
  [$buffer findITerm A] connect [[clock_input $leaf] getNet]
  [$buffer findITerm Y] connect $near_net
  $clock_iterm disconnect
  $clock_iterm connect $near_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "repair: $name, [ord::dbu_to_microns $distance] um from [$leaf getName], on a buffer of its own"
}
