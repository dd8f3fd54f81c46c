# ============================================================================
# window.tcl    Setup and hold window of the slice's media ready inputs
# ============================================================================

# The top times mc_cmd_ready and mc_wdata_ready of each slice from the die
# pin through its input buffers to the slice pin, and the slice's timing view
# gives the rest as one setup and one hold arc at that pin. Their sum, the
# slow corner's setup arc and the fast corner's hold arc, leaves the top a
# window of a few ps (run T20: setup -10.2 ps at SS on mc7_cmd_ready, hold
# -9.3 ps at FF on mc4_cmd_ready). A hold buffer at the top costs about twice
# as much setup at SS as it gives hold at FF, so the window is widened inside
# the slice, from both sides:
#
# - the setup arc is the worst setup path from the pin at SS: its cells go
#   to SLVT (eco/vt_swap.tcl) until each endpoint has the given slack on the
#   paths from the pin;
# - the hold arc is the worst hold path from the pin at FF, a short branch
#   into one register (mc_cmd_valid from mc_cmd_ready, beat_last from
#   mc_wdata_ready, run S13): each endpoint under the given hold slack on
#   the paths from the pin gets delay buffers in front of its own pin, one
#   at a time, so that no other path is slowed.
#
# The swaps come first, since a swapped cell shared by a short branch makes
# that branch faster too, and each side is a round of its own (widen_setup,
# widen_hold below).

source eco/vt_swap.tcl

# Delay buffers in front of the endpoints whose hold slack on the paths from
# the ports lies under the margin, one at a time, at most "most" an
# endpoint. Each buffer drives the endpoint's pin alone and stands at that
# pin. A buffer is added only while the endpoint's setup slack on the paths
# from the ports stays at least "reserve" ps above the ports' setup margin,
# about what one buffer costs at SS, so that the setup arc is not raised
# again. A buffer that takes the endpoint's setup slack, over all its
# paths, under the floor stops the round.
proc delay_early_ends {tag from margin setup_margin reserve setup_floor most cell} {
  set listed {}
  foreach path_end [find_timing_paths -from $from -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend listed [get_full_name [get_property $path_end endpoint]]
  }
  puts "$tag: [llength $listed] endpoints under $margin ps of hold from [get_full_name $from]"
  set added 0
  foreach name $listed {
    set pin [get_pins $name]
    set count 0
    while {[set slack [path_slack $pin min $from]] < $margin && $count < $most} {
      set late [path_slack $pin max $from]
      if {$late < $setup_margin + $reserve} {
        puts [format "%s: %s left at %.1f ps of hold, its setup from the pin is %.1f ps" \
          $tag $name $slack $late]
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
      set setup [path_slack $pin max {}]
      if {$setup < $setup_floor} {
        error "$tag: $buffer takes $name to [format %.1f $setup] ps of setup, under $setup_floor ps"
      }
      puts [format "%s: %-22s before %-40s hold %6.1f -> %6.1f ps, setup from the pin %6.1f -> %6.1f ps" \
        $tag $buffer $name $slack [path_slack $pin min $from] $late [path_slack $pin max $from]]
    }
  }
  puts [format "%s: %d buffers, setup WNS %.1f ps, hold WNS %.1f ps" $tag $added \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return $added
}

# The two sides of the window of each port, in rounds of their own. The
# swaps change no pin, so their round routes nothing; the buffers' round
# routes only their nets. (With both in one round, its incremental global
# route dropped the wires of every net at a swapped cell: the 112-load net
# of the write data's ready was routed again, and its far loads lost up to
# 32 ps.) Arguments: a tag, then {port setup_margin hold_margin} of each
# port, and the SLVT limit in %, the hold floor of the swaps, or the setup
# floor of the buffers in ps.
proc widen_setup {tag ports slvt_limit hold_floor} {
  foreach {port setup_margin hold_margin} $ports {
    swap_late_paths "$tag $port" $setup_margin $slvt_limit $hold_floor 1000 [get_ports $port]
  }
}

proc widen_hold {tag ports setup_floor} {
  foreach {port setup_margin hold_margin} $ports {
    delay_early_ends "$tag $port" [get_ports $port] $hold_margin $setup_margin 30.0 $setup_floor 4 \
      BUFx2_ASAP7_75t_R
  }
}
