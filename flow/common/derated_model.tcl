# ============================================================================
# derated_model.tcl    Timing view whose check arcs carry the SDC's derates
# ============================================================================

# write_timing_model leaves the session's timing derates out: a slice view
# written with the 5% early and late derates of its SDC and one written with
# none are the same file, byte for byte (run S9, SS). A delay arc of the view
# gets the derates of the level that reads it, since they apply to every
# cell arc, but a setup or hold arc is a check and gets none. So the view's
# input checks missed the derates on the level's own data paths and capture
# clock paths: 32 ps of setup on mc_cmd_ready at SS, where flat timing of
# the top and slices read -7.0 ps against +29.4 ps on the views (run T15).
#
# This writes the view, then adds to each input's setup and hold constraint
# what the derates take from that input's worst path, rise and fall apart:
# the slack with the derates less the slack without, the derates' share of
# the input's own arrival (its reference pin's clock path) taken out.

namespace eval derated_model {
  # {rise {max {slack port_arrival} min {...}} fall {...}} of one input, in
  # ps as get_property gives them; an edge or side without a path is left
  # out.
  proc input_paths {port} {
    set found {}
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set start [lindex [get_property $end points] 0]
        dict set found $edge $side [list $slack [get_property $start arrival]]
      }
    }
    return $found
  }

  proc all_input_paths {ports} {
    set found {}
    foreach port $ports {
      dict set found [get_full_name $port] [input_paths $port]
    }
    return $found
  }

  # Constraint increase in ps of each {name edge side}
  proc increases {derated nominal} {
    set found {}
    dict for {name edges} $derated {
      dict for {edge sides} $edges {
        dict for {side values} $sides {
          if {![dict exists $nominal $name $edge $side]} {
            error "derated_model: $name has a $edge $side path only with the derates"
          }
          lassign $values slack_d arrival_d
          lassign [dict get $nominal $name $edge $side] slack_n arrival_n
          set own [expr {$side eq "max" ? $arrival_d - $arrival_n : $arrival_n - $arrival_d}]
          dict set found $name $edge $side [expr {$slack_n - $slack_d - $own}]
        }
      }
    }
    return $found
  }

  # Adds each increase to the scalar rise or fall constraint of the pin's
  # setup (max) or hold (min) arc. A check arc whose increase is unknown, or
  # a table where a scalar is expected, stops the view.
  proc rewrite {file increases} {
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel
    set pin ""
    set side ""
    set edge ""
    set changed 0
    set out {}
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set side ""
      } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
      } elseif {[regexp {timing_type : } $line]} {
        set side ""
      } elseif {$side ne "" && [regexp {(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
        if {$template ne "scalar"} { error "derated_model: $pin has a $template $edge constraint" }
      } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        if {![dict exists $increases $pin $edge $side]} {
          error "derated_model: no $edge $side path from $pin for its check arc"
        }
        set line [format "%s%.5f%s" $head [expr {$value + [dict get $increases $pin $edge $side]}] $tail]
        set edge ""
        incr changed
      }
      lappend out $line
    }
    set channel [open $file w]
    puts -nonewline $channel [join $out \n]
    close $channel
    return $changed
  }
}

# Writes the view to file and derates its input check arcs. Inputs that are
# clock sources have no check arc and are left out.
proc write_derated_timing_model {library cell file} {
  write_timing_model -library_name $library -cell_name $cell $file

  set clock_pins {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_pins [get_full_name $pin] }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_pins} { lappend inputs $port }
  }

  set derated [derated_model::all_input_paths $inputs]
  unset_timing_derate
  set nominal [derated_model::all_input_paths $inputs]
  set increases [derated_model::increases $derated $nominal]

  set largest 0.0
  set where ""
  dict for {name edges} $increases {
    dict for {edge sides} $edges {
      dict for {side value} $sides {
        if {$value > $largest} { set largest $value; set where "$name $edge $side" }
      }
    }
  }
  set changed [derated_model::rewrite $file $increases]
  puts [format "derated_model: %d check values raised, the largest by %.1f ps (%s)" $changed $largest $where]
  if {$changed == 0} { error "derated_model: no check arc in $file" }
}
