# ============================================================================
# round.tcl    One timing ECO round on a routed database
# ============================================================================

# Environment: LEVEL, ECO_IN, ECO_SPEF, ECO_EDITS, ECO_OUT, FUNC_SDC,
# TOP_ROUTING_LAYER, and for the top SLICE_LIB_SS and SLICE_LIB_FF. The
# edited and placed database goes beside ECO_OUT for eco/route.tcl, and the
# reports go to ECO_OUT's folder.

source flow/common/setup.tcl

set level   $::env(LEVEL)
set output  $::env(ECO_OUT)
set stage   [file rootname [file tail $output]]
set reports [file dirname $output]/reports
file mkdir $reports

proc elapsed {start} { expr {[clock seconds] - $start} }
set round_start [clock seconds]

# ============================================================================
# Routed database and extracted wires
# ============================================================================

read_db $::env(ECO_IN)
read_corners {SS FF} [expr {[info exists ::env(SLICE_LIB_SS)] ? \
  [list SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)] : {}}]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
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
puts "eco: $stage before edits, $::env(ECO_SPEF): [timing_line]"

# ============================================================================
# Snapshot
# ============================================================================

# A net is routed again only if one of its pins changed: a new or lost pin,
# or a pin whose shapes moved. A threshold swap keeps the footprint and its
# pin shapes, so its nets keep their wires.
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box  [$iterm getBBox]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $pins
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [pin_signature $net]
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
puts "eco: [routed_nets] nets routed in $::env(ECO_IN)"

# ============================================================================
# Edits
# ============================================================================

# The incremental global router learns of a net only from a callback while
# it runs, so a net that the edits make before it starts gets no guides
# (the trim round on T13 left 39 such nets without wires). With
# ECO_EARLY_GRT set to 1 it starts before the edits; its callbacks then also
# see threshold swaps, whose nets lose their wires and are routed again.
# Rounds that only swap thresholds leave it unset.
set early_grt [expr {[info exists ::env(ECO_EARLY_GRT)] && $::env(ECO_EARLY_GRT) eq "1"}]
remove_fillers
if {$early_grt} {
  global_route -start_incremental
}
source $::env(ECO_EDITS)
puts "eco: $stage after edits: [timing_line]"

# ============================================================================
# Legalize the changed cells only
# ============================================================================

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $placed_before $name] ne $now} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
detailed_placement
foreach {inst status} $locked { $inst setPlacementStatus $status }
check_placement -verbose

# ============================================================================
# Nets to route again
# ============================================================================

set dirty {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pin_signature $net]} continue
  lappend dirty $net
}
foreach net $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $dirty] nets to route again, [routed_nets] nets keep their wires"

# The incremental global route drops the detailed wires of every net that
# its callbacks saw change, a threshold swap or a cell that did not move
# included. It is therefore started only now, and each net to route again
# is shown to it by taking one pin off the net and putting it back. It runs
# in this session, because a net made by the edits gets its guides only from
# a router that saw it made (run T14 left 140 such nets unrouted).
if {[llength $dirty] || $early_grt} {
  set step [clock seconds]
  if {!$early_grt} { global_route -start_incremental }
  foreach net $dirty {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
  puts "eco: incremental global route took [elapsed $step] s, [routed_nets] nets keep their wires"
}


# The incremental global route keeps its guides in memory only: the saved
# database holds the guides of the base route, and none for a net that the
# edits made (the trim round on T13 left 39 such nets without wires, and
# eco/route.tcl stopped on them). The guides are therefore written to a
# file that eco/route.tcl reads.
set guides [file rootname $::env(ECO_OUT)]_guides.txt
file delete -force $guides
if {[llength $dirty] || $early_grt} {
  write_guides $guides
  if {![file exists $guides]} { error "eco: $guides was not written" }
}

# ============================================================================
# Placed database for the router
# ============================================================================

# eco/route.tcl routes it in a session of its own. A detailed route that
# stops with an error leaves the session's database without wires, so a
# second attempt needs a fresh session.
# The cells that are new, resized or moved, for eco/route.tcl to find the
# scan enable nets beside them
set changed_file [file rootname $::env(ECO_OUT)]_changed.txt
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} continue
  lappend changed_names $name
}
set channel [open $changed_file w]
puts $channel [join $changed_names \n]
close $channel
puts "eco: [llength $changed_names] cells new, resized or moved"

set placed [file rootname $::env(ECO_OUT)]_placed.odb
write_db $placed
if {![file exists $placed]} { error "eco: $placed was not written" }
puts "eco: $stage edited and placed in [elapsed $round_start] s"
