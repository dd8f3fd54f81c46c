# ============================================================================
# views.tcl    Hand-off LEF, Liberty or SDC of a routed level
# ============================================================================

source flow/common/setup.tcl

set level    $::env(LEVEL)
set database $::env(DATABASE)
set views    $::env(VIEWS_DIR)
set view     $::env(VIEW)
file mkdir $views

read_db $database/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# ============================================================================
# Timing session of one corner
# ============================================================================

set corner $::env(CORNER)
read_corner $corner
foreach file [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
  read_liberty $file
}
set ::clock_tree_built 1

# write_timing_model adds a port's driving cell to every arc from it, the
# clock's included, so the drivers are dropped while the SDC is read for the
# Liberty view. The hand-off SDC keeps them.
if {$view eq "lib"} {
  rename set_driving_cell project_set_driving_cell
  proc set_driving_cell {args} {}
}

# The SPEF is read again after the SDC, because a load set before it stays
# in the net model and would be counted twice on every output arc.
read_spef $database/6_final.spef
read_sdc $::env(SDC)
read_spef $database/6_final.spef

# ============================================================================
# Liberty
# ============================================================================

if {$view eq "lib"} {
  # Clock ports are given the slew that the clock has where the level is
  # placed, since an ideal edge makes every clocked arc a few ps short.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set_input_transition $::env(CLOCK_SLEW) [get_ports $clock_ports]
  # The check arcs carry the level's own derates, which write_timing_model
  # leaves out (flow/common/derated_model.tcl).
  source flow/common/derated_model.tcl
  write_derated_timing_model ${level}_$corner $level $views/${level}_$corner.lib
  exit
}

# ============================================================================
# SDC
# ============================================================================

# The project's port budgets count from a register clock pin
# (-reference_pin). Each is resolved here into a number against the ideal
# clock edge, with the late arrival at that pin for -max and the early one
# for -min, which is how the timer reads the reference pin.
proc pin_latency {pin_name clock side} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "views: reference pin $pin_name not found"
  }
  set edge_time [[sta::find_clock $clock] time rise]
  set latency ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock]
        || $path_clock ne $clock} {
      continue
    }
    set time [expr {[$path arrival] - $edge_time}]
    if {$latency eq "" || ($side eq "max" ? $time > $latency : $time < $latency)} {
      set latency $time
    }
  }
  $paths finish
  if {$latency eq ""} {
    error "views: no $clock arrival at $pin_name"
  }
  return [sta::time_sta_ui $latency]
}

proc resolve_port_delay {line} {
  set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] .*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  if {![regexp $pattern $line -> command direction delay middle clock pin ports]} {
    return $line
  }
  if {[string match "*-clock_fall*" $middle]} {
    error "views: falling-edge budget with a reference pin: $line"
  }
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side *" $middle]} { lappend sides $side }
  }
  set resolved {}
  foreach side [expr {[llength $sides] ? $sides : {min max}}] {
    set latency [pin_latency $pin $clock $side]
    set value [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
    set words $middle
    if {![llength $sides]} {
      set words "$middle-$side "
    }
    lappend resolved [format "%s %.4f %s%s" $command $value $words $ports]
  }
  return [join $resolved "\n"]
}

set mode   $::env(MODE)
set output $views/$level.$mode.$corner.sdc
sta::find_timing
write_sdc -no_timestamp $output.raw

# Units of the session, stated so that a reader on other units is warned
set prefixes {-15 f -12 p -9 n -6 u -3 m 0 {}}
set units set_units
foreach {quantity suffix} {time s capacitance F} {
  set exponent [expr {round(log10([sta::unit_scale $quantity]))}]
  append units " -$quantity [dict get $prefixes $exponent]$suffix"
}

# The file is checked before it takes its name, so that a failed session
# leaves no view behind.
set source [open $output.raw]
set target [open $output.part w]
puts $target "# $level, $mode mode, $corner corner, routed database"
puts $target "# Port delays count from the ideal clock edge and hold the clock"
puts $target "# arrival at the project's reference registers for this corner."
while {[gets $source line] >= 0} {
  puts $target [resolve_port_delay $line]
  if {[string match "current_design *" $line]} {
    puts $target $units
  }
}
close $source
close $target
file delete $output.raw

set handle [open $output.part]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*source\s|-reference_pin|\[expr} $line]} {
    close $handle
    file delete $output.part
    error "views: $output is not self-contained: $line"
  }
}
close $handle
file rename -force $output.part $output
