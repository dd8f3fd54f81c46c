# ============================================================================
# clock_tree.tcl    Clock tree with the SRAMs on the register tree
# ============================================================================

# The tree builder would put the SRAM clock pins on a macro tree of their own,
# clocked well before the flops. Their pins are taken off the clock before the
# tree is built. Each SRAM then gets a buffer of its own, driven from two
# levels above the nearest leaf buffer, so that it is clocked one buffer ahead
# of the flops and its inputs meet their 50 ps hold time with fewer hold
# buffers. A buffer keeps the SRAM pin load off the nets that feed the leaves.
set block [ord::get_db_block]

set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "clock_tree: [llength $sram_pins] SRAM clock pins taken off the clock"

# ============================================================================
# Tree
# ============================================================================

# The platform's clock wire estimate is for a narrow layer, and the tree is
# routed on M5 and below.
set_wire_rc -clock -layer M5

clock_tree_synthesis {*}$clock_tree_options
set_propagated_clock [all_clocks]

# ============================================================================
# SRAM clock buffers
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks} { lappend leaves $inst }
}
if {[llength $sram_pins] && ![llength $leaves]} {
  error "clock_tree: no leaf buffer found for the SRAM clock pins"
}

set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_nets   [dict create]
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  if {![dict exists $sram_nets [$inst getName]]} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # Two levels up: the leaf's input net, then that net's driver's input
    set source [[$best findITerm A] getNet]
    set upper  [driver_of $source]
    if {$upper ne "NULL" && [string match clkbuf* [$upper getName]]} {
      set source [[$upper findITerm A] getNet]
    }

    set name   [$inst getName]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$base]
    set net    [odb::dbNet_create $block clknet_sram_$base]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set sram_nets $name $net
    puts [format "clock_tree: %s clocked by clkbuf_sram_%s from %s" $name $base [$source getName]]
  }
  $iterm connect [dict get $sram_nets [$inst getName]]
}
