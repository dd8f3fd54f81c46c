# ============================================================================
# floorplan.tcl    Top die, slice rows, spine, pins and power grid
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

set build $::env(BUILD_DIR)

read_technology
read_lef $::env(SLICE_LEF)
read_corner SS
read_liberty $::env(SLICE_LIB_SS)
read_verilog $build/1_synth.v
link_design $::env(LEVEL)

# ============================================================================
# Scan flops and clock gates
# ============================================================================

# The reset synchronizers keep their flops with an asynchronous reset, which
# have no scan twin. scan_replace.tcl stops on them after every other flop has
# been swapped and before it checks the clock gates, so the clock gate check
# is repeated here.
set async_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend async_flops [$inst getName]
  }
}
if {[catch {source flow/common/scan_replace.tcl} message]} {
  if {![string match "*have no scan twin*" $message]} {
    error $message
  }
  set no_twin [lsort $no_twin]
  if {$no_twin ne [lsort $async_flops]} {
    error "floorplan: flops without a scan twin other than the reset synchronizers: $message"
  }
  foreach name $no_twin {
    if {![string match *sync* $name]} {
      error "floorplan: asynchronous flop $name is not in a reset synchronizer"
    }
  }
  puts "floorplan: [llength $no_twin] reset synchronizer flops keep their asynchronous reset"

  set bad_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[source_net [[$inst findITerm SE] getNet]] ne $enable_net} {
      lappend bad_gates [$inst getName]
    }
  }
  if {[llength $bad_gates]} {
    error "floorplan: [llength $bad_gates] clock gates have SE off scan_en, for example [lrange $bad_gates 0 4]"
  }
}

# ============================================================================
# Outline
# ============================================================================

# Slice corners sit on a grid of 0.432 um, which holds a whole number of sites
# (0.054 um) and of M5 tracks (0.048 um), so a slice's pins land on the top's
# tracks in both orientations.
set row_height   0.27
set slice_grid   0.432
set channel      12.0
set edge_gap     6.0
set side_margin  10.0
# The spine was 80 um until the first global route after the tree left 231
# overflows at the cut west of the hub (M4 at 100% of its usable tracks);
# 90 um gives that cut 12% more tracks.
set spine_height 90.0

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-9) * $pitch}
}
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

set slice_master [[ord::get_db] findMaster crowfoot_slice]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# The height is two slices, the spine and the edge gaps. The die is twice as
# wide as high, unless the four slices and their channels need more. Width
# left over beside the rows goes to both row ends alike.
set core_margin  [expr {2 * $row_height}]
set slice_pitch  [snap_down [expr {$slice_width + $channel}] $slice_grid]
set row_width    [expr {3 * $slice_pitch + $slice_width}]
set south_y      [expr {$core_margin + [snap_up [expr {$edge_gap - $core_margin}] $row_height]}]
set north_y      [expr {$south_y + [snap_up [expr {$slice_height + $spine_height}] $row_height]}]
set die_height   [snap_up [expr {$north_y + $slice_height + $edge_gap}] $row_height]
set die_width    [snap_up [expr {max(2 * $die_height, $row_width + 2 * $side_margin)}] $slice_grid]
set die_height   [expr {max($die_height, [snap_down [expr {$die_width / 2}] $row_height])}]
set north_y      [expr {$core_margin + [snap_down [expr {$die_height - $edge_gap - $slice_height - $core_margin}] $row_height]}]
set first_x      [snap_up [expr {($die_width - $row_width) / 2}] $slice_grid]
set spine_south  [expr {$south_y + $slice_height}]
set spine_north  $north_y

initialize_floorplan \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "$slice_grid $core_margin [expr {$die_width - $slice_grid}] [expr {$die_height - $core_margin}]" \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Slices
# ============================================================================

# South row: slices 0 to 3 west to east, media pins facing the south edge.
# North row: slices 4 to 7 mirrored about x, media pins facing the north edge.
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "crowfoot_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "floorplan: found [llength $slices] slices, expected 8"
}

foreach inst $slices {
  if {![regexp {u_slice(\d)$} [$inst getName] -> index]} {
    error "floorplan: cannot tell the channel of [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$first_x + $column * $slice_pitch}]
  if {$index < 4} {
    set y $south_y
    set orient R0
  } else {
    set y $north_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set slice_x($index) $x
  puts [format "floorplan: %-10s %8.3f %8.3f %s" [$inst getName] $x $y $orient]
}

puts [format "floorplan: die %.3f x %.3f um, spine %.3f um from y %.3f to %.3f" \
  $die_width $die_height [expr {$spine_north - $spine_south}] $spine_south $spine_north]

# ============================================================================
# Rows, keep-outs and taps
# ============================================================================

set halo_x 1.08
set halo_y 1.08
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# Hub logic stays in the spine. Everything outside it is softly blocked:
# the placer keeps its cells out, while port buffers and the clock buffers in
# the centre channel can still be legalized there.
set core_box [[ord::get_db_block] getCoreArea]
set core_x0  [ord::dbu_to_microns [$core_box xMin]]
set core_y0  [ord::dbu_to_microns [$core_box yMin]]
set core_x1  [ord::dbu_to_microns [$core_box xMax]]
set core_y1  [ord::dbu_to_microns [$core_box yMax]]
create_blockage -soft -region [list $core_x0 $core_y0 $core_x1 $spine_south]
create_blockage -soft -region [list $core_x0 $spine_north $core_x1 $core_y1]

# ============================================================================
# Power grid
# ============================================================================

source flow/top/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

set spine_range [format "%.3f-%.3f" $spine_south $spine_north]

# Fabric port on the west end of the spine, in bus order
set_io_pin_constraint -region left:$spine_range -group -order -pin_names \
  [ports fab_req_valid fab_req_ready fab_req_last fab_req_data* \
         fab_ack_valid fab_ack_seq* fab_replay_valid \
         fab_rsp_valid fab_rsp_ready fab_rsp_last fab_rsp_data*]

# Ring, ring clock, scan enable and the top's own chains on the east end of
# the spine
set_io_pin_constraint -region right:$spine_range -pin_names \
  [ports clk_ring rst_ring_n ring_* scan_en {scan_in\[1[6-9]\]} {scan_in\[20\]} \
         {scan_out\[1[6-9]\]} {scan_out\[20\]}]

# Each media channel on the outer edge of its slice
for {set index 0} {$index < 8} {incr index} {
  set side  [expr {$index < 4 ? "bottom" : "top"}]
  set range [format "%.3f-%.3f" $slice_x($index) [expr {$slice_x($index) + $slice_width}]]
  set_io_pin_constraint -region $side:$range -pin_names [ports mc${index}_*]
}

# Slice k's two chains run straight from scan_in[2k+1:2k] to
# scan_out[2k+1:2k]. From the east end, the west slices' chain outputs
# crossed 500 um of spine and missed the scan port budget, so the ports sit
# on the outer edge beside the slice. Global routing found no vertical
# capacity over a slice for ports below it, so they are kept off the slice's
# own span, and off the centre channel, which holds the clock. Slices 0 and 1
# use the gap to their west, slices 2 and 3 the gap to their east.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set side   [expr {$index < 4 ? "bottom" : "top"}]
  if {$column < 2} {
    set gap_x0 [expr {$column == 0 ? 0.0 : $slice_x([expr {$index - 1}]) + $slice_width}]
    set gap_x1 $slice_x($index)
  } else {
    set gap_x0 [expr {$slice_x($index) + $slice_width}]
    set gap_x1 [expr {$column == 3 ? $die_width : $slice_x([expr {$index + 1}])}]
  }
  set range [format "%.3f-%.3f" [expr {$gap_x0 + 1.0}] [expr {$gap_x1 - 1.0}]]
  set scan_ports {}
  foreach bit [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    lappend scan_ports [format {scan_in\[%d\]} $bit] [format {scan_out\[%d\]} $bit]
  }
  set_io_pin_constraint -region $side:$range -pin_names [ports {*}$scan_ports]
}

# Core clock and reset on the south edge in the centre channel, where the
# clock trunk runs north to the spine
set centre_channel [format "%.3f-%.3f" [expr {$slice_x(1) + $slice_width + 1.0}] [expr {$slice_x(2) - 1.0}]]
set_io_pin_constraint -region bottom:$centre_channel -pin_names [ports clk_core rst_core_n]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Save
# ============================================================================

global_connect
report_utilization 2_floorplan
report_cells 2_floorplan
write_db $build/2_floorplan.odb
