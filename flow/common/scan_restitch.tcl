# ============================================================================
# scan_restitch.tcl    Scan chains reordered by clock leaf after the tree
# ============================================================================

# Chains stitched by location cross from one clock leaf to the next at almost
# every flop, and each crossing can need hold buffers on SI. After the tree
# each chain keeps its flops and ports, but visits them leaf by leaf: leaves
# in a serpentine of their centres, flops of a leaf in a serpentine of their
# own. scan_report_in names the placement's chain report, scan_report the new
# one.
set block [ord::get_db_block]

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

# Serpentine over {x y item} entries in bands of the given height
proc serpentine_order {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -command {apply {{a b} {
      set row [expr {[lindex $a 0] - [lindex $b 0]}]
      if {$row} { return $row }
      expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
    }}} $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Drops buffers that no longer drive anything, back to the first live net
proc drop_dead_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# ============================================================================
# Chains of the placement
# ============================================================================

set chains {}
set channel [open $scan_report_in]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\S+) (\S+) clock (\S+) length (\d+)$} $line -> in_port out_port clock length]} {
    lappend chains [list $in_port $out_port $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan_restitch: no flop $name" }
    lset chains end 3 [concat [lindex $chains end 3] [list $inst]]
  } elseif {$line ne ""} {
    error "scan_restitch: cannot read '$line' in $scan_report_in"
  }
}
close $channel
if {![llength $chains]} { error "scan_restitch: no chain in $scan_report_in" }

# ============================================================================
# Reorder and reconnect
# ============================================================================

set band_leaf [ord::microns_to_dbu 20.0]
set band_flop [ord::microns_to_dbu 5.0]
set lines {}
set crossings_before 0
set crossings_after  0
foreach chain $chains {
  lassign $chain in_port out_port clock flops

  # The head net feeds the first SI and stays where it is
  set first [lindex $flops 0]
  set last  [lindex $flops end]
  set head  [[$first findITerm SI] getNet]
  # The cut is found by walking back from the port through buffers that
  # serve only the way to the port. Repair can share a buffer between the
  # last flop's functional loads and the port, and moving that buffer's
  # input to the new chain end would take the functional loads with it.
  set port_bterm [$block findBTerm $out_port]
  set last_qn    [[$last findITerm QN] getNet]
  set cut        $port_bterm
  set net        [$port_bterm getNet]
  set shared     0
  for {set depth 0} {$depth < 40 && $net ne $last_qn} {incr depth} {
    set driver NULL
    set loads  [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_restitch: cannot find the path from [$last getName] to $out_port"
    }
    if {$loads > 1} { set shared 1 }
    if {!$shared} { set cut [$driver findITerm A] }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $last_qn} {
    error "scan_restitch: cannot find the path from [$last getName] to $out_port"
  }

  # Leaves in a serpentine of their centres
  set groups [dict create]
  set previous_leaf ""
  foreach inst $flops {
    set leaf [leaf_of $inst]
    if {$leaf ne $previous_leaf} { incr crossings_before }
    set previous_leaf $leaf
    dict lappend groups $leaf $inst
  }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }
  set order {}
  foreach leaf [serpentine_order $centres $band_leaf] {
    set entries {}
    foreach inst [dict get $groups $leaf] {
      lassign [$inst getLocation] x y
      lappend entries [list $x $y $inst]
    }
    lappend order {*}[serpentine_order $entries $band_flop]
  }
  incr crossings_after [dict size $groups]

  # The chain must not end on a synchronizer's first stage
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *meta_q* [[lindex $order $end] getName]]} { incr end -1 }
  if {$end != [llength $order] - 1} {
    set moved [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $moved]]
  }

  # Old SI nets lose their loads, and buffers left on them are dropped
  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  $cut disconnect

  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $cut connect $previous
  foreach net $old_nets {
    if {$net ne $head} { drop_dead_buffers $net }
  }

  lappend lines "chain $in_port $out_port clock $clock length [llength $order]"
  foreach inst $order { lappend lines "  [$inst getName]" }
  puts [format "scan_restitch: %-12s %6d flops on %5d clock leaves" $in_port [llength $order] [dict size $groups]]
}
puts "scan_restitch: leaf changes along the chains from $crossings_before to $crossings_after"

set channel [open $scan_report w]
puts $channel [join $lines \n]
close $channel
