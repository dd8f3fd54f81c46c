# ============================================================================
# power_sources.tcl    Slice feed points under the top's M7 straps
# ============================================================================

source flow/common/setup.tcl
source flow/common/power_sources.tcl

set build $::env(BUILD_DIR)
read_db $build/6_final.odb

# The top feeds each slice from its M7 straps, 0.544 um wide at a 5.4 um
# pitch, VDD 2.0 um and VSS 4.7 um into each period. Every M6 strap of a net
# is fed where an M7 strap of that net crosses it. The slice is taken with
# its origin on a strap period, since the copies sit at other offsets.
set pitch   5.4
set offsets {VDD 2.272 VSS 4.972}

set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set offset [dict get $offsets $net_name]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set left   [ord::dbu_to_microns [$wire xMin]]
      set right  [ord::dbu_to_microns [$wire xMax]]
      set centre [expr {([ord::dbu_to_microns [$wire yMin]] + [ord::dbu_to_microns [$wire yMax]]) / 2}]
      for {set x $offset} {$x <= $right} {set x [expr {$x + $pitch}]} {
        if {$x < $left} continue
        dict lappend sources $net_name [format {["M6", %.3f, %.3f]} $x $centre]
      }
    }
  }
  if {![llength [dict get $sources $net_name]]} {
    error "power sources: no M6 strap of $net_name"
  }
}

write_power_sources $build/power_sources.toml flow/slice/power_sources.toml \
  "Slice feed points under the top's M7 straps" \
  "Written by flow/slice/power_sources.tcl from the routed slice." \
  $sources
puts [format "power sources: %d VDD and %d VSS feed points" \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
