# ============================================================================
# check_outline.tcl    Slice utilization and die outlines of both levels
# ============================================================================

# openroad -exit flow/common/check_outline.tcl
# SLICE_DB and TOP_DB name other databases than build/*/6_final.odb.

source flow/common/setup.tcl

set slice_db [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/crowfoot_slice_window/6_final.odb"}]
set top_db   [expr {[info exists ::env(TOP_DB)]   ? $::env(TOP_DB)   : "build/crowfoot/6_final.odb"}]

set failed 0

proc result {ok level check detail} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%s  %-14s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $check $detail]
}

proc um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc open_level {level file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file}] || [$db getChip] eq "NULL"} {
    result 0 $level read "cannot read $file"
    return NULL
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    result 0 $level read "$file holds [$block getName]"
    return NULL
  }
  return $block
}

# ============================================================================
# Planned figures
# ============================================================================

# The outline table of the specification and its utilization target. A
# figure that cannot be found stops the check.
set channel [open doc/plan.rst]
set plan [regsub -all {\s+} [read $channel] " "]
close $channel

set number {(\d+(?:\.\d+)?)}
if {![regexp "Die $number x $number um" $plan -> plan_die_width plan_die_height] ||
    ![regexp "Slice $number x $number um, a $number x $number um core inside margins of $number um" $plan -> \
        plan_slice_width plan_slice_height plan_core_width plan_core_height plan_margin] ||
    ![regexp "each slice core is sized for $number%" $plan -> plan_utilization]} {
  result 0 all plan "outline or utilization not found in the specification"
  exit 1
}

# The top's rows snap the slices to a grid of their own.
set channel [open flow/top/floorplan.tcl]
if {![regexp -line {^\s*set\s+slice_grid\s+([\d.]+)} [read $channel] -> slice_grid]} {
  result 0 all plan "no slice_grid in flow/top/floorplan.tcl"
  exit 1
}
close $channel

# Standard cells, taps and macros over the core, as the specification
# defines it. The core was sized for the target at placement. Hold buffers at
# the macro inputs (about five on each) and the clock tree add about 1.5% of
# the core after that, so the final figure may stand up to 2 points off the
# target before the core is taken to be sized on the wrong cells.
set utilization_band 2.0

# ============================================================================
# Slice
# ============================================================================

# Each planned figure is rounded to the placement grid by the floorplan, so
# it must lie within less than one site (x) or one row (y) of the plan.
proc check_slice {block} {
  global plan_slice_width plan_slice_height plan_core_width plan_core_height plan_margin
  global plan_utilization utilization_band
  set level crowfoot_slice
  set site [[lindex [$block getRows] 0] getSite]
  set step_x [expr {[um $block [$site getWidth]] - [um $block 1]}]
  set step_y [expr {[um $block [$site getHeight]] - [um $block 1]}]
  set die  [$block getDieArea]
  set core [$block getCoreArea]

  set items [list \
    "die width"     [um $block [$die dx]]                           $plan_slice_width  $step_x \
    "die height"    [um $block [$die dy]]                           $plan_slice_height $step_y \
    "core width"    [um $block [$core dx]]                          $plan_core_width   $step_x \
    "core height"   [um $block [$core dy]]                          $plan_core_height  $step_y \
    "west margin"   [um $block [expr {[$core xMin] - [$die xMin]}]] $plan_margin       $step_x \
    "east margin"   [um $block [expr {[$die xMax] - [$core xMax]}]] $plan_margin       $step_x \
    "south margin"  [um $block [expr {[$core yMin] - [$die yMin]}]] $plan_margin       $step_y \
    "north margin"  [um $block [expr {[$die yMax] - [$core yMax]}]] $plan_margin       $step_y]
  set wrong {}
  foreach {name measured planned tolerance} $items {
    if {abs($measured - $planned) > $tolerance} {
      lappend wrong [format "%s %.3f against %s" $name $measured $planned]
    }
  }
  set origin [expr {[$die xMin] == 0 && [$die yMin] == 0}]
  if {!$origin} { lappend wrong "die not at the origin" }
  result [expr {![llength $wrong]}] $level outline [format \
    "die %.3f x %.3f um, core %.3f x %.3f um, margins %.3f %.3f %.3f %.3f um (W E S N), plan %s x %s, %s x %s, %s, %s" \
    [um $block [$die dx]] [um $block [$die dy]] [um $block [$core dx]] [um $block [$core dy]] \
    [lindex $items 17] [lindex $items 21] [lindex $items 25] [lindex $items 29] \
    $plan_slice_width $plan_slice_height $plan_core_width $plan_core_height $plan_margin \
    [expr {[llength $wrong] ? [join $wrong ", "] : "all within one site or row"}]]

  # Utilization
  set cells  0.0
  set taps   0.0
  set macros 0.0
  set fill   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fill
    } elseif {[is_physical_only $inst]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area   [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  result [expr {$macros > 0 && abs($utilization - $plan_utilization) <= $utilization_band}] $level utilization [format \
    "%.2f %% (target %s +/- %.1f): cells %.1f, taps %.1f, macros %.1f over a core of %.1f um2, %d fillers and decaps left out" \
    $utilization $plan_utilization $utilization_band $cells $taps $macros $core_area $fill]

  # Macros standing past the core edge are noted, not judged.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set over [expr {max([$core xMin] - [$box xMin], [$box xMax] - [$core xMax], \
                        [$core yMin] - [$box yMin], [$box yMax] - [$core yMax])}]
    if {$over > 0} {
      puts [format "note: %s %s stands %.3f um past the core edge" $level [$inst getName] [um $block $over]]
    }
  }
}

# ============================================================================
# Top
# ============================================================================

# The planned die follows from the planned slice. The floorplan builds it
# from the real slice instead, rounds the stacked heights up to the row three
# times and the doubled height up to the slice grid. The height may therefore
# differ from the plan by twice the slice's own height error plus three rows,
# and the width by twice that plus one grid step.
proc check_top {block} {
  global plan_die_width plan_die_height plan_slice_height slice_grid
  set level crowfoot
  set slice [[$block getDataBase] findMaster crowfoot_slice]
  if {$slice eq "NULL"} {
    result 0 $level outline "no crowfoot_slice master in the database"
    return
  }
  set row    [um $block [[[lindex [$block getRows] 0] getSite] getHeight]]
  set die    [$block getDieArea]
  set width  [um $block [$die dx]]
  set height [um $block [$die dy]]
  set slice_error  [expr {abs([um $block [$slice getHeight]] - $plan_slice_height)}]
  set height_allow [expr {2 * $slice_error + 3 * $row}]
  set width_allow  [expr {2 * $height_allow + $slice_grid}]

  set wrong {}
  if {abs($height - $plan_die_height) > $height_allow} { lappend wrong "height" }
  if {abs($width - $plan_die_width) > $width_allow}    { lappend wrong "width" }
  if {abs($width - 2 * $height) > $slice_grid}         { lappend wrong "not 2:1" }
  if {[$die xMin] != 0 || [$die yMin] != 0}            { lappend wrong "die not at the origin" }
  result [expr {![llength $wrong]}] $level outline [format \
    "die %.3f x %.3f um against %s x %s (allowed %.3f x %.3f), width - 2 x height %.3f um (allowed %s)%s" \
    $width $height $plan_die_width $plan_die_height $width_allow $height_allow \
    [expr {$width - 2 * $height}] $slice_grid [expr {[llength $wrong] ? ", off: [join $wrong {, }]" : ""}]]
}

# ============================================================================
# Run
# ============================================================================

foreach {level file} [list crowfoot_slice $slice_db crowfoot $top_db] {
  set block [open_level $level $file]
  if {$block eq "NULL"} continue
  puts "$level: $file"
  if {[catch {check_[expr {$level eq "crowfoot" ? "top" : "slice"}] $block} message]} {
    result 0 $level checks "stopped: $message"
  }
}

exit [expr {$failed ? 1 : 0}]
