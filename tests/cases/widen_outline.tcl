# ============================================================================
# widen_outline.tcl    Slice and top grown wider than planned
# ============================================================================

# openroad -exit tests/cases/widen_outline.tcl writes
# build/crowfoot_slice/cases/widened.odb and build/crowfoot/cases/widened.odb,
# on which check_outline.tcl must fail the slice outline and utilization and
# the top outline. SLICE_SOURCE, TOP_SOURCE, SLICE_CASE and TOP_CASE name
# other databases.

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Die and core grow east by 200 sites in the slice and 10 slice grid steps at
# the top, with the cells left where they are.
foreach {source target grow} [list \
    [setting SLICE_SOURCE build/crowfoot_slice/3_place.odb] [setting SLICE_CASE build/crowfoot_slice/cases/widened.odb] 10.8 \
    [setting TOP_SOURCE   build/crowfoot/3_place.odb]       [setting TOP_CASE   build/crowfoot/cases/widened.odb]       4.32] {
  set db [odb::dbDatabase_create]
  odb::read_db $db $source
  set block [[$db getChip] getBlock]
  set delta [expr {round($grow * [$block getDbUnitsPerMicron])}]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  $block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $delta}] [$die yMax]]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $delta}] [$core yMax]]
  puts "widen_outline: [$block getName] $grow um wider"
  file mkdir [file dirname $target]
  odb::write_db $db $target
}
