# ============================================================================
# route.tcl    Detailed route of an ECO round's changed nets
# ============================================================================

# Environment: as eco/round.tcl, and ECO_REROUTE_PINS, pins whose nets lose
# their wires before the route (from an earlier attempt's DRT-1231).

source flow/common/setup.tcl

set output  $::env(ECO_OUT)
set stage   [file rootname [file tail $output]]
set reports [file dirname $output]/reports

proc elapsed {start} { expr {[clock seconds] - $start} }
set route_start [clock seconds]

read_db [file rootname $output]_placed.odb
read_corners {SS FF} [expr {[info exists ::env(SLICE_LIB_SS)] ? \
  [list SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)] : {}}]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_parasitics

set block [ord::get_db_block]

proc timing_line {} {
  format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# ============================================================================
# Nets without wires
# ============================================================================

# A pin of a net that kept its wires, next to a changed cell, can lose its
# access point (DRT-1231). Such a net is routed again with the changed ones.
# The names keep their escapes, so they are split on spaces, not as a list.
set reroute [expr {[info exists ::env(ECO_REROUTE_PINS)] ? $::env(ECO_REROUTE_PINS) : ""}]
foreach pin [split [string trim $reroute] " "] {
  if {$pin eq ""} continue
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} { error "eco: bad pin name $pin" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: [$net getName] loses its wires for $pin"
  }
}

# Every flop's scan enable net kept its wires in the first trials on the
# routed top, and the first pass still stopped on its pins (DRT-1231), twice
# in a row on different nets. Once without wires, such a net routed. So when
# anything is routed, the scan enable nets are routed again too: every one
# (ECO_ENABLE_REROUTE unset or "all"), or, with a distance in um, those with
# a scan enable pin that near a cell that eco/round.tcl added, resized or
# moved (the list that eco/round.tcl writes beside the placed database).
# Rerouting all 536 on the top cost a first pass of 10,586 violations and
# 55 min of repair passes (run T14). A pin that still stops the route is
# caught by eco/round.sh.
set changed_insts {}
set changed_file [file rootname $output]_changed.txt
if {![file exists $changed_file]} { error "eco: $changed_file is missing" }
set channel [open $changed_file]
foreach name [split [read -nonewline $channel] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: changed cell $name is not in the database" }
  lappend changed_insts $inst
}
close $channel
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unwired }
}
set enable_reroute [expr {[info exists ::env(ECO_ENABLE_REROUTE)] ? $::env(ECO_ENABLE_REROUTE) : "all"}]
if {$unwired} {
  if {$enable_reroute ne "all"} {
    if {![string is double -strict $enable_reroute] || $enable_reroute <= 0} {
      error "eco: ECO_ENABLE_REROUTE is neither all nor a distance: $enable_reroute"
    }
    set reach [ord::microns_to_dbu $enable_reroute]
    set near [dict create]
    foreach inst $changed_insts {
      lassign [$inst getLocation] x y
      dict lappend near [expr {$x / $reach}],[expr {$y / $reach}] [list $x $y]
    }
  }
  set enable_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SE" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      if {$enable_reroute eq "all"} { set hit 1; break }
      lassign [[$iterm getInst] getLocation] x y
      set col [expr {$x / $reach}]
      set row [expr {$y / $reach}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$col + $dx}],[expr {$row + $dy}]
          if {![dict exists $near $key]} continue
          foreach spot [dict get $near $key] {
            lassign $spot near_x near_y
            if {abs($x - $near_x) + abs($y - $near_y) <= $reach} { set hit 1 }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr enable_nets
    }
  }
  puts "eco: $enable_nets scan enable nets lose their wires ($enable_reroute)"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted $net
}
puts "eco: [llength $unrouted] nets without wires"

# ============================================================================
# Detailed route
# ============================================================================

# The changed nets got their guides in eco/round.tcl, which wrote them to
# a file beside the placed database. A net that only lost its wires here
# keeps the guides of the base route.
set guides [file rootname $output]_guides.txt
if {[llength $unrouted]} {
  if {![file exists $guides]} { error "eco: $guides is missing" }
  read_guides $guides
}

# The router skips a net without guides and reports nothing for it, so a
# net to route without guides stops the round here, before the route.
set unguided {}
foreach net $unrouted {
  if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets to route have no guides, first [lindex $unguided 0]"
}
set violations 0
if {[llength $unrouted]} {
  set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER)

  # The router's own schedule starts with three passes in which every net
  # without wires is routed. On a saved database each of them visits every
  # region of the die (10.6 min a pass on the slice on three threads), though
  # only the changed nets are routed. One such pass is run here, then passes
  # that repair only the regions with violations.
  set step [clock seconds]
  detailed_route -single_step_dr -output_drc $reports/$stage.drc.rpt -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set violations [detailed_route_num_drvs]
  puts "eco: changed nets routed in [elapsed $step] s, $violations violations"

  set repairs {
    7  0  8  8  32  8  0.95
    7 -1  8  8  32  8  0.95
    7 -2  8  8  32  8  0.95
    7 -3  8  8  32  8  0.95
    7 -4  8  8  32  8  0.95
    7 -5  8  8  32  8  0.95
    7 -6  8  8  32  8  0.95
    7  0  8 16  64 16  0.95
    7 -2  8 16  64 16  0.95
    7 -4  8 16  64 16  0.95
    7 -6  8 16  64 16  0.95
    9  0  8 32 128 32  0.9
    9 -3  8 32 128 32  0.9
    9 -6  8 32 128 32  0.9
  }
  foreach {size offset maze drc marker fixed decay} $repairs {
    if {$violations == 0} break
    drt::step_dr $size $offset $maze $drc $marker $fixed $decay 0 0
    set violations [detailed_route_num_drvs]
    puts "eco: repair pass ($size $offset), $violations violations"
  }
  drt::step_end
  puts "eco: detailed route took [elapsed $step] s, $violations violations"
} else {
  puts "eco: every net keeps its wires, so nothing is routed"
}

# The router skips a net without guides and reports nothing for it
set open_nets {}
foreach net $unrouted {
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} {
  error "eco: [llength $open_nets] nets left without wires, first [lindex $open_nets 0]"
}

# ============================================================================
# Supplies, extraction and save
# ============================================================================

global_connect
source flow/common/check_supplies.tcl

# Extraction drops the router's patch wires, so the database is written first
write_db $output
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $output].spef
foreach corner {SS FF} {
  read_spef -corner $corner [file rootname $output].spef
}
puts "eco: $stage extracted: [timing_line]"
puts "eco: $stage routed in [elapsed $route_start] s"
if {$violations > 0} {
  error "eco: $violations routing violations left, see $reports/$stage.drc.rpt"
}
