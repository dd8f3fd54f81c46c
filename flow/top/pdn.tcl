# ============================================================================
# pdn.tcl    Top power grid from M1 rails to the M9 bump straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails, M5 and M6 straps follow the slice grid in the spine and around the
# slices. M7 runs over everything and takes the slices' M6 straps. M8 and M9
# carry supply only and end at the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Stock via arrays break the deck's cut spacing on V6 and V8, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Slices
# ============================================================================

define_pdn_grid -name slices -voltage_domains CORE -macro -cells crowfoot_slice \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ============================================================================
# Bump feed points
# ============================================================================

# A feed point is put on every M9 strap of the bump's net, at three heights
# under the pad, so that the drop analysis sees the pad's width.
set die [[ord::get_db_block] getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
source flow/top/bumps.tcl
source flow/common/power_sources.tcl

set straps {}
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list \
        [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
}

set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump net x y
  set found 0
  foreach strap [dict get $straps $net] {
    lassign $strap left right bottom top
    set centre [expr {($left + $right) / 2}]
    if {abs($centre - $x) > $bump_size / 2} continue
    foreach offset {-6.0 0.0 6.0} {
      set point_y [expr {$y + $offset}]
      if {$point_y < $bottom || $point_y > $top} continue
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point_y]
      incr found
    }
  }
  if {!$found} {
    error "pdn: no M9 strap of $net under the bump at $x $y"
  }
}

# The committed copy under flow/top/ must follow a change of the die.
write_power_sources $::env(BUILD_DIR)/power_sources.toml flow/top/power_sources.toml \
  "Bump feed points of the top supply grid" \
  "Written by flow/top/pdn.tcl for a die of [format %.3f $die_width] x [format %.3f $die_height] um." \
  $sources
puts [format "pdn: %d bumps, %d VDD and %d VSS feed points in %s" [llength $bumps] \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] \
  $::env(BUILD_DIR)/power_sources.toml]

# ============================================================================
# Slice supply vias
# ============================================================================

# Each slice must be reached from M7 on both nets. check_power_grid would
# show the same, but takes minutes a net at this size.
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      lappend vias [list [$wire xMin] [$wire yMin]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "crowfoot_slice"} continue
    set box [$inst getBBox]
    set count 0
    foreach via $vias {
      lassign $via x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { incr count }
    }
    if {!$count} {
      error "pdn: [$inst getName] has no M6 to M7 via on $net_name"
    }
    puts "pdn: [$inst getName] $net_name $count M6 to M7 via arrays"
  }
}
