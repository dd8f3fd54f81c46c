# ============================================================================
# flat_session.tcl    Flat top and slices in one OpenSTA session
# ============================================================================

set flat_root    [file normalize [file join [file dirname [info script]] .. ..]]
set flat_slices  {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set flat_macros  {fakeram_256x128 fakeregfile_64x64}

suppress_msg 1212

# ============================================================================
# Settings
# ============================================================================

proc flat_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat_path {name default} {
  file normalize [file join $::flat_root [flat_setting $name $default]]
}

proc ps {seconds} {
  if {$seconds eq "INF" || abs($seconds) > 1.0} {
    return INF
  }
  format %.1f [expr {$seconds * 1e12}]
}

# ============================================================================
# Inputs of one corner and mode
# ============================================================================

# FLAT_TOP_PARASITICS or FLAT_SLICE_PARASITICS set to "none" leaves the
# parasitics out, which is only for netlists before extraction. Such a run
# reports its figures and fails.
proc flat_inputs {corner mode} {
  global flat_slices
  set inputs [dict create]
  dict set inputs top_netlist   [flat_path FLAT_TOP_NETLIST   build/signoff/crowfoot/layout/final.v]
  dict set inputs slice_netlist [flat_path FLAT_SLICE_NETLIST build/signoff/crowfoot_slice/layout/final.v]
  dict set inputs sdc           [flat_path FLAT_SDC_$mode     constraints/crowfoot.$mode.sdc]

  set top_folder   [flat_setting FLAT_TOP_PARASITICS   build/signoff/crowfoot/parasitics]
  set slice_folder [flat_setting FLAT_SLICE_PARASITICS build/signoff/crowfoot_slice/parasitics]
  dict set inputs parasitics [expr {$top_folder ne "none" && $slice_folder ne "none"}]
  if {[dict get $inputs parasitics]} {
    dict set inputs spef crowfoot [file normalize [file join $::flat_root $top_folder $corner.spef]]
    foreach instance $flat_slices {
      set folder [flat_setting FLAT_PARASITICS_$instance $slice_folder]
      dict set inputs spef $instance [file normalize [file join $::flat_root $folder $corner.spef]]
    }
  }

  set missing {}
  foreach key {top_netlist slice_netlist sdc} {
    if {![file readable [dict get $inputs $key]]} {
      lappend missing [dict get $inputs $key]
    }
  }
  if {[dict get $inputs parasitics]} {
    dict for {instance file} [dict get $inputs spef] {
      if {![file readable $file]} {
        lappend missing "$file ($instance)"
      }
    }
  }
  if {[llength $missing]} {
    error "missing input: [join $missing {, }]"
  }
  return $inputs
}

# ============================================================================
# Libraries, netlists and parasitics
# ============================================================================

proc read_flat_libraries {corner} {
  global flat_macros
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  foreach vt [flat_setting VT_LIST "LVT RVT SLVT"] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $flat_macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Every slice instance must be linked to the slice netlist. A leaf without a
# Liberty view is allowed only when none of its pins is on a net, as for taps.
proc check_flat_link {} {
  global flat_slices
  foreach instance $flat_slices {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]
        || [get_property $cell ref_name] ne "crowfoot_slice"} {
      error "$instance is not a linked crowfoot_slice"
    }
  }

  set unbound {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [$instance liberty_cell] ne "NULL"} continue
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] net] ne "NULL"} {
        lappend unbound "[get_full_name $instance] ([get_property $instance ref_name])"
        break
      }
    }
    $iterator finish
  }
  if {[llength $unbound]} {
    error "[llength $unbound] connected cells have no Liberty view: [lrange $unbound 0 4]"
  }
}

proc read_flat_parasitics {inputs} {
  dict for {instance file} [dict get $inputs spef] {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    if {$instance eq "crowfoot"} {
      # The top's flat names hold a / of their own (u_hub_egress/...), which
      # the netlist keeps escaped against the / divider, so a SPEF with the |
      # divider matched no net but the ports. It is read from a copy with
      # each / escaped and / as the divider.
      set copy ""
      if {$divider eq "|"} {
        set copy [file join [flat_setting FLAT_OUT [file dirname $file]] crowfoot_[pid]_[file tail $file]]
        exec sed -e {s#/#\\/#g} -e {s#|#/#g} $file > $copy
        set file $copy
        sta::set_path_divider /
      } elseif {$divider ne "/"} {
        error "cannot read $file with the divider $divider"
      }
      set read [read_spef $file]
      if {$copy ne ""} {
        file delete $copy
      }
    } else {
      set read [read_spef -path $instance $file]
    }
    sta::set_path_divider /
    if {!$read} {
      error "read_spef failed on $file ($instance)"
    }
  }
}

# Unannotated drivers that reach no load (unused macro outputs, tie cells
# of open pins) are counted apart and do not fail the run.
proc check_flat_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot parse report_parasitic_annotation"
  }

  set loaded {}
  set open 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> word]} {
      set section [expr {$word eq "" ? "none" : "partial"}]
      continue
    }
    if {$section ne "none" || ![regexp {^ (\S.*)$} $line -> name]} continue
    set name [string map {\\ {}} $name]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "cannot find unannotated driver $name"
    }
    if {[llength [get_fanout -from $pin -flat -levels 1 -pin_levels 1]] > 1} {
      lappend loaded $name
    } else {
      incr open
    }
  }
  return [dict create unannotated $unannotated partial $partial loaded $loaded open $open]
}

# ============================================================================
# Session
# ============================================================================

# Loads one corner and one mode as sign-off does: parasitics, then the SDC
# with clocks propagated, then the parasitics again, because a load set by
# the SDC after the first read is timed wrongly until they are read again.
proc open_flat_session {corner mode} {
  global flat_root
  set inputs [flat_inputs $corner $mode]

  read_flat_libraries $corner
  read_verilog [dict get $inputs slice_netlist]
  read_verilog [dict get $inputs top_netlist]
  link_design crowfoot
  check_flat_link

  if {[dict get $inputs parasitics]} {
    read_flat_parasitics $inputs
  }

  # Netlists from before the tree keep ideal clocks.
  set ideal [expr {[flat_setting FLAT_IDEAL_CLOCKS 0] eq "1"}]
  if {!$ideal} {
    set ::clock_tree_built 1
  }
  set here [pwd]
  cd $flat_root
  uplevel #0 [list source [dict get $inputs sdc]]
  cd $here

  # The shift SDC holds scan_en at 1, and an ASAP7 clock gate with SE at 1
  # passes only the falling edge of CLK in OpenSTA, which leaves every gated
  # register without a clock. The case analysis is removed and scan_en is cut
  # by a false path instead, so the gates pass the clock as in the flow. The
  # scan and functional inputs of the flops are then both timed at the shift
  # clock, which is a superset of the shift paths.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
  }

  if {!$ideal} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  if {[dict get $inputs parasitics]} {
    read_flat_parasitics $inputs
    dict set inputs annotation [check_flat_annotation]
  }
  dict set inputs ideal $ideal
  dict set inputs register_pins [llength [all_registers -clock_pins]]
  dict set inputs unclocked [flat_unclocked_registers]
  return $inputs
}

# Register clock pins without a clock on the edge that clocks the register.
# A clock that arrives on the other edge only does not count.
proc flat_unclocked_registers {} {
  sta::worst_slack_cmd max
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set active {}
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
      foreach arc [$edge timing_arcs] {
        lappend active [$arc from_edge_name]
      }
    }
    $iterator finish

    set clocked [expr {[llength $active] ? 1 : [llength [get_property $pin clocks]]}]
    foreach rise_fall [lsort -unique $active] {
      set found 0
      set paths [$vertex path_iterator $rise_fall max]
      while {!$found && [$paths has_next]} {
        set found [string match {* (clock *} [[$paths next] tag]]
      }
      $paths finish
      if {!$found} {
        set clocked 0
      }
    }
    if {!$clocked} {
      lappend unclocked [list [get_full_name $pin] [flat_owner $pin]]
    }
  }
  return $unclocked
}

# Input lines of a report
proc flat_input_lines {inputs corner mode} {
  set lines {}
  lappend lines [format "%-18s %s" corner $corner]
  lappend lines [format "%-18s %s" mode $mode]
  lappend lines [format "%-18s %s" "top netlist" [dict get $inputs top_netlist]]
  lappend lines [format "%-18s %s" "slice netlist" [dict get $inputs slice_netlist]]
  lappend lines [format "%-18s %s" constraints [dict get $inputs sdc]]
  if {[dict get $inputs parasitics]} {
    dict for {instance file} [dict get $inputs spef] {
      lappend lines [format "%-18s %s" "parasitics" "$file ($instance)"]
    }
    set annotation [dict get $inputs annotation]
    lappend lines [format "%-18s %d unannotated drivers with loads, %d partially annotated, %d without loads" \
      annotation [llength [dict get $annotation loaded]] [dict get $annotation partial] [dict get $annotation open]]
  } else {
    lappend lines [format "%-18s %s" parasitics "none read (pin loads only)"]
  }
  lappend lines [format "%-18s %s" clocks [expr {[dict get $inputs ideal] ? "ideal" : "propagated"}]]

  set unclocked [dict get $inputs unclocked]
  set top 0
  foreach entry $unclocked {
    if {[lindex $entry 1] eq "top"} {
      incr top
    }
  }
  lappend lines [format "%-18s %d of %d register clock pins, %d top, %d in slices" unclocked \
    [llength $unclocked] [dict get $inputs register_pins] $top [expr {[llength $unclocked] - $top}]]
  foreach entry [lrange $unclocked 0 4] {
    lappend lines [format "%-18s %s" "" [lindex $entry 0]]
  }
  return $lines
}

# Failures that every flat report shares
proc flat_input_failures {inputs} {
  set failures {}
  if {![dict get $inputs parasitics]} {
    lappend failures "no parasitics read"
  } else {
    set annotation [dict get $inputs annotation]
    if {[llength [dict get $annotation loaded]]} {
      lappend failures "[llength [dict get $annotation loaded]] loaded nets without parasitics, first [lindex [dict get $annotation loaded] 0]"
    }
    if {[dict get $annotation partial]} {
      lappend failures "[dict get $annotation partial] nets partially annotated"
    }
  }
  if {[dict get $inputs ideal]} {
    lappend failures "clocks ideal"
  }
  set unclocked [dict get $inputs unclocked]
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] registers without a clock, first [lindex $unclocked 0 0]"
  }
  return $failures
}

# ============================================================================
# Runs over corners and modes
# ============================================================================

# With FLAT_CORNER and FLAT_MODE unset, the script starts one sta session of
# itself for each corner and mode, FLAT_JOBS at a time, and each session
# writes OUT/MODE_CORNER.rpt and one result line in OUT/MODE_CORNER.tsv.
proc run_flat_sessions {script out} {
  set corners [flat_setting FLAT_CORNERS "SS TT FF"]
  set modes   [flat_setting FLAT_MODES "func shift"]
  set jobs    [flat_setting FLAT_JOBS 1]
  set threads [expr {max(1, [flat_setting FLAT_THREADS 4] / $jobs)}]
  file mkdir $out

  set waiting {}
  foreach corner $corners {
    foreach mode $modes {
      file delete -force $out/${mode}_$corner.tsv $out/${mode}_$corner.rpt
      lappend waiting [list $corner $mode]
    }
  }

  set ::flat_running 0
  set ::flat_status [dict create]
  while {[llength $waiting] || $::flat_running} {
    while {[llength $waiting] && $::flat_running < $jobs} {
      lassign [lindex $waiting 0] corner mode
      set waiting [lrange $waiting 1 end]
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE)   $mode
      set ::env(FLAT_OUT)    $out
      set log [open $out/${mode}_$corner.log w]
      set channel [open "| /usr/bin/time -f {session %e s %M kB} sta -no_splash -threads $threads -exit $script 2>@1" r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list flat_session_output $channel $log ${mode}_$corner]
      incr ::flat_running
      puts "flat: started $mode $corner"
    }
    vwait ::flat_running
  }
  unset ::env(FLAT_CORNER) ::env(FLAT_MODE)
  return $::flat_status
}

proc flat_session_output {channel log name} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  set status [expr {[catch {close $channel}] ? "nonzero exit" : "exit 0"}]
  close $log
  dict set ::flat_status $name $status
  puts "flat: finished $name, $status"
  incr ::flat_running -1
}

# Summary table from the sessions' result lines. Each line is a tab-separated
# list of the columns, then PASS or FAIL and the reasons.
proc write_flat_summary {out title columns status} {
  set corners [flat_setting FLAT_CORNERS "SS TT FF"]
  set modes   [flat_setting FLAT_MODES "func shift"]
  set header  [format "%-6s %-4s" mode corner]
  foreach column $columns {
    append header [format " %12s" $column]
  }
  append header "  result"
  set lines [list $title "" $header [string repeat - [string length $header]]]

  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_$corner
      set row [format "%-6s %-4s" $mode $corner]
      set file $out/$name.tsv
      if {![file readable $file]} {
        foreach column $columns {
          append row [format " %12s" -]
        }
        lappend lines "$row  FAIL: no result ([dict get $status $name], see $name.log)"
        incr failed
        continue
      }
      set handle [open $file]
      set fields [split [string trimright [read $handle] \n] \t]
      close $handle
      if {[llength $fields] < [llength $columns] + 1} {
        lappend lines "$row  FAIL: unreadable result line in $name.tsv"
        incr failed
        continue
      }
      foreach value [lrange $fields 0 [llength $columns]-1] {
        append row [format " %12s" $value]
      }
      set verdict [lindex $fields [llength $columns]]
      set reasons [lrange $fields [llength $columns]+1 end]
      if {$verdict ne "PASS" || [dict get $status $name] ne "exit 0"} {
        incr failed
        set verdict FAIL
      }
      lappend lines "$row  $verdict[expr {[llength $reasons] ? ": [join $reasons {; }]" : ""}]"
    }
  }
  lappend lines "" [expr {$failed ? "FAIL: $failed of [expr {[llength $modes] * [llength $corners]}] corner and mode runs" : "PASS"}]

  set handle [open $out/summary.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  return $failed
}

# One session's result line
proc write_flat_result {out name values failures} {
  set handle [open $out/$name.tsv w]
  puts $handle [join [concat $values [expr {[llength $failures] ? "FAIL" : "PASS"}] $failures] \t]
  close $handle
}

# ============================================================================
# Hierarchy
# ============================================================================

# The level that holds a pin: port, top or the slice instance
proc flat_owner {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set top      [sta::top_instance]
  set instance [$pin instance]
  while {[$instance parent] ne $top} {
    set instance [$instance parent]
  }
  if {[get_property $instance is_hierarchical]} {
    return [get_full_name $instance]
  }
  return top
}
