# ============================================================================
# flat_timing.tcl    Flat setup and hold across top and slices
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

set out [flat_path FLAT_OUT build/flat/timing]
set columns {setup_ps hold_ps top>slice_s top>slice_h slice>top_s slice>top_h slice_s slice_h unclocked}

if {![info exists ::env(FLAT_CORNER)]} {
  set status [run_flat_sessions [file normalize [info script]] $out]
  set failed [write_flat_summary $out "Flat timing of crowfoot with eight crowfoot_slice copies (slack in ps)" $columns $status]
  exit [expr {$failed ? 1 : 0}]
}

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set name   ${mode}_$corner
set worst_count [flat_setting FLAT_PATH_COUNT 5]

# ============================================================================
# Path summaries
# ============================================================================

proc path_line {end} {
  set start [get_property $end startpoint]
  format "%9s  %-8s %-9s > %-9s %s > %s" [ps [$end slack]] [$end check_role] \
    [flat_owner $start] [flat_owner [$end pin]] [get_full_name $start] [get_full_name [$end pin]]
}

# Worst paths of a group, across path groups, worst first, as report lines.
# The timer frees its path ends at the next search, so they are read here.
proc worst_paths {side count args} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  set found {}
  foreach end $ends {
    lappend found [list [$end slack] [path_line $end]]
  }
  lrange [lsort -real -index 0 $found] 0 $count-1
}

proc worst_slack {paths} {
  if {![llength $paths]} {
    return INF
  }
  ps [lindex $paths 0 0]
}

if {[catch {
  set started [clock milliseconds]
  set inputs [open_flat_session $corner $mode]
  set loaded [clock milliseconds]

  # Registers by level
  set top_registers   {}
  set slice_registers {}
  foreach register [all_registers] {
    if {[$register parent] eq [sta::top_instance]} {
      lappend top_registers $register
    } else {
      lappend slice_registers $register
    }
  }

  # Whole design
  set lines [flat_input_lines $inputs $corner $mode]
  lappend lines [format "%-18s %d top, %d in slices (macros included)" registers \
    [llength $top_registers] [llength $slice_registers]]
  lappend lines ""
  set failures [flat_input_failures $inputs]
  set values {}
  set sections {}

  foreach {side word} {max setup min hold} {
    set ends [worst_paths $side $worst_count]
    set slack [ps [sta::worst_slack_cmd $side]]
    lappend values $slack
    dict set sections "whole design, $word" $ends
    if {$slack ne "INF" && $slack < 0} {
      lappend failures "$word $slack ps"
    }
    lappend lines [format "%-30s %9s ps   total negative %s ps" "worst $word slack" $slack \
      [ps [sta::total_negative_slack_cmd $side]]]
  }

  # Paths between the levels and inside the slices
  foreach {label from to} [list "top to slice" $top_registers $slice_registers \
                                "slice to top" $slice_registers $top_registers \
                                "inside slices" $slice_registers $slice_registers] {
    foreach {side word} {max setup min hold} {
      set ends [worst_paths $side $worst_count -from $from -to $to]
      set slack [worst_slack $ends]
      lappend values $slack
      dict set sections "$label, $word" $ends
      if {$slack ne "INF" && $slack < 0} {
        lappend failures "$label $word $slack ps"
      }
      lappend lines [format "%-30s %9s ps" "$label, $word" $slack]
    }
  }
  lappend values [llength [dict get $inputs unclocked]]

  foreach {title ends} $sections {
    lappend lines "" "Worst paths, $title (slack ps, check, levels, startpoint > endpoint)"
    if {![llength $ends]} {
      lappend lines "  none"
    }
    foreach path $ends {
      lappend lines "  [lindex $path 1]"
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
  write_flat_result $out $name $values $failures
} message]} {
  puts "Error: $message\n$::errorInfo"
  write_flat_result $out $name [lrepeat [llength $columns] -] [list "cannot run: $message"]
  exit 2
}

exit [expr {[llength $failures] ? 1 : 0}]
