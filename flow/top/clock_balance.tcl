# ============================================================================
# clock_balance.tcl    Clock gates and slice branches balanced
# ============================================================================

# The tree builder puts the clock gates at the leaves, beside the free flops,
# so the gated flops come a gate and a subtree (about 140 ps) later. Each gate
# is fed instead by a buffer of its own from the tree net higher up its branch
# whose arrival brings its flops nearest the free flops' mean. The buffer
# stands by that net's driver, so the upper net only takes one more input.
# Late leaves are lifted the same way. Every lifted branch is then judged
# again on the estimate with all lifts in place, and moved once more where it
# lies outside the top's window (Clock lifts below).
#
# The slices' clock pins are taken off the tree before it is built. They are
# fed by a trunk of their own from the clock pin, with a buffer every 100 um,
# and delay buffers at the slice end bring each pin to the top flops' mean
# arrival less the slice's internal latency.
# Needs clocks propagated, parasitics estimated, and slice_pins.
set block [ord::get_db_block]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} { error "clock_balance: no clock arrival at [get_full_name $pin]" }
  return $value
}

# Flop clock pins below a net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend sinks [get_pins [$inst getName]/CLK]
    } elseif {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ============================================================================
# Top flops
# ============================================================================

set gated_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach pin [clock_sinks [[$inst findITerm GCLK] getNet]] { dict set gated_pins [get_full_name $pin] 1 }
  }
}
set free  {}
set gated {}
foreach pin [clock_sinks [[$block findBTerm clk_core] getNet]] {
  lappend free [arrival $pin]
}
foreach name [dict keys $gated_pins] {
  lappend gated [arrival [get_pins $name]]
}
set flops  [concat $free $gated]
set target [mean $flops]
puts [format "clock_balance: %d free flops at %.1f ps, %d gated flops at %.1f ps, mean %.1f ps" \
  [llength $free] [mean $free] [llength $gated] [mean $gated] $target]

# ============================================================================
# Buffers
# ============================================================================

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set step          [ord::microns_to_dbu 100.0]
set count         0

proc add_buffer {master name input x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# ============================================================================
# Clock gates
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# A clock gate or leaf buffer is lifted onto a buffer of its own, driven
# from the tree net up its branch whose arrival brings its flops nearest the
# wanted time. The buffer stands by that net's driver. The tree drivers up
# the branch are kept as the candidates of the later judgement.
#
# The buffer and its wire are taken as 34 ps and 0.40 ps/um. The routed T21
# gave 34.1 ps and 0.44 ps/um for lifted leaves, where the earlier 35 ps and
# 0.25 ps/um left them 27.9 ps later than wanted on average.
proc lift_target {inst input_pin sinks wanted_mean} {
  global lift_candidates
  lassign [$inst getLocation] x y
  set clock_pin [get_pins [$inst getName]/$input_pin]
  set wanted    [expr {[arrival $clock_pin] - ([mean $sinks] - $wanted_mean)}]

  set best ""
  set drivers {}
  set net [[$inst findITerm $input_pin] getNet]
  for {set driver [driver_of $net]} {$driver ne "NULL" && [string match clkbuf* [$driver getName]]} \
      {set driver [driver_of $net]} {
    lassign [$driver getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set time  [arrival [get_pins [$driver getName]/Y]]
    set error [expr {abs($time + 34.0 + 0.40 * $distance - $wanted)}]
    lappend drivers $driver
    if {$best eq "" || $error < $best_error} {
      set best [list $net $driver_x $driver_y]
      set best_error $error
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set lift_candidates [$inst getName] $drivers
  return $best
}

proc lift {moves input_pin prefix} {
  global gate_master count lifted
  foreach move $moves {
    lassign $move inst net x y
    set iterm [$inst findITerm $input_pin]
    $iterm disconnect
    set name ${prefix}_[incr count]
    $iterm connect [add_buffer $gate_master $name $net $x $y]
    lappend lifted [list $inst $input_pin [[ord::get_db_block] findInst $name]]
  }
}

set lifted          {}
set lift_candidates [dict create]

set free_mean   [mean $free]
set gate_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set moves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach pin [clock_sinks [[$inst findITerm GCLK] getNet]] { lappend sinks [arrival $pin] }
  if {![llength $sinks]} continue
  set best [lift_target $inst CLK $sinks $free_mean]
  if {$best ne ""} { lappend moves [list $inst {*}$best] }
}
lift $moves CLK clkbuf_gate
estimate_parasitics -placement

set gated {}
foreach name [dict keys $gated_pins] { lappend gated [arrival [get_pins $name]] }
set free {}
foreach pin [clock_sinks [[$block findBTerm clk_core] getNet]] { lappend free [arrival $pin] }
set flops  [concat $free $gated]
set target [mean $flops]
puts [format "clock_balance: %d clock gates on buffers of their own, gated flops now at %.1f ps, mean %.1f ps" \
  [llength $moves] [mean $gated] $target]

# ============================================================================
# Late leaves
# ============================================================================

# Band of the top's flops around their mean. The slices' SRAM clocks come
# about 65 ps before their latest flops, so the skew over both levels runs
# from a slice's SRAMs to the top's latest flops.
set window_late 10.0

# Leaves in the crowded hub carry long nets and come up to 90 ps after the
# mean (run T11). A leaf later than the window's upper edge is lifted like a
# clock gate.
set free_pins [clock_sinks [[$block findBTerm clk_core] getNet]]
set moves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {![string match SDF* [[$sink getMaster] getName]]} continue
    lappend sinks [arrival [get_pins [$sink getName]/CLK]]
  }
  if {![llength $sinks] || [mean $sinks] <= $target + $window_late} continue
  set best [lift_target $inst A $sinks $target]
  if {$best ne "" && [lindex $best 0] ne [[$inst findITerm A] getNet]} {
    lappend moves [list $inst {*}$best]
  }
}
lift $moves A clkbuf_late
estimate_parasitics -placement
set late_moves [llength $moves]

# ============================================================================
# Clock lifts judged again
# ============================================================================

# Each lift was chosen on the arrivals before the other lifts, and every lift
# hung on a net slows its driver. On the routed T21 the lifted leaves came
# 16 ps after their wanted time on average and up to 48 ps, while the
# estimate with all lifts in place was within 8 ps of the routed branch (one
# sigma). Each lifted branch is therefore judged again on that estimate. One
# more than the band from the mean goes to the latest candidate driver that
# brings it no later than the band's upper edge, else to the earliest, and
# BUFx4 cells at its gate or leaf make up what it then lies early. A second
# pass adds delay cells only, since moves between drivers change the loads
# of the others.
proc branch_pins {inst input_pin} {
  if {$input_pin eq "CLK"} { return [clock_sinks [[$inst findITerm GCLK] getNet]] }
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[string match SDF* [[$sink getMaster] getName]]} { lappend pins [get_pins [$sink getName]/CLK] }
  }
  return $pins
}

proc top_mean {} {
  global block gated_pins
  set flops {}
  foreach pin [clock_sinks [[$block findBTerm clk_core] getNet]] { lappend flops [arrival $pin] }
  foreach name [dict keys $gated_pins] { lappend flops [arrival [get_pins $name]] }
  return [mean $flops]
}

set target [top_mean]
for {set pass 1} {$pass <= 2} {incr pass} {
  set plan {}
  foreach entry $lifted {
    lassign $entry inst input_pin buffer
    set times {}
    foreach pin [branch_pins $inst $input_pin] { lappend times [arrival $pin] }
    set now [mean $times]
    if {abs($now - $target) <= $window_late} continue

    # The part below the lift buffer's driver stays, the lift wire changes
    set current [driver_of [[$buffer findITerm A] getNet]]
    lassign [$inst getLocation] x y
    lassign [$current getLocation] current_x current_y
    set below        [expr {$now - [arrival [get_pins [$current getName]/Y]]}]
    set distance_now [ord::dbu_to_microns [expr {abs($current_x - $x) + abs($current_y - $y)}]]
    set drivers      [expr {$pass == 1 ? [dict get $lift_candidates [$inst getName]] : [list $current]}]
    set best     ""
    set earliest ""
    foreach driver $drivers {
      lassign [$driver getLocation] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set time [expr {[arrival [get_pins [$driver getName]/Y]] + $below + 0.40 * ($distance - $distance_now)}]
      if {$time <= $target + $window_late && ($best eq "" || $time > $best_time)} {
        set best      $driver
        set best_time $time
      }
      if {$earliest eq "" || $time < $earliest_time} {
        set earliest      $driver
        set earliest_time $time
      }
    }
    if {$best eq ""} {
      set best      $earliest
      set best_time $earliest_time
    }
    set pads [expr {max(0, int(round(($target - $best_time) / 26.0)))}]
    if {$best ne $current || $pads} { lappend plan [list $inst $input_pin $buffer $best $pads] }
  }

  set padded 0
  foreach move $plan {
    lassign $move inst input_pin buffer driver pads
    set iterm [$buffer findITerm A]
    $iterm disconnect
    $iterm connect [[$driver findITerm Y] getNet]
    lassign [$driver getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    set iterm [$inst findITerm $input_pin]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $pads} {incr index} {
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect [add_buffer $delay_master clkdly_lift_[incr count] $net $x $y]
      incr padded
    }
  }
  estimate_parasitics -placement
  puts [format "clock_balance: pass %d judged the lifts again, %d branches changed, %d delay buffers, mean now %.1f ps" \
    $pass [llength $plan] $padded [top_mean]]
}

set free {}
foreach pin $free_pins { lappend free [arrival $pin] }
set gated {}
foreach name [dict keys $gated_pins] { lappend gated [arrival [get_pins $name]] }
set flops  [concat $free $gated]
set target [mean $flops]
puts [format "clock_balance: %d late leaves lifted, top flops now %.1f to %.1f ps, mean %.1f ps" \
  $late_moves [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $target]

# ============================================================================
# Slice clock pins
# ============================================================================

# Buffers every step along an L-shaped run, upward first, the last at the end.
# A given count of buffers of a given master is spread evenly instead.
proc add_run {prefix input x0 y0 x1 y1 {master ""} {pieces 0}} {
  global step buffer_master count
  if {$master eq ""} { set master $buffer_master }
  set upward [expr {abs($y1 - $y0)}]
  set length [expr {$upward + abs($x1 - $x0)}]
  if {$pieces == 0} {
    set pieces [expr {max(1, int(ceil(double($length) / $step)))}]
  }
  set net $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set along [expr {double($length) * $piece / $pieces}]
    if {$along <= $upward} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $upward)}]
      set y $y1
    }
    set net [add_buffer $master ${prefix}_[incr count] $net $x $y]
  }
  return $net
}

# The trunk runs from the clock pin north through the channel between slices
# 1 and 2 to the lowest slice pin, and each slice's branch leaves it there.
set pins_y {}
foreach entry $slice_pins { lappend pins_y [lindex [[lindex $entry 0] getAvgXY] 2] }
set port     [$block findBTerm clk_core]
set port_box [$port getBBox]
set trunk_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y  [tcl::mathfunc::min {*}$pins_y]
set trunk    [add_buffer $buffer_master clkbuf_trunk_[incr count] [$port getNet] $trunk_x [$port_box yMax]]
set trunk    [add_run clkbuf_trunk $trunk $trunk_x [$port_box yMax] $trunk_x $trunk_y]

set ends {}
foreach entry $slice_pins {
  lassign $entry iterm internal
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set branch [add_run clkbuf_[$inst getName] $trunk $trunk_x $trunk_y $x $y]
  $iterm connect $branch
  lappend ends [list $iterm $internal $branch $x $y]
}
estimate_parasitics -placement

# The farthest slices cannot be reached as early as the wanted arrival. The
# top's own tree is then delayed at its root until it meets the latest slice,
# and the nearer slices are delayed at their ends to match.

set slice_flops {}
foreach end $ends {
  lassign $end iterm internal
  lappend slice_flops [expr {[arrival [get_pins [[$iterm getInst] getName]/clk_core]] + $internal}]
}
set late  [expr {[tcl::mathfunc::max {*}$slice_flops] - $target - $window_late}]
set extra [expr {int(round($late / 27.0))}]
if {$extra > 0} {
  set root_net [$port getNet]
  set root_pins {}
  foreach iterm [$root_net getITerms] {
    if {![string match clkbuf_trunk* [[$iterm getInst] getName]]} { lappend root_pins $iterm }
  }
  # The delay buffers are spread along the run from the clock pin to the
  # tree's root, so that none drives a long wire. Stacked at the pin, the
  # last one drove the 210 um to the root, whose input then read 405 ps of
  # slew at SS on global-route wires (run T19).
  set root_x 0
  set root_y 0
  foreach iterm $root_pins {
    lassign [$iterm getAvgXY] found x y
    set root_x [expr {$root_x + $x / [llength $root_pins]}]
    set root_y [expr {$root_y + $y / [llength $root_pins]}]
  }
  set net [add_run clkdly_root $root_net $trunk_x [$port_box yMax] $root_x $root_y $delay_master $extra]
  foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  set target [top_mean]
  puts [format "clock_balance: slices %.1f ps late, %d delay buffers at the root, top flops now at %.1f ps" \
    $late $extra $target]
}

# Delay buffers at the slice end, about 26 ps each at SS on estimated wires
# (run T11). The slices' latest flops are brought to the upper edge of the
# top's band, or up to one buffer after it, so that their SRAM clocks, about
# 65 ps earlier, lie inside the top's window. The first round stays short of
# that time, since a buffer too many cannot be taken back, and the second
# reaches it.
for {set round 0} {$round < 2} {incr round} {
  set next {}
  foreach end $ends {
    lassign $end iterm internal net x y
    set inst   [$iterm getInst]
    set pin    [get_pins [$inst getName]/clk_core]
    set wanted [expr {$target + $window_late - $internal}]
    set short  [expr {$wanted - [arrival $pin]}]
    set extra  [expr {$round ? int(ceil($short / 26.0)) : int(floor($short / 26.0))}]
    for {set index 0} {$index < $extra} {incr index} {
      $iterm disconnect
      set net [add_buffer $delay_master clkdly_[$inst getName]_[incr count] $net $x $y]
      $iterm connect $net
    }
    lappend next [list $iterm $internal $net $x $y]
  }
  set ends $next
  estimate_parasitics -placement
}

set target [top_mean]
set earliest {}
set latest   {}
foreach end $ends {
  lassign $end iterm internal
  set name [[$iterm getInst] getName]
  set time [arrival [get_pins $name/clk_core]]
  lappend earliest [expr {$time + $slice_early}]
  lappend latest   [expr {$time + $internal}]
  puts [format "clock_balance: %s pin at %.1f ps, its flops at about %.1f ps against %.1f ps" \
    $name $time [expr {$time + $internal}] [expr {$target + $window_late}]]
}
set top_flops {}
foreach pin [clock_sinks [[$block findBTerm clk_core] getNet]] { lappend top_flops [arrival $pin] }
foreach name [dict keys $gated_pins] { lappend top_flops [arrival [get_pins $name]] }
set earliest [tcl::mathfunc::min {*}$earliest {*}$top_flops]
set latest   [tcl::mathfunc::max {*}$latest {*}$top_flops]
puts [format "clock_balance: top flops %.1f to %.1f ps, both levels %.1f to %.1f ps, skew about %.1f ps" \
  [tcl::mathfunc::min {*}$top_flops] [tcl::mathfunc::max {*}$top_flops] $earliest $latest [expr {$latest - $earliest}]]
