# ============================================================================
# floorplan.tcl    Slice outline, macros, pins, taps and power grid
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

set build $::env(BUILD_DIR)

read_technology
read_corner SS
read_verilog $build/1_synth.v
link_design $::env(LEVEL)

report_utilization 1_synth

# ============================================================================
# Scan flops and clock gates
# ============================================================================

source flow/common/scan_replace.tcl

# ============================================================================
# Outline
# ============================================================================

# The placed cells, taps and macros fill 54% of the core. The height takes an
# upright macro and a band for the spine registers, 378 rows as planned. The
# east macro stands flush with the east core edge on the site grid, so the
# core is a whole number of sites plus the macro width. A margin of two rows
# keeps the edge rails and their vias inside the die.
set site_width  0.054
set row_height  0.27
set ram_width   16.72
set margin      0.54
set core_width  [expr {2083 * $site_width + $ram_width}]
set core_height [expr {378 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]" \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================

# Every macro is found by its role in the data flow. The replay and completion
# memories face each other across the west channel, where the readout writes
# one from the other. The context register file and the staging memory face
# each other across the east channel, beside the request and write data logic.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-22s %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

set replay     [find_macro *replay*]
set completion [find_macro *completion*]
set context    [find_macro *context*]
set staging    [find_macro *staging*]

# Pins of both macro types lie on the west edge of their outline, so MY turns
# them east. The inner column stands back to back, its two pin edges facing
# the two channels. The west channel holds only the completion and readout
# units, while the request queue and the write buffer fill the east channel,
# which takes the rest of the width.
set west_channel_width 16.0
set column_x  [expr {$margin + [snap_up [expr {$ram_width + $west_channel_width}] $site_width]}]
set context_x [expr {$margin + [snap_up [expr {$column_x - $margin + $ram_width}] $site_width]}]
set staging_x [expr {$margin + $core_width - $ram_width}]
# The macro pins sit 12 nm above a multiple of the M4 pitch, as do the M4
# tracks. Off that grid no track meets a pin centre, and the detailed router
# cannot reach the pins, so the macros stand on a multiple of 48 nm.
set macro_y [snap_up $margin 0.048]
place_fixed $replay     $margin     $macro_y MY
place_fixed $completion $column_x   $macro_y R0
place_fixed $context    $context_x  $macro_y MY
place_fixed $staging    $staging_x  $macro_y R0

# ============================================================================
# Rows, halos and taps
# ============================================================================

set halo_x 0.54
set halo_y 0.54

# Room for hold buffers
# The macros need about 50 ps of hold, which takes up to five buffers on each
# input. A soft blockage along every pin edge keeps logic out in global
# placement and leaves room for twice those buffers, which the legalizer can
# still place there.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[ord::dbu_to_microns [$hold_buffer getWidth]] * [ord::dbu_to_microns [$hold_buffer getHeight]]}]
foreach inst [list $replay $completion $context $staging] {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
      incr inputs
    }
  }
  set box    [$inst getBBox]
  set edge   [ord::dbu_to_microns [$box getDY]]
  set strip  [expr {max(2.0, 2 * 5 * $inputs * $buffer_area / $edge)}]
  set strip  [snap_up $strip $site_width]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top    [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]
  if {[$inst getOrient] eq "MY"} {
    set left  [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}]
    set right [expr {$left + $strip}]
  } else {
    set right [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}]
    set left  [expr {$right - $strip}]
  }
  create_blockage -region [list $left $bottom $right $top] -soft
  puts [format "floorplan: %-40s %3d inputs, hold buffer strip %.2f um" [$inst getName] $inputs $strip]
}

# Rows stop 0.54 um short of each macro. A row left under 14 um beside a
# macro is removed, because it could not hold taps close enough to its ends.
# Taps stand every 25 um in each row, staggered, so that no cell is more
# than 12.5 um from a tap in its own row.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y \
  -row_min_width  14

# ============================================================================
# Power grid
# ============================================================================

source flow/slice/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

# Media pins stand on the outer (south) edge under the channel that serves
# them, spine and test pins on the inner (north) edge. Each group is spread
# evenly over its span in bus order, on M5 tracks clear of the M5 straps, so
# the north row's mirrored copies meet the spine in the same order.
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend strap_spans [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

proc place_edge {names edge left right} {
  global strap_spans die_height
  set pitch  48
  set offset 12
  set y      [expr {$edge eq "north" ? $die_height - 0.042 : 0.042}]
  set step   [expr {($right - $left) / [llength $names]}]
  set taken  {}
  set index  0
  foreach name $names {
    set x     [ord::microns_to_dbu [expr {$left + ($index + 0.5) * $step}]]
    set track [expr {round(($x - $offset) / double($pitch))}]
    while 1 {
      set x [expr {$offset + $track * $pitch}]
      set clear [expr {![dict exists $taken $track]}]
      foreach span $strap_spans {
        if {$x > [lindex $span 0] - 2 * $pitch && $x < [lindex $span 1] + 2 * $pitch} {
          set clear 0
        }
      }
      if {$clear} break
      incr track
    }
    dict set taken $track 1
    place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] $y] \
      -pin_size {0.024 0.084} -force_to_die_boundary
    incr index
  }
}

proc macro_edge {inst side} {
  set box [$inst getBBox]
  ord::dbu_to_microns [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
}

set middle [expr {$die_width / 2}]

place_edge [ports mc_rdata_valid mc_rdata_error mc_rdata_tag* {mc_rdata\[*}] south \
  [macro_edge $replay east] [macro_edge $completion west]
place_edge [ports mc_cmd_valid mc_cmd_ready mc_cmd_write mc_cmd_tag* mc_cmd_len* mc_cmd_addr* \
                  mc_wdata_valid mc_wdata_ready {mc_wdata\[*}] south \
  [macro_edge $context east] [macro_edge $staging west]

place_edge [ports sp_rp_* sp_rd_* sp_done_* sp_ret_valid sp_ret_data*] north \
  0 [expr {$middle - 4}]
place_edge [ports scan_out* scan_in* scan_en slice_id* sp_rst_n clk_core] north \
  [expr {$middle - 4}] [expr {$middle + 4}]
place_edge [ports sp_req_* sp_wd_credit sp_wd_valid* sp_wd_chan* sp_wd_index* sp_wd_tag* sp_wd_data*] north \
  [expr {$middle + 4}] $die_width

# ============================================================================
# Save
# ============================================================================

global_connect
report_utilization 2_floorplan
write_db $build/2_floorplan.odb
