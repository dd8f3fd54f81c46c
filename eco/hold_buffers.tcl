# ============================================================================
# hold_buffers.tcl    Delay buffers in front of endpoints short of hold
# ============================================================================

# A threshold swap (eco/vt_swap.tcl) slows a path only through cells that
# have a slower flavour. A path from a die pin through its RVT input buffer
# into a slice pin has none, and its hold is set by the slice's hold arc at
# that pin and by how far the slice's clock arrives before the mean
# arrival that the port budgets are taken from. Such an endpoint gets delay
# buffers in front of its own pin, one at a time, at most "most", so that
# no other path is slowed. A buffer is added only while the endpoint's
# setup slack over all its paths is at least "reserve" ps, about what one
# buffer costs at SS; a buffer that takes it under "floor" stops the round
# with an error. Slacks are those of the session's corners, in ps.

proc buffer_early_ends {tag margin reserve floor most cell} {
  set listed {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend listed [get_full_name [get_property $path_end endpoint]]
  }
  puts "$tag: [llength $listed] endpoints under $margin ps of hold"
  set added 0
  set left 0
  foreach name $listed {
    set pin [get_pins $name]
    set count 0
    while {[set slack [get_property $pin slack_min]] < $margin} {
      set late [get_property $pin slack_max]
      if {$count >= $most || $late < $reserve} {
        puts [format "%s: %s left at %.1f ps of hold with %.1f ps of setup, %d buffers" \
          $tag $name $slack $late $count]
        incr left
        break
      }
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_pin [lindex $pin 0]] getAvgXY] found x y
      if {!$found} { error "$tag: $name has no pin shape" }
      incr added
      set buffer ${tag}_buffer_$added
      regsub -all {[^A-Za-z0-9_]} $buffer _ buffer
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr count
      set setup [get_property $pin slack_max]
      if {$setup < $floor} {
        error "$tag: $buffer takes $name to [format %.1f $setup] ps of setup, under $floor ps"
      }
      puts [format "%s: %-22s before %-40s hold %6.1f -> %6.1f ps, setup %6.1f -> %6.1f ps" \
        $tag $buffer $name $slack [get_property $pin slack_min] $late $setup]
    }
  }
  puts [format "%s: %d buffers, %d endpoints left under the margin, setup WNS %.1f ps, hold WNS %.1f ps" \
    $tag $added $left [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return $added
}
