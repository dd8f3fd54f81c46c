# ============================================================================
# check_vt_share.tcl    SLVT share of the cells at each level
# ============================================================================

# openroad -exit flow/common/check_vt_share.tcl
# SLICE_DB and TOP_DB name other databases than build/*/6_final.odb.

source flow/common/setup.tcl

set slice_db [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/crowfoot_slice_window/6_final.odb"}]
set top_db   [expr {[info exists ::env(TOP_DB)]   ? $::env(TOP_DB)   : "build/crowfoot/6_final.odb"}]

set failed 0

proc result {ok level detail} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%s  %-14s slvt-share  %s" [expr {$ok ? "PASS" : "FAIL"}] $level $detail]
}

# ============================================================================
# Limit
# ============================================================================

# The bar is read from the specification's timing budgets, so the check
# follows any change there.
set limit ""
if {![catch {open doc/plan.rst} channel]} {
  regexp {SLVT\s+at\s+most\s+(\d+(?:\.\d+)?)%\s+of\s+the\s+cells} [regsub -all {\s+} [read $channel] " "] -> limit
  close $channel
}

# ============================================================================
# Count
# ============================================================================

# Counted are the standard cells of the level itself: every instance except
# macros and slices (block masters) and the physical-only cells of setup.tcl
# (end caps, well taps, fillers and decaps). Tie cells count. A counted cell
# whose name ends in none of _R, _L and _SL fails the check.
proc check_level {level file} {
  global limit
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file}] || [$db getChip] eq "NULL"} {
    result 0 $level "cannot read $file"
    return
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    result 0 $level "$file holds [$block getName]"
    return
  }

  set counts  [dict create R 0 L 0 SL 0]
  set skipped 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $inst]} {
      incr skipped
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      lappend unknown [$master getName]
    }
  }

  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {!$total || [llength $unknown]} {
    result 0 $level "$total cells with a known threshold, [llength $unknown] without ([lrange [lsort -unique $unknown] 0 2])"
    return
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  result [expr {$share <= $limit}] $level [format \
    "%.2f %% SLVT (limit %s %%): %d SLVT, %d LVT, %d RVT of %d cells, %d macros and physical-only cells left out, %s" \
    $share $limit [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $skipped $file]
}

# ============================================================================
# Run
# ============================================================================

if {$limit eq ""} {
  result 0 all "no SLVT limit found in the specification"
} else {
  check_level crowfoot_slice $slice_db
  check_level crowfoot $top_db
}

exit [expr {$failed ? 1 : 0}]
