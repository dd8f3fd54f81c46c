# ============================================================================
# scan_stitch.tcl    Scan chains by location, one clock a chain
# ============================================================================

# scan_chains is set by the stage that sources this file: one entry a chain,
# {clock_port scan_in_port scan_out_port}. The flops of a clock are split
# among that clock's chains by location.
set block  [ord::get_db_block]
set report [expr {[info exists scan_report] ? $scan_report : ""}]

# ============================================================================
# Clock root of each scan flop
# ============================================================================

# Walks back through clock gates, buffers and inverters to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops_by_clock {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend flops_by_clock $root $inst
}
if {[llength $unclocked]} {
  error "scan_stitch: [llength $unclocked] scan flops reach no clock port, for example [lrange $unclocked 0 4]"
}

set chains_by_clock {}
foreach chain $scan_chains {
  dict lappend chains_by_clock [lindex $chain 0] $chain
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan_stitch: [llength $flops] scan flops on $clock, which has no chain"
  }
}

# ============================================================================
# Order by location
# ============================================================================

# Each clock's flops are cut into equal strips by x, one a chain, and each
# strip is walked in a serpentine of bands 5 um high.
set band [ord::microns_to_dbu 5.0]

proc location_x {inst} { lindex [$inst getLocation] 0 }

proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -command {apply {{a b} {
      set row [expr {[lindex $a 0] - [lindex $b 0]}]
      if {$row} { return $row }
      expr {[lindex $a 1] - [lindex $b 1]}
    }}} $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain that ends on a synchronizer's first stage would put that stage's
# output on a port, so the last flop is swapped with an earlier one.
proc is_first_stage {inst} {
  string match *meta_q* [$inst getName]
}

# ============================================================================
# Stitching
# ============================================================================

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the tie cell, and any buffer behind it, that held a scan output low
# before stitching.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL"} {
    # A tie that also holds other pins or ports stays
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] > 1} break
    set next NULL
    foreach iterm $iterms {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} $master]} {
        error "scan_stitch: $name is driven by [$inst getName] ($master), not by a tie"
      }
      if {[string match BUF* $master]} { set next [[$inst findITerm A] getNet] }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set lines {}
set total 0
dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set flops [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $flops_by_clock $clock]]
  set count [llength $chains]
  set size  [expr {([llength $flops] + $count - 1) / $count}]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] clock_port in_port out_port
    set strip [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set chain [serpentine $strip $band]

    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [is_first_stage [lindex $chain $last]]} { incr last -1 }
    if {$last != [llength $chain] - 1} {
      set moved [lindex $chain $last]
      set chain [concat [lreplace $chain $last $last] [list $moved]]
    }

    set previous [port_net $block $in_port]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    free_output $block $out_port
    [$block findBTerm $out_port] connect $previous

    lappend lines "chain $in_port $out_port clock $clock length [llength $chain]"
    foreach inst $chain { lappend lines "  [$inst getName]" }
    puts [format "scan_stitch: %-12s -> %-12s %-10s %6d flops" $in_port $out_port $clock [llength $chain]]
    incr total [llength $chain]
  }
}
puts "scan_stitch: $total flops in [llength $scan_chains] chains"

if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
}
