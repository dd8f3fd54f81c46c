# ============================================================================
# clock_insertion.tcl    Flat clk_core insertion, skew and clock slew
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

set out [flat_path FLAT_OUT build/flat/clocks]
set columns {sinks insert_ps earliest_ps skew_ps top_ps slices_ps slew_ps unclocked}

if {![info exists ::env(FLAT_CORNER)]} {
  set status [run_flat_sessions [file normalize [info script]] $out]
  set failed [write_flat_summary $out "clk_core insertion and skew over top and slice registers and macros (ps)" $columns $status]
  exit [expr {$failed ? 1 : 0}]
}

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set name   ${mode}_$corner

# Limits of the Crowfoot-RSP Specification, Section 7.4 Clock Tree. The
# variables override them only to test the check.
set insertion_limit [flat_setting CLOCK_INSERTION_LIMIT_PS 600]
set skew_limit      [flat_setting CLOCK_SKEW_LIMIT_PS      100]

proc pin_ps {pin property} {
  ps [sta::time_ui_sta [get_property $pin $property]]
}

if {[catch {
  set started [clock milliseconds]
  set inputs [open_flat_session $corner $mode]
  set loaded [clock milliseconds]
  set failures [flat_input_failures $inputs]

  set clock [get_clocks clk_core]
  set root  [[sta::top_instance] find_pin clk_core]
  set root_rise [expr {([pin_ps $root arrival_max_rise] + [pin_ps $root arrival_min_rise]) / 2}]

  # Sinks: register clock pins, and the macros' clock inputs, of which the
  # register file's wclk has no timing arc and so is no register pin.
  set sinks [all_registers -clock_pins]
  foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || [$cell name] ni $::flat_macros} continue
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[sta::pin_direction $pin] eq "input" && [sta::is_clock $pin] && $pin ni $sinks} {
        lappend sinks $pin
      }
    }
    $iterator finish
  }

  # Latency of the rising edge from the port, midway between the early and
  # late arrival so that the SDC's derates cancel. No source latency is set.
  # The delay of the port's driving cell falls on the port's net, so it stays
  # in every latency, as in the sign-off clock figures.
  set latencies {}
  set unclocked {}
  set unrisen   {}
  set other 0
  foreach pin $sinks {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$clock ni $clocks} {
      incr other
      continue
    }
    set early [pin_ps $pin arrival_min_rise]
    set late  [pin_ps $pin arrival_max_rise]
    if {$early eq "INF" || $late eq "INF"} {
      lappend unrisen [get_full_name $pin]
      continue
    }
    lappend latencies [list [expr {($early + $late) / 2 - $root_rise}] [flat_owner $pin] [get_full_name $pin] $late]
  }
  if {![llength $latencies]} {
    error "clk_core reaches no register"
  }
  set latencies [lsort -real -index 0 $latencies]
  set earliest [lindex $latencies 0 0]
  set latest   [lindex $latencies end 0]
  set skew     [expr {$latest - $earliest}]

  # Spread by level
  set levels [dict create]
  foreach entry $latencies {
    lassign $entry latency owner
    dict lappend levels $owner $latency
  }
  set lines [flat_input_lines $inputs $corner $mode]
  lappend lines [format "%-18s %.1f ps at the clk_core port, taken off every latency" "port arrival" $root_rise]
  lappend lines [format "%-18s %d on clk_core, %d on other clocks only, %d without a clock, %d without a rising edge" \
    sinks [llength $latencies] $other [llength $unclocked] [llength $unrisen]]
  lappend lines "" "Latency by level, rising edge, ps"
  lappend lines [format "  %-10s %7s %9s %9s %9s %9s" level sinks earliest mean latest spread]
  set top_latest    -
  set slices_latest -
  foreach owner [lsort -dictionary [dict keys $levels]] {
    set values [dict get $levels $owner]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "  %-10s %7d %9.1f %9.1f %9.1f %9.1f" $owner [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$owner eq "top"} {
      set top_latest [format %.1f $high]
    } elseif {$slices_latest eq "-" || $high > $slices_latest} {
      set slices_latest [format %.1f $high]
    }
  }
  lappend lines "" \
    [format "%-30s %9.1f ps   limit %s" "insertion, latest sink" $latest $insertion_limit] \
    [format "%-30s %9.1f ps" "insertion, earliest sink" $earliest] \
    [format "%-30s %9.1f ps   limit %s" "skew over all sinks" $skew $skew_limit]
  if {$latest > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %s" $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %s" $skew $skew_limit]
  }
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks without a clock, first [lindex $unclocked 0]"
  }
  if {[llength $unrisen]} {
    lappend failures "[llength $unrisen] sinks without a rising clock edge, first [lindex $unrisen 0]"
  }

  lappend lines "" "Latest sinks (latency ps, level, pin)"
  foreach entry [lrange [lreverse $latencies] 0 4] {
    lappend lines [format "  %9.1f  %-9s %s" {*}[lrange $entry 0 2]]
  }
  lappend lines "" "Earliest sinks"
  foreach entry [lrange $latencies 0 4] {
    lappend lines [format "  %9.1f  %-9s %s" {*}[lrange $entry 0 2]]
  }

  # Clock slew, against the SDC's clock-path transition limit where it sets one
  write_sdc -no_timestamp $out/$name.sdc
  set slew_limit ""
  set handle [open $out/$name.sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_max_transition\s+(?:-\S+\s+)*-clock_path\s+(?:-\S+\s+)*([0-9.eE+-]+)} $line -> value]} {
      set value [ps [sta::time_ui_sta $value]]
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  close $handle
  file delete $out/$name.sdc

  set slew_worst 0.0
  set slew_pin   -
  set over {}
  foreach instance [sta::network_leaf_instances] {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![sta::is_clock $pin]} continue
      set slew [pin_ps $pin slew_max]
      if {$slew eq "INF"} continue
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin   [get_full_name $pin]
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        lappend over [get_full_name $pin]
      }
    }
    $iterator finish
  }
  lappend lines "" [format "%-30s %9.1f ps   at %s" "clock slew, worst pin" $slew_worst $slew_pin]
  if {$slew_limit eq ""} {
    lappend lines "  The SDC sets no clock-path transition limit, so clock slew is reported only."
  } else {
    lappend lines [format "  limit %s ps from set_max_transition -clock_path, %d pins over" $slew_limit [llength $over]]
    if {[llength $over]} {
      lappend failures "[llength $over] clock pins over $slew_limit ps slew, worst $slew_worst at $slew_pin"
    }
  }

  set finished [clock milliseconds]
  lappend lines "" [format "load %.0f s, analysis %.0f s" \
    [expr {($loaded - $started) / 1000.0}] [expr {($finished - $loaded) / 1000.0}]]
  lappend lines "" [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]

  set handle [open $out/$name.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  write_flat_result $out $name [list [llength $latencies] [format %.1f $latest] [format %.1f $earliest] \
    [format %.1f $skew] $top_latest $slices_latest [format %.1f $slew_worst] \
    [llength [dict get $inputs unclocked]]] $failures
} message]} {
  puts "Error: $message\n$::errorInfo"
  write_flat_result $out $name [lrepeat [llength $columns] -] [list "cannot run: $message"]
  exit 2
}

exit [expr {[llength $failures] ? 1 : 0}]
